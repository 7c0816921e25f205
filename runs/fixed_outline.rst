.. ---------------------------------------------------------------------------
.. fixed_outline.rst    Runs on the fixed outline, scan_en and clk trunk
.. ---------------------------------------------------------------------------

=====================================================================
lane-route-12 and 13, top-route-4 and 5, flat-3: the fixed outline
=====================================================================

1. What started these runs
==========================

The routed lane of lane-route-11 stood at 54.8% on a core of
1,379.04 x 1,073.52 um, because the floorplan derived the outline from each
synthesis. Both sign-off modes held ``scan_en`` by case analysis, so its
paths were never timed, and the flow's multicycle of 4 from ``scan_en`` had
no proof. The strip's worst clock slew was 149.1 ps against 150 ps, and its
far lanes' clock pins arrived 0.19 ns after the near ones (top-route-3).

The floorplan check, rewritten to measure the routed lane, gave on
lane-route-11's database:

::

    FAIL outline        database core 1379.04 x 1073.52 um
    FAIL utilization    routed 54.8% (211450 um2 of cells, 600410 um2 of memories over 1480427 um2), target 52 +/- 1

2. Changes
==========

* The lane core is fixed at 1,416.96 x 1,103.76 um and the strip die at
  6,106.24 x 1,221.32 um (physical implementation plan, sections 2.1 and
  3.1).
* The ``shift`` modes no longer hold ``scan_en``. It is timed as a port
  within 20 ns of the 40 ns shift period.
* The strip's ``clk`` is distributed by an H tree built by script before
  the tree builder (flow/rfi_flagger/cts_trunk.tcl), with its register taps
  delayed to the lanes' registers after the tree (physical implementation
  plan, section 5).

3. lane-route-12
================

The flow's constraints timed ``scan_en`` in one period with the 4.235 ns
outside that the multicycle had used. After the clock tree the clock gates'
test enables missed by up to 1.252 ns, since the gates see the clock about
1.7 ns before the mean. Repair at global route took 637 s, and the
incremental global route after it stopped:

::

    [ERROR GRT-0116] Global routing finished with congestion.

The first global route of the same run had no overflow (15.8% of the
resources used), so the congestion came from the repair. The flow
constraints now give ``scan_en`` 1.0 ns outside.

4. lane-route-13
================

The run passed every stage. The flow's figures were, setup / hold at slow
and hold at fast (ns):

::

    after clock tree and repair, placement parasitics   -0.036 / +0.126    +0.048
    after global route and repair                       +0.072 / +0.155    +0.051
    after the ECO, flow extraction                      +0.304 / +0.192    +0.036

Detailed routing ended with no violation. The ECO inserted 36 and 55 cells
in its two passes. The full sign-off (``signoff run signoff/rfi_lane.toml
-j 5 --record``) ended in:

::

    SIGNOFF PASS rfi_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with setup +0.216 ns and hold +0.067 ns over both modes and all corners,
``shift`` setup at 13.782 ns, 77.1 ps of worst clock slew at typical,
18.64 mW, a drop of 0.15%, and DRC with the extra rules and LVS clean. The
routed lane holds 217,122 um2 of cells, 52.3% of the fixed core
(``make check-floorplan-routed``: pass). The memory clocks lead their band
registers by 0.955 ns (band A) and 0.598 ns (band B) at slow, and hold at
every memory input is 0.309 ns at slow and 0.036 ns at fast with 274 and
253 hold cells in bands A and B.

5. top-route-4
==============

The strip's flow constraints gave ``scan_en`` one period with 1.0 ns outside.
The clock tree stage ended 1.118 ns short at ``u_lane3/scan_en``, since the
5 mm route from the west pin and the lane's own tree from its pin do not fit
one period. The run was stopped at global route. The strip's constraints now
give ``scan_en`` three periods with 5.41 ns outside, which is the 20 ns that
``shift`` gives it. The trunk itself was as in top-route-5.

6. top-route-5
==============

The trunk has 43 buffers. The clock tree stage delayed the five register
taps by 16 to 28 stages each:

::

    [INFO FLW-0987] Register tap centre: 656 sinks, 2.836 ns, 28 delay stages, 5.510 ns against 5.541 ns.
    [INFO FLW-0987] Register tap leaf0: 438 sinks, 3.955 ns, 16 delay stages, 5.497 ns against 5.541 ns.
    [INFO FLW-0987] Register tap leaf3: 22 sinks, 3.564 ns, 20 delay stages, 5.488 ns against 5.541 ns.

The flow's figures were, setup / hold at slow and hold at fast (ns):

::

    after clock tree and repair, placement parasitics   +0.210 / +0.098    +0.050
    after global route and repair                       +0.264 / +0.055
    after the ECO, flow extraction                      +0.456 / +0.156    +0.054

The clock report (``make clock-report-top``) is compared with top-route-3
in the table below.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure, slow unless stated
     - top-route-3
     - top-route-5
   * - spread between the lane pins
     - 0.19 ns
     - 0.114 ns
   * - skew at the port registers
     - 0.465 ns
     - 0.234 ns
   * - worst clock slew at typical
     - 149.1 ps
     - 87.9 ps

The full sign-off, after the lane's, ended in:

::

    SIGNOFF PASS rfi_flagger: 30 passed; not applicable: frozen, rebuilt, faults, record

with setup +0.409 ns and hold +0.029 ns. The worst hold is a removal check
in ``shift`` at the fast corner, from ``u_port_reset_sync/stage2`` to the
register file's reset pins, which ``scan_en`` no longer hides in that mode.
The strip drew 94.7 mW with a drop of 0.62%, and its DRC on the main rules
and its LVS were clean with the lanes taken as signed off. The scan shift
simulation passed on all eight chains of both levels (197 to 198 and 975
to 976 flip-flops).

7. flat-3
=========

``make flat-timing`` on both sign-off runs met setup and hold in both modes
at slow and fast. The worst port slack of each instance, setup / hold (ns):
``u_lane0`` 0.520 / 0.110, ``u_lane1`` 1.411 / 0.072, ``u_lane2`` 0.473 /
0.096 and ``u_lane3`` 0.083 / 0.124, the last at the scan outputs in
``func`` at slow. The typical corner was not run.

8. Not run
==========

The strip's DRC with the kit's extra rules, and flat timing at the typical
corner.
