.. ---------------------------------------------------------------------------
.. make_signoff_9.rst    Release run of 1.2.1
.. ---------------------------------------------------------------------------

==================================
make-signoff-9: release 1.2.1
==================================

A fresh clone of commit 0592fa4, with an empty build folder and an empty
HOME, ran ``make signoff JOBS=8``. It built the lane to GDS with its ECO
stage and release 1.2's metal-only change, the mended strip from synthesis
to GDS with its ECO stage on that lane's views, ran ``signoff`` on both
configurations, lane before strip, and ran the 19 own checks of the
release. It exited with status 0 after 6,604 s, with no other run on the
machine for most of that time:

::

    SIGNOFF PASS rfi_lane_eco1: 31 passed; not applicable: lock, rebuilt, levels
    SIGNOFF PASS rfi_flagger_eco2: 30 passed; not applicable: lock, frozen, rebuilt, faults

The lock check has nothing to compare in a clone outside the project's
folder, so it reads N/A. The feed points that the target reads from the
routed strip left the committed configuration unchanged. The strip's
synthesized netlist, placed database and final database, and the lane's
final databases before and after the metal change, are byte for byte those
of eco2-route-2 and the lane build of runs/eco2.rst. Every figure equals
those of signoff-eco2-1 and signoff-eco2-3 and of the own checks on them:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - make-signoff-9
   * - lane power, setup, hold, IR drop
     - 12.647 mW, +0.389, +0.071 ns, 0.09%
   * - strip power, setup, hold, IR drop
     - 64.511 mW, +0.251, +0.070 ns, 0.47%
   * - flat timing, worst port slack, setup / hold
     - +0.266 / +0.080 ns
