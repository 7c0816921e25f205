.. ---------------------------------------------------------------------------
.. runs.rst    Table of implementation runs
.. ---------------------------------------------------------------------------

=======
Runs
=======

Every run that decided something is listed in the table below, failed ones
too, with the stage it reached. Timing is at the slow corner with 5% OCV and
250 ps of setup uncertainty. Figures before the clock tree use ideal clocks
and placement parasitics, and routed figures are sign-off's, with extracted
parasitics (hold at the fast corner). Hold, overflow and DRC are given once the stage
that measures them has run.

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 9 9 8 8 6 12 10

   * - run
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - bench-1
     - both
     - RTL bench
     -
     -
     -
     -
     -
     -
     - bench_1.rst
   * - lane-place-0
     - lane
     - placement, stopped in repair_design
     -
     -
     -
     -
     -
     -
     - lane_place.rst
   * - lane-place-1
     - lane
     - detailed placement
     - -5.374
     -
     -
     -
     -
     -
     - lane_place.rst
   * - lane-place-2
     - lane
     - detailed placement
     - -0.013
     - -0.013
     -
     -
     -
     - 170,410
     - lane_place.rst
   * - top-place-1
     - top
     - detailed placement
     - -0.365
     - -10.571
     -
     -
     -
     - 179,798
     - top_place.rst
   * - top-place-2
     - top
     - detailed placement
     - +0.007
     - 0.000
     -
     -
     -
     - 179,139
     - top_place.rst
   * - scan-1
     - both
     - global placement, chains stitched on copies
     - +0.025 / +0.009
     -
     -
     -
     -
     -
     - scan_1.rst
   * - flat-placed-1
     - both, flat
     - placement, estimate
     - see record
     -
     -
     -
     -
     -
     - flat_placed_estimate.rst
   * - lane-route-1
     - lane
     - GDS, full sign-off (FAIL)
     - -0.835
     -
     - pass
     - 0
     - 0
     - 207,306
     - lane_route_1.rst
   * - lane-route-2
     - lane
     - GDS, partial sign-off (FAIL)
     - -0.462
     -
     - -0.010
     - 0
     - not run
     -
     - lane_route_1.rst
   * - lane-place-3
     - lane
     - detailed placement, routing settings
     - -0.282
     - -0.626
     -
     -
     -
     - 171,082
     - lane_place.rst
   * - top-place-3
     - top
     - detailed placement, lane views of lane-place-3
     - +0.003
     - 0.000
     -
     -
     -
     -
     - top_place.rst
   * - lane-route-3
     - lane
     - GDS, ECO, full sign-off
     - -0.464
     - -8.828
     - -0.038
     - 0
     - 9,935
     - 212,709
     - lane_route_3.rst
   * - lane-route-4
     - lane
     - ECO refused (setup worse)
     - -0.630 (flow)
     - -9.867 (flow)
     - 0.012 (flow)
     - 0
     - 0
     -
     - lane_route_4.rst
   * - lane-route-5
     - lane
     - ECO refused (setup worse)
     - -0.714 (flow)
     - -8.471 (flow)
     - 0.050 (flow)
     - 0
     - 0
     -
     - lane_route_4.rst
   * - lane-route-6
     - lane
     - global route, congested
     -
     -
     -
     - overflow
     -
     -
     - lane_route_6.rst
   * - lane-route-7
     - lane
     - global route, timing gate
     - -0.124 (estimate)
     -
     -
     - 0
     -
     -
     - lane_route_6.rst
   * - lane-route-8
     - lane
     - GDS, two-pass ECO, full sign-off
     - +0.182
     - 0.000
     - +0.043
     - 0
     - 0
     - 218,292
     - lane_route_6.rst
   * - lane-route-9
     - lane
     - GDS, two-pass ECO, full sign-off
     - +0.044
     - 0.000
     - -0.045 (shift)
     - 0
     - 0
     - 215,800
     - lane_route_9.rst
   * - lane-route-10
     - lane
     - global route, congestion (GRT-0232)
     - -0.323 (placement)
     -
     -
     - overflow
     -
     -
     - lane_route_9.rst
   * - lane-route-11
     - lane
     - GDS, two-pass ECO, SIGNOFF PASS
     - +0.247
     - 0.000
     - +0.047
     - 0
     - 0
     - 211,450
     - lane_route_9.rst
   * - top-route-1
     - top
     - detailed route
     - +0.421 (global route estimate)
     - 0.000
     - +0.052 (estimate)
     - 0
     - 0
     -
     - top_route.rst
   * - top-route-2
     - top
     - GDS, two-pass ECO, full sign-off
     - +0.102
     - 0.000
     - +0.066
     - 0
     - 21,543 (main decks; extra decks stopped)
     - 212,201
     - top_route.rst, top_drc.rst
   * - flat-1
     - both
     - flat timing, v1
     - -0.253
     -
     - +0.060
     -
     -
     -
     - flat_1.rst
   * - top-route-3
     - top
     - GDS, two-pass ECO, SIGNOFF PASS
     - +0.216
     - 0.000
     - +0.067
     - 0
     - 0 (lanes taken as signed off)
     - 211,817
     - top_route.rst
   * - flat-2
     - both
     - flat timing, v2
     - +0.146
     -
     - +0.045
     -
     -
     -
     - flat_2.rst
   * - make-signoff-1
     - both
     - clean checkout to GDS, SIGNOFF PASS on both, own checks pass
     - +0.216 (top), +0.247 (lane)
     - 0.000
     - +0.047 (lane), +0.067 (top)
     - 0
     - 0
     - 211,450 (lane)
     - make_signoff_1.rst
   * - lane-route-12
     - lane
     - global route failed (GRT-0116 after repair)
     - -1.252 (tree)
     -
     -
     - congestion
     -
     -
     - fixed_outline.rst
   * - lane-route-13
     - lane
     - GDS, two-pass ECO, SIGNOFF PASS, fixed outline
     - +0.216
     - 0.000
     - +0.067
     - 0
     - 0
     - 217,122
     - fixed_outline.rst
   * - top-route-4
     - top
     - clock tree, stopped at global route
     - -1.118 (tree)
     - -3.744
     - +0.050
     -
     -
     -
     - fixed_outline.rst
   * - top-route-5
     - top
     - GDS, two-pass ECO, SIGNOFF PASS, clk trunk
     - +0.409
     - 0.000
     - +0.029
     - 0
     - 0 (lanes taken as signed off)
     - 209,404
     - fixed_outline.rst
   * - flat-3
     - both
     - flat timing, v2, fixed outline
     - +0.083
     -
     - +0.029
     -
     -
     -
     - fixed_outline.rst
   * - make-signoff-2
     - both
     - clean checkout of 6157fad to GDS, SIGNOFF PASS on both, own checks and hand-off pass
     - +0.409 (top), +0.216 (lane)
     - 0.000
     - +0.067 (lane), +0.029 (top)
     - 0
     - 0
     - 217,122 (lane)
     - make_signoff_2.rst
   * - make-signoff-3
     - both
     - clean checkout of fcf3d9c (release 1.0) on the present machine, SIGNOFF PASS on both, every figure as in make-signoff-2; power split by kind of cell
     - +0.409 (top), +0.216 (lane)
     - 0.000
     - +0.067 (lane), +0.029 (top)
     - 0
     - 0
     - 217,122 (lane)
     - power_1_0.rst
   * - lane-route-14
     - lane
     - GDS, sign-off layout and timing groups; buffer list, 300 um spacing; fails fanout (16 at a band tree's root) and 50.4% routed
     - +0.203
     - 0.000
     - +0.042
     - 0
     - 0
     - 187,874
     - clock_power.rst
   * - top-route-6
     - top
     - GDS on lane-route-14's views, sign-off layout and timing groups
     - +0.520
     - 0.000
     - +0.063
     - 0
     - 0
     - 196,608
     - clock_power.rst
   * - flat-4
     - both
     - flat timing of lane-route-14 and top-route-6, three corners; ``u_lane3`` ``scan_out`` misses
     - -0.106
     -
     - +0.058
     -
     -
     -
     - clock_power.rst
   * - lane-route-15
     - lane
     - GDS, sign-off layout, timing and logic groups; 200 um spacing, spare gates; fails grid (spare supplies unconnected)
     - +0.136
     - 0.000
     - +0.087
     - 0
     - 0
     - 209,414
     - clock_power.rst
   * - lane-route-16
     - lane
     - GDS, full sign-off: every check passes but the run record; bands 0.18 ns apart at slow
     - +0.205
     - 0.000
     - +0.087
     - 0
     - 0
     - 209,487
     - clock_power.rst
   * - top-route-7
     - top
     - GDS on lane-route-16's views, sign-off layout and timing groups; hold under the 0.05 ns target
     - +0.575
     - 0.000
     - +0.047
     - 0
     - 0
     - 196,846
     - clock_power.rst
   * - flat-5
     - both
     - flat timing of lane-route-16 and top-route-7, three corners; ``u_lane3`` ``scan_out`` misses
     - -0.028
     -
     - +0.058
     -
     -
     -
     - clock_power.rst
   * - flat-6
     - both
     - flat timing of release 1.0 (make-signoff-3) at all three corners
     - +0.083
     -
     - +0.072
     -
     -
     -
     - clock_power.rst
   * - lane-route-17
     - lane
     - GDS with the memory clock balance in the ECO, full sign-off
     - +0.196
     - 0.000
     - +0.088
     - 0
     - 0
     - 209,583
     - clock_power.rst
   * - make-signoff-4
     - both
     - clean checkout, 8 threads, brought forward through three fixes (tap stages, strip reroute gate, rebuffer chains); SIGNOFF PASS at both levels with figures recorded, flat timing passes, clock report fails on lane pin slew
     - +0.092 (lane), +0.527 (top)
     - 0.000
     - +0.076 (lane), +0.080 (top)
     - 0
     - 0
     - 208,926 (lane)
     - clock_power.rst
   * - lane-eco-1
     - lane
     - ECO of make-signoff-4's routed lane without pin swaps; no buffer inserted (RSZ-0075), stopped at the end of its repair pass because its script was edited while it ran
     -
     -
     -
     -
     -
     -
     - clock_power.rst
   * - lane-eco-2
     - lane
     - ECO of make-signoff-4's routed lane with the slow logic drivers buffered and no pin swaps; sign-off's slack, clocks and electrical groups only
     - +0.389
     - 0.000
     - +0.071
     -
     -
     -
     - clock_power.rst
   * - make-signoff-5
     - both
     - clean checkout of 113deb7, 8 threads, figures recorded; SIGNOFF PASS at both levels, clock report passes; hand-off fails on flat timing (-0.072 ns at ``u_lane3`` ``scan_out``), which the flat check had not failed on
     - +0.389 (lane), +0.308 (top)
     - 0.000
     - +0.071 (lane), +0.101 (top)
     - 0
     - 0
     - 209,973 (lane)
     - make_signoff_5.rst
   * - make-signoff-6
     - top
     - make-signoff-5 brought forward to da71251 (strip scan outputs 0.4 ns inside, flat check fails on negative slack); strip rebuilt, SIGNOFF PASS recorded, every project check passes, flat timing +0.330 / +0.118 ns
     - +0.434
     - 0.000
     - +0.100
     - 0
     - 0
     - 197,617
     - make_signoff_5.rst
   * - make-signoff-7
     - both
     - ``make signoff JOBS=8`` on a clean checkout of 20ecf4a, empty HOME; SIGNOFF PASS at both levels with the record check, every project check passes, 7,342 s
     - +0.389 (lane), +0.434 (top)
     - 0.000
     - +0.071 (lane), +0.100 (top)
     - 0
     - 0
     - 209,973 (lane)
     - make_signoff_5.rst
   * - make-eco1-1
     - lane
     - release 1.2 floor stage on the lane of make-signoff-7 (19 spare gates, 48 nets); the strip's GDS merge stopped for want of a log folder
     -
     -
     -
     -
     -
     - 209,973
     - eco1.rst
   * - signoff-eco1-1
     - lane
     - sign-off of make-eco1-1, stopped: fanout 9 at ``mad[0]``, ``mad[1]``, 9 Metal2 spacing markers against held patches
     - +0.389
     - 0.000
     - +0.071
     -
     - 9
     - 209,973
     - eco1.rst
   * - make-eco1-2
     - lane
     - patches held, MAD taps, checker over the changed area: 21 gates, 50 nets, 0 markers
     -
     -
     -
     -
     - 0
     - 209,973
     - eco1.rst
   * - signoff-eco1-2
     - lane
     - sign-off of make-eco1-2: every check but goals (``cells_removed`` 1, ``nets_rerouted`` 51)
     - +0.389
     - 0.000
     - +0.071
     -
     - 0
     - 209,973
     - eco1.rst
   * - make-eco1-3
     - both
     - empty tie takes an unused spare input: 21 gates, 51 nets, 0 markers; strip database copied, GDS merged again
     -
     -
     -
     -
     - 0
     - 209,973
     - eco1.rst
   * - signoff-eco1-3
     - lane
     - SIGNOFF PASS of rfi_lane_eco1, recorded: 0 cells added, removed, resized or moved, 51 nets rerouted, 12.647 mW
     - +0.389
     - 0.000
     - +0.071
     -
     - 0
     - 209,973
     - eco1.rst
   * - signoff-eco1-4
     - top
     - SIGNOFF PASS of rfi_flagger_eco1, recorded: 0 cells changed, 0 nets rerouted, 64.747 mW; every own check of release 1.2 passes
     - +0.434
     - 0.000
     - +0.100
     -
     - 0
     - 197,617
     - eco1.rst
   * - eco1-mad0
     - lane
     - the other form of the floor, routed and timed by sign-off's slack check alone: +1.586 ns on its changed paths
     - +0.389
     - 0.000
     - +0.071
     -
     - 0
     -
     - eco1.rst
   * - drc-strip-1
     - top
     - the kit's DRC runner with extra rules on the strip GDS of make-eco1-2: 38 tables in 62 min, extra rule deck not ended after 3 h
     -
     -
     -
     -
     - 16,562
     -
     - eco1.rst
   * - make-signoff-8
     - both
     - ``make signoff JOBS=8`` on a clean checkout of 14f7bcb (release 1.2), empty HOME; SIGNOFF PASS on all four configurations, every own check of both releases passes, 11,360 s, figures equal to the README's
     - +0.389 (lane), +0.434 (top)
     - 0.000
     - +0.071 (lane), +0.100 (top)
     - 0
     - 0
     - 209,973 (lane)
     - make_signoff_8.rst
   * - w12-units-1
     - both
     - trial synthesis by unit, product at release 1.2 against the derivative: lane 7,717 to 6,254 cells, strip 10,746 to 10,786
     -
     -
     -
     -
     -
     -
     - w12.rst
   * - lane-w12-trial
     - lane
     - rfi_lane_w12 placed on a trial outline of 1,243.68 x 963.90 um; its placed area sets the outline
     - +0.018
     - 0.000
     -
     -
     -
     - 136,011
     - w12.rst
   * - lane-w12-place-1
     - lane
     - rfi_lane_w12 placed on the fixed outline of 1,232.64 x 956.34 um, 49.7%; --early passes; global route at placement 0 overflow
     - -0.015
     - -0.015
     -
     - 0
     -
     - 136,144
     - w12.rst
   * - top-w12-place-1
     - top
     - rfi_flagger_w12 placed on the placed lane's views, 5,368.96 x 1,073.90 um; --early passes
     - +0.114
     - 0.000
     -
     -
     -
     - 179,119
     - w12.rst
   * - lane-w12-cts-0
     - lane
     - clock tree stage on lane-w12-place-1, ahead of routing: both memory bands at 0.900 ns advance, 72 spare sets, 52.3%
     - +0.304
     - 0.000
     - +0.041
     -
     -
     - 166,373
     - w12.rst
   * - identity-1
     - both
     - product rebuilt with the generalized scripts, lane to its final views and strip to placement: 19 of 19 stage outputs equal make-signoff-8's
     -
     -
     -
     -
     -
     -
     - w12.rst
   * - eco2-bench-1
     - top
     - rfi_flagger_eco2 function groups: bench, 447 lines and 160 branches, 29 of 30 and 19 of 20 mutants
     -
     -
     -
     -
     -
     -
     - eco2.rst
   * - eco2-probe-1
     - top
     - probe testbench: passes on the mended sources, both runs fail on release 1.2's; clk copy loaded at most 180.9 ns after a release
     -
     -
     -
     -
     -
     -
     - eco2.rst
   * - eco2-route-1
     - top
     - mended strip, first form, to GDS with its ECO stage; sign-off trial fails crossings (reset stage with two loads) and fanout (32 at a tap tree)
     - +0.360
     - 0.000
     - +0.078
     - 0
     -
     -
     - eco2.rst
   * - eco2-cts-1, 2
     - top
     - clock tree stage alone on eco2-route-1's placement, buffers every 200 and 150 um: no clock driver over 8 loads
     -
     -
     -
     -
     -
     -
     - eco2.rst
   * - eco2-route-2
     - top
     - mended strip as committed, tap trees at 200 um, to GDS with its ECO stage
     - +0.409
     - 0.000
     - +0.089
     - 0
     -
     -
     - eco2.rst
   * - signoff-eco2-1
     - lane
     - rfi_lane_eco1 rebuilt on this machine: SIGNOFF PASS, 32 checks, figures equal to make-signoff-8
     - +0.389
     - 0.000
     - +0.071
     -
     - 0
     - 209,973
     - eco2.rst
   * - signoff-eco2-2
     - top
     - rfi_flagger_eco2 on eco2-route-2: every check but the run record passes
     - +0.251
     - 0.000
     - +0.070
     -
     - 0
     - 197,497
     - eco2.rst
   * - signoff-eco2-3
     - top
     - the same with --record: SIGNOFF PASS, 30 checks; flat-eco2-1 and the 19 own checks on it pass
     - +0.251
     - 0.000
     - +0.070
     -
     - 0
     - 197,497
     - eco2.rst
   * - top-w12-place-2
     - top
     - rfi_flagger_w12 with the mend, placed on the placed lane's views in the CI trial of 68c80d1; --early passes
     - +0.222
     - 0.000
     -
     -
     -
     -
     - eco2.rst
   * - make-signoff-9
     - both
     - make signoff on a clean checkout of 0592fa4, empty HOME: SIGNOFF PASS on rfi_lane_eco1 and rfi_flagger_eco2, 19 own checks pass, exit 0 after 6,604 s; databases and figures equal to eco2-route-2, signoff-eco2-1 and 3
     - +0.251
     - 0.000
     - +0.070
     -
     - 0
     -
     - make_signoff_9.rst
