.. ---------------------------------------------------------------------------
.. clock_power.rst    Clock trees sized from their sinks
.. ---------------------------------------------------------------------------

=====================================================================
lane-route-14 to 17, top-route-6 and 7, flat-4 and 5: clock power
=====================================================================

1. What started these runs
==========================

The lane's clock network drew 8.83 mW of its 18.64 mW and the strip's own
clock network 10.69 mW of its own 20.12 mW (make-signoff-3,
runs/power_1_0.rst). Every tree buffer was an ``sg13g2_buf_16``, since the
tree builder had no buffer list. The prefetch gate's clock pin saw 206.6 ps
at typical, and band B's memory clocks led their registers by 0.43 ns less
than band A's.

The runs below were made with 6 flow threads, beside other work, to judge
each change. The figures of release 1.1 come from make-signoff-4, at 8
threads on a clean checkout, in section 7.

2. lane-route-14 and top-route-6: the buffer list
=================================================

The tree builder was given ``buf_2``, ``buf_4`` and ``buf_8``, a ``buf_4``
leaf and tree buffer, a ``buf_8`` root, clusters of 8 within 100 um,
buffers every 300 um, clock gates at most two to a leaf within 40 um, and no
dummy loads. Trials of the tree alone on the placed lane, typical corner,
placement estimate, gave the table below (``Clock`` is the tool's clock
group, default activity).

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - tree
     - buffers
     - clock group (mW)
     - worst register slew (ps)
   * - release 1.0 settings
     - 587 ``buf_16``
     - 9.42
     - 290
   * - buffer list only
     - 587 ``buf_8``
     - 5.49
     - 255
   * - 100 um clusters, 200 um spacing, ``buf_8`` tree
     - 430
     - 3.41
     - 110
   * - ``buf_4`` tree and leaves, 300 um spacing
     - 378
     - 3.02
     - 150
   * - as above, gates two to a leaf
     - 379
     - 2.85
     - 150
   * - ``buf_2`` leaves and tree, 200 um spacing
     - 430
     - 2.90
     - 285
   * - ``buf_4``, gates two to a leaf, 200 um spacing
     - 431
     - 3.06
     - 149

The ``buf_2`` tree was turned down for its slew, and a ``buf_2`` leaf alone
left 117 ps at a gate's clock pin. lane-route-14 took the fifth row and
lane-route-15 on the last. At
sign-off (layout and timing groups) the lane drew 12.44 mW, with 2.77 mW in
its clock network, setup +0.203 ns and hold +0.042 ns, but two checks
failed:

::

    fail fanout/func/slow_1p08V_125C: 7 pins over; worst clkbuf_0_u_store.g_memory[0].u_sram.read_clock/X 16 (at most 8)
    routed 50.4% (187874 um2 of cells, 600410 um2 of memories over 1563984 um2), target 52 +/- 1

At 300 um the H tree of a band tree (64 registers along 700 um) put all 16
leaves on its root. At 200 um it gets one more level and no net exceeds 8.
The smaller tree also freed 29,000 um2, so the routed lane fell below the
51% that its fixed outline is held to.

top-route-6 placed the strip on lane-route-14's views with the same tree
settings: 14.13 mW of own cells, 4.70 mW of own clock network, setup
+0.520 ns, hold +0.063 ns, clock slew 116.3 ps. flat-4 on both missed by
0.106 ns at ``u_lane3`` ``scan_out[3]`` at slow.

3. lane-route-15 and 16: spacing, hold margin, spare gates
==========================================================

lane-route-15 spaced the tree buffers 200 um apart, repaired hold to
0.08 ns, and placed 82 sets of spare gates on a 100 um grid (physical
implementation plan, section 5.4). The routed lane came to 51.8%. The spare
cells were marked dont_touch before ``global_connect``, which then left their
supply pins unconnected:

::

    fail pins: 3444 supply pins are on no net of their kind (global_connect ties cells that were added late)

