.. ---------------------------------------------------------------------------
.. power_1_0.rst    Power of release 1.0 by kind of cell
.. ---------------------------------------------------------------------------

==========================================================
make-signoff-3: release 1.0 rebuilt, power by kind of cell
==========================================================

1. The run
==========

``make signoff`` was run on a clean checkout of release 1.0 (commit
fcf3d9c) on the present build machine, with 8 flow threads and an empty
build folder. Both levels ended in SIGNOFF PASS and every project check of
that commit passed. Every sign-off figure equals that of lane-route-13 and
top-route-5: lane setup +0.216 ns, hold +0.067 ns, 18.641 mW; strip setup
+0.409 ns, hold +0.0295 ns, 94.685 mW.

Sign-off writes the power of each instance on the sustained workload
(``power/instances.tsv``). ``make power-split-report`` sums it by kind of
cell (scripts/power_split.py). The sum of each level equals sign-off's
``power_mw`` within 1 uW. The clock network is every tree, delay and load
buffer, every memory clock and clock sink buffer, the strip's trunk and tap
chains, and the clock gates.

2. Lane
=======

The split of the lane is given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 42

   * - kind
     - count
     - mW
     - cells
   * - clock tree buffers
     - 587
     - 7.031
     - all ``sg13g2_buf_16``
   * - clock tree delay buffers
     - 43
     - 1.036
     - all ``sg13g2_buf_16``
   * - tree load cells
     - 189
     - 0.651
     - 41 ``buf_8``, 22 ``buf_16``, 126 inverters
   * - memory clock buffers
     - 2
     - 0.028
     - ``sg13g2_buf_8``
   * - clock sink buffers
     - 11
     - 0.021
     - ``sg13g2_buf_4``
   * - clock gates
     - 16
     - 0.063
     - ``sg13g2_slgcp_1``
   * - **clock network**
     - 848
     - **8.829**
     - 47.4% of the lane
   * - scan flip-flops
     - 1,577
     - 5.269
     -
   * - memories
     - 4
     - 2.339
     -
   * - hold cells
     - 556
     - 0.129
     - ``sg13g2_dlygate4sd3_1``
   * - other buffers and inverters
     - 1,902
     - 1.071
     -
   * - other logic
     - 7,184
     - 1.003
     -
   * - **total**
     -
     - **18.641**
     -

The clock network draws 8.83 mW, against 5.27 mW for the 1,577 flip-flops
that it clocks. Every tree buffer is the kit's strongest buffer, because the
tree builder had no buffer list and took the largest one for every stage.
The clusters were cut to at most 8 sinks by the kit's fanout limit, but the
default cluster diameter of 50 um split the band registers, which stand
11 um apart along a memory edge, into clusters of 3 to 4, and buffers were
placed every 100 um along the trees. The tree therefore holds 693 buffers
and load cells of ``buf_8`` and ``buf_16``, one for every 2.3 flip-flops.

3. Strip
========

Sign-off counts each lane instance at the lane run's ``power_mw``, so the
strip's 94.685 mW is 4 x 18.641 mW and 20.120 mW of its own cells, split as
in the table below.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 42

   * - kind
     - count
     - mW
     - cells
   * - clock tree buffers
     - 392
     - 9.239
     - all ``sg13g2_buf_16``
   * - tree load cells
     - 107
     - 0.353
     -
   * - clock trunk and register taps
     - 43
     - 0.785
     - ``sg13g2_buf_8``
   * - tap delay chains
     - 99
     - 0.316
     - ``sg13g2_buf_2``
   * - **own clock network**
     - 641
     - **10.692**
     - 53.1% of the strip's own cells
   * - scan flip-flops
     - 1,495
     - 7.630
     -
   * - other flip-flops and latches
     - 12
     - 0.043
     -
   * - hold cells
     - 42
     - 0.023
     -
   * - other buffers and inverters
     - 2,552
     - 1.323
     -
   * - other logic
     - 7,530
     - 0.410
     -
   * - **own cells**
     -
     - **20.120**
     -
   * - four lanes
     - 4
     - 74.564
     -
   * - **total**
     -
     - **94.685**
     -

4. Clock pins and memory clocks
===============================

The clock report and the memory hold report, which now read sign-off's
parasitics of each corner and the mode constraints, were run on the same
databases. They show two items that no check of release 1.0 judged:

::

    clock pin slew at typ (ps)   pins   worst   above 150
      register CLK               1577    77.1           0
      clock gate CLK               16   206.6           1   u_store.u_prefetch_gate.u_cell/CLK
      memory A_CLK                  4    49.9           0

    band advance (ns)           slow    fast
      A                        1.022   0.408
      B                        0.593   0.211

The prefetch gate's clock pin hangs on a leaf net of the ungated tree that
reaches it across the memory column. Band B's memory clock taps the tree at
a point that routing made later than the placement estimate had it, so band
B leads by 0.43 ns less than band A and takes 253 hold cells against 274
(memory input hold 0.067 ns at fast in band B, 0.241 ns in band A).

5. What followed
================

The clock trees of both levels were rebuilt from their sinks for
release 1.1 (runs/clock_power.rst). The figures above are the "before"
column of that record.
