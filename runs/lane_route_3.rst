.. ---------------------------------------------------------------------------
.. lane_route_3.rst    Lane with beat copies, first ECO and its sign-off
.. ---------------------------------------------------------------------------

===================================================
lane-route-3 and lane-eco-1: routed lane, first ECO
===================================================

1. Run
======

The lane with one copy of the beat registers per quarter of the window and
eight stitched scan chains was taken to GDS (lane-route-3), and the ECO
stage repaired the routed database (lane-eco-1, ``make lane-views``). The
full sign-off run followed on the ECO result:

::

    signoff run signoff/rfi_lane.toml -j 4 --out build/signoff/rfi_lane

The flow ran on 8 threads. The stage times were 11 s for synthesis, 43 s for
placement, 33 s for the clock tree, 56 s for global routing, 209 s for
detailed routing, 48 s for the final report, 182 s for the ECO and 53 s for
its final report and GDS.

2. Flow figures
===============

The slack at each stage is listed in the table below. The clock tree and
global route figures use the flow's estimated parasitics, and the routed
figures the flow's own extraction.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - stage
     - setup WNS / TNS, slow (ns)
     - hold WNS / TNS, fast (ns)
   * - clock tree and repair
     - -0.122 / -0.550
     - 0.050 / 0
   * - global route and repair
     - 0.172 / 0
     - 0.051 / 0
   * - detailed route, extracted
     - -0.274 / -0.619
     - -0.029 / -0.035
   * - ECO, extracted
     - -0.018 / -0.018
     - 0.051 / 0

Global routing ended with no overflow and detailed routing with no
violation. The ECO held all 656 clock nets and the buffers on them, fixed 4
slew violations, inserted 44 cells and resized 11, and rerouted 122 nets
with no router or antenna violation left.

The scan stitch gave 1,577 scan flip-flops in 8 chains of 198 and 197, with
no lockup latch.

3. Sign-off
===========

The run ended in SIGNOFF FAIL. It passed lock, design, size, crossings,
coverage, constrained, exceptions, sdc, antenna, placement, bench, grid,
rtl, macros, gatesim, mutants, corners, parasitics and lvs, and the power
run on the sustained workload gave 17.8 mW. The misses were these:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - check
     - miss
   * - slack
     - setup -0.464 ns at slow in ``func``, ``window_first[0]`` to
       ``u_window.window[69]``, 63 endpoints; hold -0.038 ns at fast in
       ``shift``, ``cfg_sample_k[3]`` to ``sample_k[3]``, 18 endpoints
   * - routing, drc
     - 8,215 Metal2, 1,240 Metal3 and 480 Metal4 minimum-area markers
   * - electrical
     - ``u_store.prefetch_pipe[0]`` drives 319.4 fF (300), one memory
       ``A_DOUT`` pin 69.8 fF (64); five scan ports meet logic unbuffered
   * - clocks
     - clock slew 199 ps against 150 ps at typical, 5 of 1,577 pins
   * - structure, power, ir
     - only stale pending rows, which were removed

The minimum-area markers came from the ECO itself. It wrote its database
after ``extract_parasitics``, which drops the router's patches. The ECO now
writes the database before extraction.

The setup miss is the gap between the flow's extraction and sign-off's.
On the worst path sign-off reads 10 to 12% more capacitance on every wire,
so the data path takes 7.72 ns against the flow's 7.29 ns, and the flow
reported -0.018 ns where sign-off found -0.464 ns. The window registers'
gated clock also reaches ``u_window.window[69]`` 0.46 ns before the
ungated copy register's. The beat registers are now copied for every pair
of window entries (eight copies), which shortens the fanout trees at the
start of the path, and the ECO repairs setup under a late derate of 1.11 in
place of 1.05.

The shift-mode hold miss comes from the flow SDC, whose minimum input delay
was the functional 0.2 ns while the shift mode gives 0. The flow SDC now
uses 0 for both. The scan ports that ``buffer_ports`` passed over, since
they had no load or were tied before the stitch, now get a buffer from
the stitch script.

4. Area
=======

The routed lane holds 212,709 um2 of standard cells (fill aside, 370 um2
of antenna diodes included) and 600,410 um2 of memories. On its core of
1,379.04 x 1,073.52 um this is 54.9%. At 52% the core would be 1,563,690
um2, which the outline derivation of the plan turns into a core of 1,416.96
x 1,103.76 um (292 rows of 2,952 sites) and a die of 1,426.56 x 1,111.32 um,
with a strip of 6,106.24 x 1,221.32 um at 5:1.
