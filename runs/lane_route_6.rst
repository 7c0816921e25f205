.. ---------------------------------------------------------------------------
.. lane_route_6.rst    Lane hold margin trials and the final routed lane
.. ---------------------------------------------------------------------------

=====================================================
lane-route-6 to 8: hold at global route, two-pass ECO
=====================================================

1. Runs
=======

lane-route-6 and lane-route-7 kept the eight beat copies of lane-route-4 and
repaired hold once more on the global route with a margin, so that detailed
routing would leave the memory inputs positive. Both stopped at global
routing. lane-route-8 went back to four copies and the stock margin of
0.05 ns, and its ECO ran in two passes. The table below gives the flow's
figures (ns), slow-corner setup and fast-corner hold.

.. list-table::
   :header-rows: 1
   :widths: 16 26 58

   * - run
     - change
     - outcome
   * - lane-route-6
     - hold margin 0.25 ns at global route
     - 3.1% of area in hold buffers at the memory pins, and global routing
       ended congested (GRT-0116)
   * - lane-route-7
     - hold margin 0.12 ns
     - setup -0.124 ns at global route, below the gate of -0.10 ns
       (FLW-0955)
   * - lane-route-8
     - four copies, margin 0.05 ns, two-pass ECO
     - routed to GDS, the final lane

The figures of lane-route-8 at each stage are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - stage
     - setup WNS, slow
     - hold WNS, slow
     - hold WNS, fast
   * - clock tree and repair
     - 0.004
     - 0.050
     - 0.051
   * - global route and repair
     - 0.152
     - 0.163
     - 0.050
   * - detailed route, extracted
     - -0.167
     - -0.133
     - -0.167
   * - ECO repair pass, extracted
     - -0.247
     - 0.183
     - 0.049
   * - ECO sizing pass, extracted
     - 0.438
     - 0.183
     - 0.052

The repair pass inserted 121 cells and resized 40. Its new nets have no
parasitics in that session, so a fanout buffer it placed came out as
``sg13g2_buf_1`` on 0.24 pF (1.3 ns), and setup went from -0.167 to -0.247
ns. The sizing pass, on the rerouted and extracted result, resized 5 cells
and inserted one, and took setup to +0.438 ns. Both passes left no router
or antenna violation.

2. Sign-off
===========

::

    signoff run signoff/rfi_lane.toml -j 6 --out build/signoff/rfi_lane

The run ended in SIGNOFF FAIL with 26 checks passed. Setup and hold pass in
both modes at every corner (setup +0.182 ns, hold +0.043 ns), and so do
DRC, LVS, routing, antennas, the grid, power (18.2 mW on the sustained
workload) and IR drop (0.13%). The misses are these:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - check
     - miss
   * - clocks
     - clock slew 378.8 ps against 150 ps at the typical corner, at
       ``u_store.prefetch[93]``, 5 of 1,577 clock pins on one level-4 net of
       the prefetch gated tree
   * - electrical
     - ``u_store.prefetch_pipe[0]`` drives 329.3 fF against 300 fF at the
       slow corner. The flow's extraction reads 11% less, so the ECO did not
       see it
   * - record
     - runs/signoff.csv had no row for the lane

A second full run with ``--record`` (``--out build/signoff/rfi_lane.rec``)
gave the same figures and wrote the lane's row of runs/signoff.csv. It
failed only on the pending row for the record, which was then removed.

3. Memory inputs (R6)
=====================

``make lane-memory-hold`` timed all 304 memory inputs on the final database
with its extraction. The worst hold is 0.236 ns at slow and 0.052 ns at
fast, with 225 hold cells in band A and 352 in band B. The clock report
(``make clock-report-lane``) gives the memory clock advance against the band
registers:

::

    memory                               corner    A_CLK  band mean  advance
    u_store.g_memory[0]                  slow      1.404      2.394    0.991
    u_store.g_memory[2]                  slow      1.642      2.166    0.524
    u_store.g_memory[0]                  fast      0.631      1.109    0.478
    u_store.g_memory[2]                  fast      0.835      0.973    0.138

Band B's tap leads by only 0.52 ns at slow against the planned 0.9 ns, so
its hold rests on the hold cells.

4. Clock and scan
=================

The clock report gives, at the port registers, an insertion delay of 2.054
to 2.448 ns (mean 2.202 ns, skew 0.394 ns) at slow and 0.913 to 1.151 ns
(skew 0.237 ns) at fast. The scan shift simulation on the final netlist
passed on all eight chains (198 and 7 x 197 flip-flops, 2,055 bits), and
failed as it must with one scan input tied low, from cycle 199 of chain 0.

5. Area and outline
===================

The routed lane holds 218,292 um2 of standard cells (fill aside, 403 um2 of
antenna diodes included) and 600,410 um2 of memories, 55.3% of its core of
1,379.04 x 1,073.52 um. At 52% the core would be 1,574,427 um2, which the
outline derivation of the plan turns into a core of 1,421.76 x 1,107.54 um
(293 rows of 2,962 sites) and a die of 1,431.36 x 1,115.10 um, with a
strip of 6,125.44 x 1,225.10 um at 5:1. The outline is not applied yet.
