.. ---------------------------------------------------------------------------
.. make_signoff_5.rst    Release runs of 1.1
.. ---------------------------------------------------------------------------

================================================================
make-signoff-5 to 7: release 1.1
================================================================

1. make-signoff-5
=================

A fresh clone of commit 113deb7 (the ECO's buffering of slow logic drivers
and the bounded lane pin balance, runs/clock_power.rst, section 8), with an
empty build folder and an empty HOME, ran the steps of ``make signoff`` with
8 flow threads, each sign-off run with ``--record``. The lane's flow took
1,097 s, and its ECO gave the same figures as lane-eco-2 (setup +0.409 ns at
slow on the flow's extraction). The strip's ECO balanced the lane pins on
the flow's extraction:

::

    [INFO FLW-0999] Lane clock pins before balance: 3.435, 3.416, 3.183, 3.186 ns.
    [INFO FLW-0999] Lane clock pins after balance: 3.435, 3.416, 3.431, 3.396 ns, spread 0.038 ns; slew 0.116, 0.116, 0.118, 0.117 ns.

Both levels ended in SIGNOFF PASS:

::

    SIGNOFF PASS rfi_lane: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rfi_flagger: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The lane drew 12.638 mW, with setup +0.389 ns and hold +0.071 ns. The strip
drew 64.682 mW, with setup +0.308 ns and hold +0.101 ns. The clock report
passed at both levels, with the lane pins 0.010 ns apart at slow and at most
80.6 ps at the lane pins at typical, and the memory hold, power split,
``scan_en`` and scan checks passed. The hand-off failed:

::

    FAIL flat timing has negative slack: ['negative setup u_lane3 scan_*: -0.072 u_lane3/u_store.g_memory[2].u_sram.address_q[7]$_DFF_P_/Q -> scan_out[0]']

The flat timing check itself had passed on the same report. It printed the
negative slack but did not fail on it, and it now does (``make
flat-timing-bad`` runs it at half the period, which must fail with
"negative port slack"; on make-signoff-5's report the corrected script
fails with the same -0.072 ns). The path runs from a chain-end register of
``u_lane3`` through twelve ``buf_8`` port repeaters to the strip's
``scan_out[0]``. The strip's sign-off read +0.308 ns on it, the flat session
-0.072 ns, for two reasons:

* The mode constraints set the scan outputs' budget from the register at
  the mean clock arrival. In the strip's sign-off that is a strip register
  (``u_sequencer.next_group[3]``, 5.96 ns at slow); in the flat session,
  whose registers include the lanes', a lane register 0.20 ns earlier
  (``u_lane2/u_store.stored_median[4]``, 5.76 ns).
* The lane view's arc to ``scan_out[0]`` read 3.525 ns, against 3.72 ns from
  the lane pin in the flat session on sign-off's extraction.

In make-signoff-4 the same path passed by +0.344 ns, because the strip's ECO
had resized eight of the twelve repeaters to ``buf_16``. With the weak
drivers buffered, the ECO's repair met its margin after 7 resizes and left
them at ``buf_8``. The strip's flow constraints now keep the scan outputs
0.4 ns inside the mode budget (constraints/rfi_flagger.sdc), as the lane's
do, and the mode constraints and budget set v2 are unchanged.

2. make-signoff-6
=================

The tree of make-signoff-5 was brought forward to commit da71251. The lane
was up to date, so its flow, views and sign-off run stood. The strip was
rebuilt from synthesis (1,838 s) and signed off with ``--record``, and every
project check was run again:

::

    [INFO FLW-0999] Lane clock pins before balance: 3.404, 3.424, 3.242, 3.226 ns.
    [INFO FLW-0999] Lane clock pins after balance: 3.404, 3.424, 3.418, 3.428 ns, spread 0.024 ns; slew 0.116, 0.116, 0.118, 0.117 ns.
    SIGNOFF PASS rfi_flagger: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    flat-timing: pass
    scan-shift: pass
    scan-shift-bad: pass
    reset-xsim: pass
    reset-xsim-bad: pass
    check-floorplan: pass
    check-floorplan-routed: pass
    check-floorplan-top: pass
    check-floorplan-scan: pass
    clock-report: pass
    clock-report-bad: pass
    lane-memory-hold: pass
    lane-memory-hold-bad: pass
    power-split: pass
    power-split-bad: pass
    scan-en-report: pass
    scan-en-report-bad: pass
    handoff: pass
    handoff-bad: pass

The strip drew 64.712 mW, with setup +0.434 ns and hold +0.100 ns at
sign-off. Flat timing passed at slow, typical and fast, with worst port
slack +0.330 ns of setup (``u_lane3`` scan outputs, slow) and +0.118 ns of
hold (fast). The sign-off figures of the lane (make-signoff-5) and the
strip (make-signoff-6) are those recorded in runs/signoff.csv at commit
20ecf4a.

3. make-signoff-7 and the release bars
======================================

A fresh clone of commit 20ecf4a, with an empty build folder and an empty
HOME, ran ``make signoff JOBS=8``. The release bars were run on the tree
of make-signoff-6, brought forward to 20ecf4a, whose flow inputs equal
those of that commit: ``signoff run signoff/rfi_lane.toml -j 4 --release``,
then the same on the strip. Their results are in section 5.

4. Release 1.0 against release 1.1
==================================

The table below holds the figures of release 1.0 (make-signoff-3, on the
layouts of lane-route-13 and top-route-5) and release 1.1 (the lane of
make-signoff-5, the strip of make-signoff-6). Power is sign-off's on the
workload of release 1.0, split by ``make power-split``; clock slew, arrivals
and band advance come from ``make clock-report`` and hold at the memories
from ``make lane-memory-hold``, all on sign-off's parasitics of each
corner with the mode constraints.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - release 1.0
     - release 1.1
   * - lane power
     - 18.641 mW
     - 12.638 mW
   * - lane clock network
     - 8.829 mW
     - 2.937 mW
   * - lane flip-flops / memories
     - 5.269 / 2.339 mW
     - 5.243 / 2.339 mW
   * - lane hold cells
     - 556 (0.129 mW)
     - 341 (0.067 mW)
   * - lane tree buffers
     - 587 ``buf_16``
     - 264 ``buf_4``, 167 ``buf_8``
   * - lane delay buffers of the tree builder
     - 43 ``buf_16``
     - 29 ``buf_8``
   * - lane load cells
     - 189
     - none
   * - lane memory clock stages
     - 2 ``buf_8``
     - 6 ``buf_8``, 7 ``buf_2``, 4 ``buf_4``
   * - lane register arrival at slow, min / mean / max
     - 2.163 / 2.422 / 2.711 ns
     - 2.012 / 2.352 / 2.804 ns
   * - lane view's clock tree path at slow, min / max
     - 1.222 / 2.262 ns
     - 0.937 / 2.321 ns
   * - lane clock pin slew at typical: register, port register, gate, memory
     - 77.1 / - / 206.6 / 49.9 ps
     - 74.5 / 66.4 / 37.0 / 34.6 ps
   * - band advance at slow, A / B
     - 1.022 / 0.593 ns
     - 1.051 / 0.963 ns (0.088 ns apart)
   * - band advance at fast, A / B
     - 0.408 / 0.211 ns
     - 0.428 / 0.421 ns
   * - hold cells in bands A / B (at memory inputs)
     - 274 (149) / 253 (199)
     - 184 (57) / 132 (56)
   * - memory input hold, slow / fast
     - 0.291 / 0.067 ns
     - 0.200 / 0.075 ns
   * - lane setup / hold at sign-off
     - +0.216 / +0.067 ns
     - +0.389 / +0.071 ns
   * - strip power
     - 94.685 mW
     - 64.712 mW
   * - strip own cells
     - 20.120 mW
     - 14.159 mW
   * - strip own clock network
     - 10.692 mW
     - 4.705 mW
   * - strip tree buffers
     - 392 ``buf_16``
     - 168 ``buf_4``, 110 ``buf_8``
   * - strip load cells
     - 107
     - none
   * - strip trunk and register taps
     - 43 ``buf_8``
     - 38 ``buf_8``, 2 ``buf_4``, 3 ``buf_2`` (after the lane pin balance)
   * - tap delay chains
     - 99 ``buf_2`` (16 to 28 a tap)
     - 100 ``buf_2`` (16, 18, 18, 20 and 28)
   * - strip clock pin slew at typical: register, port register, lane pin
     - 76.4 / - / 87.9 ps
     - 133.8 / 108.9 / 80.2 ps
   * - lane pins at slow, spread
     - 0.134 ns
     - 0.047 ns
   * - strip ``clk`` port registers at slow, mean / skew
     - 5.57 / 0.224 ns
     - 5.951 / 0.304 ns
   * - strip setup / hold at sign-off
     - +0.409 / +0.029 ns
     - +0.434 / +0.100 ns
   * - flat timing, worst port setup / hold, three corners
     - +0.083 / +0.072 ns (slow and fast)
     - +0.330 / +0.118 ns

The worst register slew of the strip, 133.8 ps at typical, is at the clock
input of a scan lockup latch (``scan_lockup_1_0/GATE_N``). Release 1.0's
clock report did not list port registers or the strip's lane pins by kind,
so those cells are marked "-".

5. Results of the release bars and make-signoff-7
=================================================

The release bars ended in:

::

    SIGNOFF PASS rfi_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS rfi_flagger: 30 passed; not applicable: lock, frozen, rebuilt, faults

Both runs passed their record check against runs/signoff.csv with the
figures of make-signoff-5 and 6. The lock check is not applicable in a
tree outside the project's folder; ``signoff lock`` in the project passed
(10 locked files unchanged, no pending row off the locked list).

make-signoff-7 (``make signoff JOBS=8`` on a fresh clone of 20ecf4a, empty
build folder and HOME) ended with exit 0 after 7,342 s:

::

    SIGNOFF PASS rfi_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS rfi_flagger: 30 passed; not applicable: lock, frozen, rebuilt, faults

and every project check of section 2 passed again, the hand-off and its
bad case included. Both runs passed their record check, and every sign-off
figure equals that of make-signoff-5 (lane: 12.638 mW, setup +0.389 ns,
hold +0.071 ns) and make-signoff-6 (strip: 64.712 mW, setup +0.434 ns,
hold +0.100 ns).

6. Not run
==========

The kit's extra DRC rules on the strip, as at release 1.0.