Setup was +0.136 ns, on a path through a chain of 13 ``buf_1`` that repair
had strung on a side branch. lane-route-16 connected the supplies first and
gave the ECO's setup repair 0.20 ns of margin in place of 0.10 ns. It
passed every sign-off check but the run record (setup +0.205 ns, hold
+0.087 ns, 12.67 mW, 2.96 mW of clock network, clock slew 75.2 ps). The
clock report on sign-off's extraction found the bands apart:

::

    band   corner  registers   reg mean A_CLK mean  advance
    A      slow          277      2.574      1.374    1.200
    B      slow          276      2.278      1.262    1.017

Both bands had led by 0.90 ns on the placement estimate. Routing delayed
band A's registers by 0.21 ns more than the estimate and band B's by
0.04 ns, while the memory clock chains, built of repeaters and stages that
stand together, moved by under 0.01 ns.

4. lane-route-17: memory clocks balanced on the routed lane
===========================================================

The ECO's repair pass now measures both bands on the routed extraction and
adds ``buf_2`` stages at the centre of the band that leads more
(flow/rfi_lane/eco_memory_clock.tcl). The first try stopped on the ECO's
own guard, because ``insert_buffer`` named the new net
``memory_clock_A_balance1_net3820`` and the script had recorded the old
one:

::

    [ERROR FLW-0968] ECO changed the pins of clock nets: memory_clock_A_balance1_net3820

With both nets of the new stage recorded, lane-route-17 gave:

::

    [INFO FLW-0994] Memory clock advance before balance: band A 1.146 ns, band B 0.987 ns.
    [INFO FLW-0997] Memory clock balance: 1 stages on band A, 1.146 ns to 1.030 ns against band B at 0.987 ns.

Its full sign-off passed every check but the run record (setup +0.196 ns,
hold +0.088 ns, 12.67 mW), the kit's extra DRC rules and LVS included, with
the spare gates in place. On sign-off's extraction the bands lead by
1.109 ns (A) and 1.017 ns (B) at slow, 0.092 ns apart. The derates of the
constraints make the gap larger there than on the flow's extraction, where
it was 0.043 ns.

5. top-route-7 and flat-5
=========================

top-route-7 placed the strip on lane-route-16's views. Sign-off (layout and
timing groups) gave setup +0.575 ns, hold +0.0465 ns and 14.11 mW of own
cells. The hold miss of the 0.05 ns target was a register-to-register path
of the output stage, so the strip now repairs hold to 0.08 ns as the lane
does. The clock report put the lane pins 0.121 ns apart at slow (3.388 to
3.509 ns), the near pair of lanes later than the far pair, because the root
segment and the west branches share the band. A trial of the ECO's repair
pass on top-route-7 resized the buffers under the early lane pins
(flow/rfi_flagger/eco_lane_pins.tcl):

::

    [INFO FLW-0999] Lane clock pins before balance: 3.344, 3.392, 3.294, 3.273 ns.
    [INFO FLW-0999] Lane clock pins after balance: 3.344, 3.392, 3.397, 3.377 ns, spread 0.053 ns.

flat-5 on lane-route-16 and top-route-7 still missed at the far lane's scan
output:

::

    negative setup u_lane3 scan_*: -0.028 u_lane3/u_statistics.below_q[60]$_DFF_P_/Q -> scan_out[3]

The lane's port registers reach 2.829 ns at slow, 0.43 ns after the mean
of all its registers (2.395 ns, clock report of lane-route-16), and the
chain-end register's clock-to-output into 139 fF takes 0.934 ns. Budget set
v2 counts from the mean, so the port registers may
stand later than the mean only by the flat slack of their port group
(physical implementation plan, section 6.2). The lane's flow now holds the
scan outputs 0.4 ns inside v2 (constraints/rfi_lane.sdc), and v2 itself is
unchanged.

