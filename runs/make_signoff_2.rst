.. ---------------------------------------------------------------------------
.. make_signoff_2.rst    Release run from a clean checkout
.. ---------------------------------------------------------------------------

=======================================================
make-signoff-2: release 1.0 from a clean checkout
=======================================================

1. Run
======

A fresh clone of commit 6157fad, with an empty build folder and an empty
HOME, ran:

::

    make signoff JOBS=8

It built the lane from synthesis to GDS with its two-pass ECO and its
views, the strip on them to GDS with its ECO, wrote the strip's feed points
from its routed grid (the committed file came out unchanged), ran
``signoff`` in full on the lane and then on the strip, and then the
project's checks and the hand-off. It took 87 min 20 s.

2. Results
==========

::

    SIGNOFF PASS rfi_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS rfi_flagger: 31 passed; not applicable: frozen, rebuilt, faults
    scan-shift: pass
    scan-shift-bad: pass
    reset-xsim: pass
    reset-xsim-bad: pass
    flat-timing: pass
    check-floorplan: pass
    check-floorplan-routed: pass
    check-floorplan-top: pass
    check-floorplan-scan: pass
    clock-report: pass
    lane-memory-hold: pass
    scan-en-report: pass
    scan-en-report-bad: pass
    handoff: pass
    handoff-bad: pass
    exit 0 after 5240 s

Both runs passed their record check against runs/signoff.csv. Every
sign-off figure came out exactly as in lane-route-13 and top-route-5 (lane
setup +0.216 ns and hold +0.067 ns, strip setup +0.409 ns and hold
+0.029 ns), the flat timing report equalled flat-3 line for line, and the
lane's timing views were byte-identical to those of lane-route-13. The
hand-off manifest names commit 6157fad with no modified file.

3. Release bars
===============

``signoff run signoff/rfi_lane.toml -j 4 --release`` and the same on the
strip (``-j 6``, with the lane's run in build/signoff/rfi_lane) were run on
the build of lane-route-13 and top-route-5, whose flow inputs equal those of
6157fad. They ended in:

::

    SIGNOFF PASS rfi_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS rfi_flagger: 31 passed; not applicable: frozen, rebuilt, faults

4. Not run
==========

Flat timing at the typical corner, and the kit's extra DRC rules on the
strip.
