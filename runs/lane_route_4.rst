.. ---------------------------------------------------------------------------
.. lane_route_4.rst    Eight beat copies, two ECOs refused
.. ---------------------------------------------------------------------------

==============================================
lane-route-4 and 5: eight beat copies, ECO refused
==============================================

1. Runs
=======

Both runs took the lane with eight copies of the beat registers (one per
pair of window entries) from synthesis to GDS and into the ECO stage, which
now repairs setup under a late derate of 1.11 and writes its database before
extraction. lane-route-4 also lowered the minimum input and output delay of
the flow SDC to the shift mode's 0 ns. lane-route-5 kept the functional
0.2 ns and used 0 for ``cfg_sample_k`` alone.

2. Figures
==========

The table below gives the flow's figures, slow-corner setup and fast-corner
hold (ns). The clock tree and global route use estimated parasitics, the
routed and ECO rows the flow's extraction.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - stage
     - lane-route-4 setup
     - lane-route-4 hold
     - lane-route-5 setup
     - lane-route-5 hold
   * - clock tree and repair
     - 0.212
     - 0.050
     - 0.212
     - 0.050
   * - global route and repair
     - 0.296
     - 0.050
     - 0.296
     - 0.050
   * - detailed route, extracted
     - -0.079
     - -0.137
     - -0.075
     - -0.150
   * - ECO, extracted
     - -0.630
     - 0.012
     - -0.714
     - 0.050

The eight copies took 0.2 ns off the routed setup miss of lane-route-3
(-0.274 ns). Both ECOs were refused by the stage's own check, because they
left setup worse than they found it:

::

    [ERROR FLW-0972] ECO timing is worse: slow setup WNS -0.714 ns after -0.075 ns,
    slow setup TNS -8.471 ns after -0.127 ns

3. Diagnosis
============

Every hold miss after detailed routing was at a memory ``A_DIN`` pin, where
the routed wires gave up to 0.2 ns less hold than the global route estimate.
The ECO mended them with 146 hold buffers, whose new nets have no
parasitics in the routed session (EST-0027), so the repair judged their
cost on setup from wire load models. After rerouting in lane-route-4, the
window copy registers fed by ``in_sample`` missed setup by up to 0.63 ns.

The fix moves the hold repair to global routing, where new buffers get wire
estimates: the lane now repairs hold there with a margin of 0.25 ns, so
that detailed routing leaves the memory inputs positive and the ECO has
little hold left to mend.
