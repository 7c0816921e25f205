.. ---------------------------------------------------------------------------
.. flat_placed_estimate.rst    Flat timing estimate on the placed levels
.. ---------------------------------------------------------------------------

==================================================
flat-placed-1: flat timing estimate at placement
==================================================

This is an estimate from placement parasitics with ideal clocks. It is not
the first flat run of the lane's port budget set v1, which needs both levels
routed, with their clock trees and extracted parasitics.

1. Setup
========

The netlists and parasitics were written from the placed databases of both
levels (lane-place-2 and top-place-2) by
``scripts/flat_timing.py --make-stand-ins``. Each level's parasitics come
from ``estimate_parasitics -placement`` with the platform's layer RC, so the
slow and fast files are the same and only the Liberty differs between the
corners. The memories are read from the corrected views of the flow, whose
fast view is characterized at -55 C.

The top netlist was linked with the lane netlist under ``u_lane0`` to
``u_lane3``, and the lane's parasitics were read once per instance with
``-path``. Each mode and corner was timed in a session of its own under the
top's sign-off SDC, with ideal clocks. The command was:

::

    python3 scripts/flat_timing.py --clocks ideal --scan-unstitched \
      --lane-netlist build/flat/standin/rfi_lane/layout/final.v \
      --top-netlist build/flat/standin/rfi_flagger/layout/final.v \
      --lane-spef 'build/flat/standin/rfi_lane/parasitics/{corner}.spef' \
      --top-spef 'build/flat/standin/rfi_flagger/parasitics/{corner}.spef' \
      --out build/flat/placed

Every loaded driver was annotated. The 24 drivers without parasitics are
``reg_wdata[8]`` to ``reg_wdata[31]``, which have no load.

2. Results
==========

2.1 Functional mode
-------------------

The worst slack through each port group in ``func`` is listed in the table
below. The scan ports have no timed path, because the chains of both
placements are not stitched and ``scan_en`` is held at 0.

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 18 18 18

   * - instance
     - ports
     - setup, slow (ns)
     - setup, fast (ns)
     - hold, slow (ns)
     - hold, fast (ns)
   * - ``u_lane0``
     - ``in_*``
     - 2.541
     - 5.816
     - 0.724
     - 0.268
   * -
     - ``cfg_*``
     - 6.918
     - 7.680
     - 0.933
     - 0.352
   * -
     - ``out_*``
     - 4.636
     - 6.485
     - 0.889
     - 0.333
   * -
     - ``rst_n``
     - 1.681
     - 5.667
     - 3.560
     - 1.552
   * - ``u_lane1``
     - ``in_*``
     - 2.410
     - 5.976
     - 0.926
     - 0.356
   * -
     - ``cfg_*``
     - 5.593
     - 6.670
     - 2.085
     - 1.207
   * -
     - ``out_*``
     - 4.343
     - 6.667
     - 0.846
     - 0.315
   * -
     - ``rst_n``
     - 1.285
     - 5.079
     - 3.918
     - 2.084
   * - ``u_lane2``
     - ``in_*``
     - 1.806
     - 5.208
     - 1.509
     - 0.723
   * -
     - ``cfg_*``
     - 4.932
     - 6.103
     - 2.645
     - 1.711
   * -
     - ``out_*``
     - 4.848
     - 6.869
     - 0.930
     - 0.350
   * -
     - ``rst_n``
     - 1.341
     - 4.699
     - 3.867
     - 2.426
   * - ``u_lane3``
     - ``in_*``
     - 1.337
     - 4.840
     - 0.798
     - 0.300
   * -
     - ``cfg_*``
     - 4.577
     - 5.789
     - 2.948
     - 1.982
   * -
     - ``out_*``
     - 4.652
     - 6.474
     - 0.906
     - 0.341
   * -
     - ``rst_n``
     - 0.946
     - 4.347
     - 4.225
     - 2.743

The setup slack of the ``in_*`` group falls from ``u_lane0`` to ``u_lane3``
on one path, from ``u_sequencer.synced`` to ``beat_group[0]`` of each lane,
the path that top-place-2 found at the lane's pin. The ``rst_n`` slack is a
recovery check from ``u_main_reset_sync/stage2`` to the reset of
``out_flag_valid``, and it is the smallest setup slack of every lane.

2.2 Scan shift
--------------

In ``shift`` the port groups have 32.9 ns or more of setup slack and
within 1 ps of the hold slack in ``func``. The ``rst_n`` ports have no timed path,
because the synchronized reset is held released by ``scan_en``. The scan
ports have none either, because the chains are not stitched.

2.3 Worst slack of each instance
--------------------------------

The worst port slack of each instance over both modes and corners is listed
in the table below.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - instance
     - setup (ns)
     - hold (ns)
   * - ``u_lane0``
     - 1.681
     - 0.268
   * - ``u_lane1``
     - 1.285
     - 0.315
   * - ``u_lane2``
     - 1.341
     - 0.350
   * - ``u_lane3``
     - 0.946
     - 0.300

Every lane port group meets setup and hold at both corners in this estimate.
The design as a whole does not, on paths that cross no lane port. Its worst
setup slack is -0.013 ns at slow, inside the lane as in lane-place-2. Its
worst hold slack is -0.678 ns at slow and -0.282 ns at fast, into
``A_DIN`` of the memories:

::

    u_lane1/u_store.g_memory[0].u_sram.u_sram/A_DIN[63]   0.98   0.30   -0.68 (VIOLATED)

These are the band register to memory paths without the 0.9 ns clock
advance, which the placed lane does not have yet.

3. Routed lane with the placed top
==================================

The lane's routed netlist and extracted parasitics from its sign-off export
were also linked with the placed top, in ``func`` at slow with ideal clocks.
The worst port setup slack per instance was then 1.376, 0.978, 1.037 and
0.640 ns from ``u_lane0`` to ``u_lane3``, all on ``rst_n``, and the worst
hold slack 0.717 to 0.880 ns. The 616 further drivers without parasitics are
the clock tree's dummy loads, 154 a lane, none of which has a load.

4. Failure checks
=================

The script was run on two deliberately bad inputs, and it failed on both as
it must. With the lane's parasitics cut after the last whole net in the
first half of the file:

::

    flat timing FAILED: 16056 loaded drivers without parasitics, 8 partly annotated, ...

With ``u_lane2`` removed from the top netlist:

::

    Error: flat_timing.tcl, 57 FLAT-ERROR no instance u_lane2 of rfi_lane

It also failed on the missing sign-off netlists, on a lane netlist that left
``rfi_lane`` a black box, on a warning that it could not parse, and on the
scan ports without a path in ``shift`` when ``--scan-unstitched`` was not
given.

5. Not checked
==============

- Propagated clocks. The branch ran once, on the routed lane with the placed
  top. Its slacks (down to -37.8 ns) mean nothing while the top's ``clk`` has
  no tree, so the propagated run is untested until both levels are routed.
- Scan ports, because neither placement has stitched chains.
- Corner-dependent parasitics in the estimate, and crosstalk.
- The budget set v2, which waits for the first flat run on routed levels.