flat-5 also read -0.079 ns of hold at fast on the strip input
``bf_data[30]``, outside the lane ports that the flat check judges. In the
flat session the input's budget counts from a clock arrival 0.41 ns before
that of the strip register it reaches (2.115 against 2.524 ns), while the
strip's own sign-off, which counts from the strip's registers, passes the
same path.

6. What was not run
===================

The strip's DRC with the kit's extra rules was not run, as at release 1.0.
lane-route-14, 15 and top-route-6 and 7 ran the layout and timing groups of
sign-off only.

7. Release 1.1
==============

make-signoff-4 ran the steps of ``make signoff`` on a clean checkout with 8
flow threads, with each sign-off run recording its figures. It stopped
three times:

* The strip's global route overflowed where all 30 delay stages of the
  centre tap stood at one point (capacity 19, usage 21 in one cell):

  ::

      violation type: Vertical congestion
        srcs: net:clk_tap_centre_delay_10_net2647 net:clk_tap_centre_delay_11_net2648 ...
        comment: capacity:19 usage:21 overflow:2

  The stages now stand in a block of eight columns beside their tap.
* The incremental reroute after repair then stopped with GRT-0116 again,
  while the same reroute, allowed to finish, reported no overflow on any
  layer. The strip's incremental reroutes now finish and read their
  congestion report, and any overflow in it still stops the run.
* The lane's sign-off failed one item, with every other check passing:

  ::

      fail setup/func/slow_1p08V_125C: -0.048027 ns (at least 0), window_first[0]$_DFF_P_/Q to u_window.window[140]$_SDFF_PP1_/D

  The path runs through 14 rebuffer cells in a row (12 ``buf_1``, 1.6 ns),
  each driving only the next, which repair at placement had left and which
  lane-route-15 showed too. Removing them in the ECO stopped the
  incremental router (GRT-0703), and removing them after the tree's
  parasitics estimate stopped with EST-0104, so the chains of six or more
  are now removed at the start of the clock tree stage.

The same tree, brought forward to those fixes and rebuilt from the first
stage whose inputs changed, then gave SIGNOFF PASS on the lane with every
check: 12.60 mW, setup +0.092 ns and hold +0.076 ns at sign-off, clock slew
74.4 ps, IR drop 0.09%, 208,926 um2 of cells. The setup margin misses the
+0.15 ns target of release 1.1, on the same cone (``window_first[0]`` to
``u_window.window[230]``). The strip's ECO balanced the lane pins on the
flow's extraction:

::

    [INFO FLW-0999] Lane clock pins before balance: 3.440, 3.415, 3.186, 3.189 ns.
    [INFO FLW-0999] Lane clock pins after balance: 3.440, 3.415, 3.393, 3.396 ns, spread 0.047 ns.

The strip then ended in SIGNOFF PASS: 64.56 mW in all (14.16 mW of own
cells), setup +0.527 ns, hold +0.080 ns, clock slew 135.1 ps, IR drop
0.44%. Flat timing passed at all three corners, worst port slack +0.211 ns
setup and +0.107 ns hold. The clock report put the lane pins 0.075 ns apart
and the bands 0.073 ns apart at slow, but failed on the lane pins' slew:

::

    clock_report: FAIL (clock pin slew above 150 ps at typ on 2 pins, worst 262.9 ps at lane clk u_lane3/clk in func)

The lane pin balance had chosen ``sg13g2_buf_2`` under the two early pins.
Sign-off's clock slew check, which reads register pins, gave 135.1 ps. The
memory hold, power split, ``scan_en`` and hand-off checks had not finished
when this part of the record was first written. They were run afterwards on
the same tree, with their bad cases, and all passed: memory input hold
0.205 / 0.077 ns (slow / fast, worst of both bands), hold cells 184 in band
A and 132 in band B, lane 12.60 mW with 2.94 mW of clock network, strip
64.56 mW with 14.15 mW of own cells and 4.72 mW of own clock network.
The checks added for release 1.1 were seen to fail on bad inputs:
``make clock-report-bad`` (a clock gate moved onto the root net fails at
784.2 ps, and a cut SPEF is refused), ``make lane-memory-hold-bad`` and
``make power-split-bad``. The strip's congestion gate was not seen to fail.

8. After make-signoff-4: the lane's setup margin and the lane pins
==================================================================

The lane's worst path at sign-off (+0.092 ns) ran from ``window_first[0]``
through 40 cells to ``u_window.window[230]``. Two stages took most of what
was lost: ``_08826_``, an ``o21ai_1`` on 46.5 fF (0.627 ns, slew 0.726 ns),
and ``_11504_``, an ``o21ai_1`` 160 um from the register it feeds (35.0 fF,
0.512 ns, slew 0.566 ns, which cost 0.480 ns of setup time). The kit has no
larger ``o21ai``. Both ECO passes had counted this endpoint as repaired: the
sizing pass reported +0.152 ns under the repair derate of 1.11, and its own
extraction afterwards read -0.12 ns on the same path under the same derate.
A session that repeated the sizing pass on the repair pass's result showed
the gap. After its 7 resizes (none on the path) and 12 pin swaps, the net
of ``_08826_`` read 35 fF in the session against 42 fF before, and the path
+0.196 ns. Swapped nets keep their old extraction in the session, and once
they were routed and extracted again the net read 42 fF on the flow's
extraction and 46.5 fF on sign-off's.

Two trials ran the lane's ECO again on make-signoff-4's routed lane, each
into a variant of its own, with 6 threads:

* lane-eco-1 left pin swaps out of both passes. Its repair pass resized 77
  cells and inserted no buffer: repair_timing's buffering failed on the
  path's drivers (1,001 RSZ-0075 warnings, ``makeBufferedNet failed``). The
  run then stopped at the end of its repair pass with a Tcl error, because
  the ECO script was edited for the next trial while the run was reading
  it, and gave no figures.
* lane-eco-2 also gave a ``buf_4`` to each logic driver on a path under
  the setup margin whose output slew exceeds 0.35 ns at slow, at its pin:
  47 drivers, among them ``_08826_`` and ``_11504_``. The sizing pass then
  started at -0.027 ns under the repair derate, against -0.126 ns in
  make-signoff-4, and the ECO's extraction read +0.409 ns at slow (+0.365 ns
  in make-signoff-4). Sign-off's slack, clocks and electrical groups on the
  result passed, with setup +0.389 ns and hold +0.071 ns.

The lane pin balance now resizes every trunk buffer that clocks one lane
alone (the three leaf-chain buffers and the buffer under the pin) among
``buf_8``, ``buf_4`` and ``buf_2``, one step at a time, and refuses a
resize that puts more than 0.15 ns of slew at slow on a pin of a net that
the buffer drives or loads. Run in a session on make-signoff-4's routed
strip, with its extraction and both corners as the ECO loads them, it gave:

::

    [INFO FLW-0999] Lane clock pins before balance: 3.440, 3.415, 3.186, 3.189 ns.
    [INFO FLW-0999] Lane clock pins after balance: 3.440, 3.415, 3.434, 3.399 ns, spread 0.041 ns; slew 0.116, 0.116, 0.118, 0.117 ns.

With a bound of 0.20 ns the spread was 0.026 ns, with 0.200 ns on a leaf
chain net, so the bound stays at 0.15 ns. Both changes went into the flow
together (physical implementation plan, sections 5.5 and 5.7), and
make-signoff-5 rebuilt both levels with them. Its flat timing then missed
at ``u_lane3``'s scan outputs, and make-signoff-6 rebuilt the strip with
its scan outputs held 0.4 ns inside (runs/make_signoff_5.rst).

The before-and-after figures of the release are in the physical
implementation plan, section 5.6.
