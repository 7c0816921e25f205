.. ---------------------------------------------------------------------------
.. physical.rst    Floorplan, power grid, clocking and budgets
.. ---------------------------------------------------------------------------

==========================================
Dragonera-RFI physical implementation plan
==========================================

1. Design
=========

The chip's flagger is built in two levels. The partition ``rfi_lane`` is
placed and routed once and its abstract is placed four times in the top
``rfi_flagger``, as ``u_lane0`` to ``u_lane3`` from west to east. Both levels
use the IHP SG13G2 standard cells and the kit's single-port memory
RM_IHPSG13_1P_512x64_c2_bm_bist, four of them in every lane. The flow is
OpenROAD-flow-scripts with the project's own floorplan, pin, macro, grid and
scan scripts. Signal routing uses Metal2 to Metal5 in the lane and Metal2 to
TopMetal1 at the top. TopMetal1 carries the lane's supply pins, and TopMetal2
carries the top's supply straps.

The main sizes follow from the memories. Each macro is 784.48 x 191.34 um, so
the four of a lane cover 600,410 um2, more than the lane's cells will. The
sizes below are derived from the synthesized netlist by the floorplan script
of each level, which prints every term of the derivation.

2. Lane floorplan
=================

2.1 Outline
-----------

The lane outline is fixed at RTL freeze for a utilization of 52%, counted
over cells and macros on the routed lane:

    core = (routed cell area + macro area) / 0.52

The routed lane of lane-route-11, the last one on the netlist that was
frozen, holds 211,450 um2 of cells (clock tree, hold cells and ECO included)
and 600,410 um2 of memories, 811,860 um2 in all, which needs a core of
1,561,269 um2.

The area leaves the lane's aspect free, and the strip fixes it (section 3.1).
With a lane die of width W and height H, four lanes, two 40 um channels, a
300 um shared column and two 10 um edges give a strip of 4 W + 400 um, and
the lane height with the 100 um south band and a 10 um north edge gives a
strip height of H + 110 um. A strip of 5:1 therefore needs

    W = 1.25 H + 37.5 um

and the core, inset by one site row (3.78 um) at the top and bottom and ten
sites (4.8 um) at the sides, must hold the area above. Rounded to whole rows
and sites, this gives the outline in the table below, which the lane's flow
settings hold as fixed numbers.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - width (um)
     - height (um)
   * - lane die
     - 1,426.56
     - 1,111.32
   * - lane core
     - 1,416.96
     - 1,103.76
   * - rows
     - 2,952 sites
     - 292 rows

The core of 1,563,994 um2 puts the routed cells of lane-route-11 at 51.9%.
The floorplan check holds the routed lane to 52% within one point. One point
is 15,640 um2, about 7% of the routed cell area, which covers what hold
repair and the ECO add or take away between runs of the same netlist. A
change beyond it comes from the netlist or the flow, and then the outline
must be derived again. On a placed lane, before the tree and repair, the
check only asks for at most 53%. Routed on this outline, lane-route-13
holds 217,122 um2 of cells, which is 52.3%, and was 49.5% when placed. The
strip outline that follows is 6,106.24 x 1,221.32 um (section 3.1).

The clock tree of release 1.1 (section 5.2) is 29,000 um2 smaller than that
of release 1.0, which would have put the routed lane at 50.4% (lane-route-14).
The outline stays fixed, and the area holds spare gates for metal-only
changes (section 5.4), which bring the routed lane to 51.8% (lane-route-17).

2.2 Memory column and pin bands
-------------------------------

The four memories stand in one column at the west edge of the core. All of a
memory's signal pins lie on one long edge, so two memories face each other
across a pin band, and the read capture and write registers of both sit in
that band at the pins. Memories 1 and 2 stand back to back, where no pin
needs room, 2 um apart: the kit's memory draws Metal2 25 nm inside its edge,
so two abutted memories break the Metal2 spacing rule (M2.b) in the merged
layout. The lane's own DRC takes each memory as a black box and does not see
that; the top's DRC, which reads the lane's layout whole, found 5,159 such
markers in the run of top-route-2. Memories 0 and 3 are flush with the
core's north and south edges, and the two bands share the rest of the
column height:

    band = (1,103.76 um - 4 x 191.34 um - 2 um) / 2 = 168.2 um

The placement is listed in the table below, north to south. Memories are
found by their master and taken in the order of their instance names.

.. list-table::
   :header-rows: 1
   :widths: 15 15 20 50

   * - memory
     - orientation
     - lower edge (um)
     - pins
   * - 0
     - R0
     - 916.20
     - down, into band A
   * - 1
     - MX
     - 556.66
     - up, into band A
   * - 2
     - R0
     - 363.32
     - down, into band B, back to back with memory 1
   * - 3
     - MX
     - 3.78
     - up, into band B

Each memory keeps a 10 um keep-out on every side, in which no row is made.
The window register, its update logic and the statistics are placed in the
logic column east of the memories, 574 um wide, level with the two bands.

Global placement alone pulls a few port registers of the memories out of
their band towards the logic column: in lane-route-9 one read capture
register stood 260 um from its ``A_DOUT`` pin, which then carried 71.6 fF
against its limit of 64 fF. After global placement,
flow/rfi_lane/place_bands.tcl takes every register wired straight to one
memory's signal pin, and moves it to the nearest place inside its band and
within 80 um of its pin along the band if it stands outside, before the
chains are stitched; detailed placement legalizes it. Registers already in
place stay where global placement put them. Moving all of them to the
memory edge (lane-route-10) ran each one's other wire along the band, and
global routing then failed on congestion (GRT-0232). Registers that serve
pins of several memories (the shared read and write enables) are left to
placement, and the ECO buffers their nets if needed.

2.3 Lane pins
-------------

All signal pins are on Metal4 on the south edge, within the logic column, so
that the top reaches them from its south band. They are spread evenly from
west to east in the order of the table below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - group
     - ports
   * - scan input
     - ``scan_en``, ``scan_in[7:0]``
   * - inputs
     - ``rst_n``, ``in_valid``, ``in_first``, ``in_seed``, ``in_warm``,
       ``in_sample[11:0]``, ``in_group[8:0]``, ``cfg_sample_k[7:0]``
   * - clock
     - ``clk``, in the middle of the row
   * - outputs
     - ``out_median_valid``, ``out_median[11:0]``,
       ``out_stored_median[11:0]``, ``out_flag_valid``, ``out_flag``,
       ``out_sample[11:0]``
   * - scan output
     - ``scan_out[7:0]``

3. Strip floorplan
==================

3.1 Outline
-----------

The strip outline is fixed with the lane's. Four lane dies, two 40 um
channels, the 300 um shared column and two 10 um edges give its width, and
the lane die with the 100 um south band and a 10 um north edge its height.
The floorplan stops when the lane abstract does not fill that outline as
planned. The sizes are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - value
   * - strip die
     - 6,106.24 x 1,221.32 um (5.00:1)
   * - strip core
     - 6,086.24 x 1,201.32 um
   * - shared column
     - 300.0 um
   * - south band, below the lanes
     - 100.0 um
   * - channels u_lane0/u_lane1 and u_lane2/u_lane3
     - 40.0 um each

3.2 Lane placement
------------------

The lanes are flush with the core's north edge. ``u_lane2`` and ``u_lane3``
are mirrored about the vertical axis, so that every logic column faces the
shared column, as the table below shows. The two channels are kept free of
cells by placement blockages and serve only routing.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - instance
     - orientation
     - logic column
   * - ``u_lane0``
     - R0
     - east side
   * - ``u_lane1``
     - R0
     - east side, next to the shared column
   * - ``u_lane2``
     - MY
     - west side, next to the shared column
   * - ``u_lane3``
     - MY
     - west side

3.3 Strip pins
--------------

The pins are placed by interface, as listed in the table below. The west
pins enter the south band below ``u_lane0`` and run east in it.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - edge
     - layer
     - ports
   * - north, over the shared column
     - Metal4
     - ``bf_valid``, ``bf_sof``, ``bf_data[47:0]``
   * - south, under the shared column
     - Metal4
     - ``pk_valid``, ``pk_sof``, ``pk_flag[3:0]``, ``pk_data[47:0]``
   * - west, within the south band
     - Metal3
     - ``scan_en``, ``scan_in``, ``scan_out``, ``rst_n``, ``clk``,
       ``reg_clk``, ``reg_rst_n``, the register port

4. Power grid
=============

4.1 Lane grid
-------------

The lane grid is listed in the table below. The Metal1 rails are joined
straight to the TopMetal1 straps, which are the lane's supply pins. Metal5 is
used only over the memories. A Metal5 strap across the rows would lie on
rails of the other net and block their via stacks.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - layer
     - width (um)
     - pitch (um)
     - use
   * - Metal1
     - 0.44
     - 3.78
     - rails on every row
   * - Metal5
     - 2.20
     - 20.0
     - over each memory, crossing its Metal4 pins ``VDD!``,
       ``VDDARRAY!`` (both VDD) and ``VSS!``
   * - TopMetal1
     - 2.20
     - 75.6
     - straps over the whole lane, supply pins

4.2 Strip grid
--------------

The strip grid is listed in the table below. TopMetal1 straps serve the
top's own rows and stop at the lanes, whose abstracts block that layer.
TopMetal2 straps run across the whole strip to its west and east edges. Over
each lane a macro grid adds only the vias from TopMetal2 to the lane's
TopMetal1 pins.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - layer
     - width (um)
     - pitch (um)
     - use
   * - Metal1
     - 0.44
     - 3.78
     - rails in the top's rows
   * - TopMetal1
     - 2.20
     - 75.6
     - straps in the top's rows
   * - TopMetal2
     - 10.0
     - 60.0
     - straps across the strip, supply pins at both ends

4.3 Drop budget
---------------

The static drop limit of 3% of 1.2 V is split into 1.5% (18 mV) inside the
lane, fed at its TopMetal1 pins, and 1.5% at the top, fed at both ends of the
TopMetal2 straps.

A lane draws 27 mW at the typical corner with an input activity of 0.2 and
no clock tree (placement estimate), and 35 mW is taken with the tree. The
routed lane drew 18.6 mW on the sustained workload at sign-off, with a drop
of 0.15% (lane-route-13), and the strip 94.7 mW with a drop of 0.62%
(top-route-5). With
30 mW for the top's own logic, the strip draws about 170 mW, or 142 mA. A
TopMetal2 strap of 10 um (0.0145 ohm/square) across 6,106 um has 8.9 ohm,
and fed at both ends under an even load it drops I R / 8 at its middle. With
20 straps a net, each carries 7.1 mA and drops 7.9 mV, which is 0.7% against
the 1.5% allowed. The straps therefore serve up to about 390 mW.

Inside the lane a Metal1 rail runs at most 37.8 um from a via stack of its
own net. At the lane's power density a rail segment carries a few
microamperes, so the lane's own drop is well under 0.1%.

5. Clocking
===========

5.1 Lane clock sinks
--------------------

``clk`` enters the lane on its south edge. Its sinks in the placed lane are
listed in the table below. The band registers of each memory (read capture
and write data) stand in one row along the memory's 785 um edge, about
11 um apart, and the two window stores spread over the whole lane.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - sinks
     - count
     - placement
   * - registers on the ungated clock
     - 493
     - logic column and bands, 1,100 x 920 um
   * - read and write registers, 8 gates
     - 8 x 64
     - one row a memory edge, 700 um long
   * - address registers, 4 gates
     - 4 x 9
     - beside the gate at the band's centre
   * - prefetch and window registers, 2 gates
     - 2 x 256
     - whole lane
   * - fetch and current registers, 2 gates
     - 2 x 12
     - logic column, 50 um
   * - clock gates (``sg13g2_slgcp_1``)
     - 16
     - bands and logic column
   * - memory ``A_CLK``
     - 4
     - middle of each memory's pin edge

5.2 Lane clock tree
-------------------

The tree is sized from its loads, since clock power follows the input
capacitance of every stage and the wire it drives. A flip-flop clock pin
is 2.9 fF and an ``sg13g2_buf_16`` input 17 fF, so a tree of ``buf_16``
stages doubles the capacitance that the clock switches. The tree builder's
settings are listed in the table below with their reason.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - setting
     - value
     - reason
   * - leaf buffer
     - ``sg13g2_buf_4``
     - 8 clock pins (23 fF) and up to 150 um of wire (30 fF). A
       ``buf_2`` leaf left 117 ps at a gate's clock pin on the placement
       estimate, too close to the 150 ps limit once routed.
   * - tree buffer
     - ``sg13g2_buf_4``
     - one 200 um segment (40 fF) and up to 8 buffer inputs (30 fF)
   * - root buffer
     - ``sg13g2_buf_8``
     - the trunk of each tree, across the lane
   * - cluster size
     - 8
     - the kit's Liberty fanout limit, which binds clock nets too
   * - cluster diameter
     - 100 um
     - 8 band registers span 90 um. The default of 50 um split them into
       clusters of 3 to 4 and doubled the leaves.
   * - buffer distance
     - 200 um
     - 300 um gave an H tree whose root drove 16 leaves of a band tree,
       over the fanout limit (sign-off, lane-route-14)
   * - clock gates
     - at most 2 a leaf, within 40 um
     - each gate on a short leaf net of its own or with one neighbour
   * - dummy loads
     - none
     - they balance by adding capacitance

A register or clock gate whose clock pin stands more than 200 um from its
tree buffer, or above 0.14 ns of slew at slow on the placement estimate,
then gets a buffer of its own. The clock gates were left out of this rule
before release 1.1, and the prefetch gate's clock pin saw 206.6 ps at
typical in lane-route-13 (runs/power_1_0.rst).

The tree of release 1.0 held 587 tree buffers, 43 delay buffers and 189 load
cells, all of the strongest sizes, and drew 8.83 mW of the lane's
18.64 mW. The tree of release 1.1 is compared with it in section 5.6.

5.3 Memory clocks
-----------------

The memory read path sets the lane's clock structure. ``A_DOUT`` settles
6.42 to 6.66 ns after ``A_CLK`` at the slow corner, and the capture flip-flop
needs 0.39 ns of setup, which leaves 1.2 ns of the period after the 0.25 ns
uncertainty. The memory inputs need up to 0.85 ns of hold at the slow corner
and 0.36 ns at the fast corner, more than a flip-flop's clock-to-output
(0.13 ns at the fast corner). Each memory's ``A_CLK`` is therefore clocked
0.9 ns ahead of its band registers. The margins that result are listed in the
table below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - path
     - without advance
     - with 0.9 ns advance
   * - read data to capture register, slow, setup
     - 1.2 ns
     - 2.1 ns
   * - band register to memory input, fast, hold
     - -0.28 ns
     - 0.62 ns
   * - band register to memory input, slow, hold
     - -0.58 ns
     - 0.32 ns

The memory clock pins are taken off the register tree before clock tree
synthesis. After it, each band's two memories are clocked from the ``clk``
port by the chain below, built in ``sg13g2`` buffers.

1. Repeaters (``buf_8``) at most 500 um apart along the route from the port
   to the band's centre, north first and then west. A band lies 0.96 mm
   (B) and 1.5 mm (A) from the port, and an ``sg13g2_buf_2`` chain at
   250 um spacing took 1.97 ns to band A, against a target near 1.0 ns.
   Where one long wire carried the clock instead, its delay scaled less with
   the corner than the tree's, and the advance at fast fell to 0.24 ns.
2. Small delay stages (``buf_2``) at the band's centre, each driving the next
   stage or the two pin stages only.
3. One stage beside each memory's ``A_CLK``, a ``buf_1``, ``buf_2`` or
   ``buf_4``, sized for one memory pin and chosen for the finest step.

The band whose route is longest sets the advance that both bands can reach
on the placement estimate, at most the 0.9 ns planned, and delay stages
are added to each band until its memories' mean arrival at slow is within
half a stage of the band registers' mean less that advance.

Routing delays the two bands' registers by different amounts: in
lane-route-16 band A's registers arrived 0.21 ns later than estimated and
band B's 0.04 ns, so band A led by 0.18 ns more than band B at sign-off. The
ECO's repair pass therefore measures both bands on the routed extraction
and adds ``buf_2`` stages at the centre of the band that leads more, until
the bands lead within 0.05 ns of each other at slow
(flow/rfi_lane/eco_memory_clock.tcl). The figures are in section 5.6.

5.4 Spare gates
---------------

The smaller tree freed about 25,000 um2 of the 217,122 um2 of cells of
release 1.0, which would have left the routed lane at 50.4% on its fixed
outline (section 2.1). A set of 16 spare gates (two each of ``nand2_2``,
``nor2_2``, ``inv_4``, ``a21oi_1``, ``o21ai_1``, ``mux2_1``, ``xor2_1`` and
``buf_4``) with their tie cells now stands on a 100 um grid outside the
memories, 82 sets in all, for changes in the metal layers alone. Their
inputs are tied low, so they draw leakage only.

5.5 Strip clock
---------------

``clk`` and ``reg_clk`` enter the strip on the west edge within the south
band. The ``clk`` distribution of the strip is built by script before clock
tree synthesis, as an H tree of ``sg13g2_buf_8`` repeaters 40 um above the
core's south edge. A root segment runs from the pin to the centre of the
shared column. From there two equal branches reach the midpoints of the west
and east lane pairs, and four equal branches the points under the lanes'
``clk`` pins. Repeaters stand at most 300 um apart, and branches of equal
length get the same count, so the mirrored halves match by construction.
Each lane pin has a buffer of its own just below it.

The strip's registers hang on five taps, at the centre and at the four lane
points, each register on the tap nearest along the strip. The tree builder
grows a tree below each tap with the settings of section 5.2 and leaves the
trunk alone. Its buffers stand at most 200 um apart, as in the lane: at
300 um the trees of the two middle taps of the mended strip, with about 160
registers each and no leaf clusters, put 16 and 32 buffers on one driver,
over the fanout limit of 8. Each tap is then delayed by a chain of ``sg13g2_buf_2`` until
the mean arrival of its registers at the slow corner meets the lanes' latest
register, which is the lane pin plus the ``max_clock_tree_path`` of the
lane's view. A chain stage drives the next one only, so the chain takes a
small buffer (``buf_2``, 0.085 ns a stage at slow). ``reg_clk`` serves only
the register file and its synchronizers, with a tree of its own.

Routing breaks part of the trunk's symmetry, because the root segment and
the west branches share the band: in make-signoff-4 the east pair of lane
pins stood 0.25 ns before the west pair at slow on the flow's extraction.
The ECO's repair pass therefore delays each early lane pin by resizing the
trunk buffers that clock that lane alone, the three of its leaf chain and
the one under its pin, among ``buf_8``, ``buf_4`` and ``buf_2``
(flow/rfi_flagger/eco_lane_pins.tcl). Each step takes the resize that
brings the pin closest to the latest one, and a resize is refused where a
pin of a net that the buffer drives or loads would see more than 0.15 ns of
slew at slow. The first rule, which resized only the buffer under the pin,
chose ``buf_2`` there and left 262.9 ps at ``u_lane3/clk`` at typical in
make-signoff-4; the bounded rule gave 0.041 ns of spread with at most
0.118 ns at the lane pins at slow on the same layout (runs/clock_power.rst,
section 8).

5.6 Measured
------------

The clock report (``make clock-report``) and the memory hold report
(``make lane-memory-hold``) read the routed databases with sign-off's
parasitics of each corner and the mode constraints, derates included, as
sign-off times them. Release 1.0's figures come from make-signoff-3, on the
layouts of lane-route-13 and top-route-5. Release 1.1's come from its
release runs: the lane of make-signoff-5 and the strip of make-signoff-6
(section 5.7). The lane's tree is compared in the table below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.0 (make-signoff-3)
     - release 1.1 (make-signoff-5)
   * - power on the workload
     - 18.64 mW
     - 12.64 mW
   * - clock network power
     - 8.83 mW
     - 2.94 mW
   * - tree buffers
     - 587 ``buf_16``
     - 264 ``buf_4``, 167 ``buf_8``
   * - delay buffers of the tree builder
     - 43 ``buf_16``
     - 29 ``buf_8``
   * - load cells
     - 189
     - none
   * - memory clock stages
     - 2 ``buf_8``
     - 6 ``buf_8`` repeaters, 7 ``buf_2``, 4 ``buf_4`` pin stages
   * - register arrival at slow, min / mean / max
     - 2.163 / 2.422 / 2.711 ns
     - 2.012 / 2.352 / 2.804 ns
   * - port register arrival at slow, mean
     - -
     - 2.311 ns
   * - view's clock tree path at slow, min / max
     - 1.222 / 2.262 ns
     - 0.937 / 2.321 ns
   * - worst clock pin slew at typical: register, clock gate, memory
     - 77.1 / 206.6 / 49.9 ps
     - 74.5 / 37.0 / 34.6 ps
   * - band advance at slow, A / B
     - 1.022 / 0.593 ns
     - 1.051 / 0.963 ns
   * - band advance at fast, A / B
     - 0.408 / 0.211 ns
     - 0.428 / 0.421 ns
   * - hold cells in bands A / B (at memory inputs)
     - 274 (149) / 253 (199)
     - 184 (57) / 132 (56)
   * - worst memory input hold, slow / fast
     - 0.291 / 0.067 ns
     - 0.200 / 0.075 ns
   * - setup / hold at sign-off
     - +0.216 / +0.067 ns
     - +0.389 / +0.071 ns
   * - routed utilization
     - 52.3%
     - 51.8%

The strip's tree is compared in the table below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.0 (make-signoff-3)
     - release 1.1 (make-signoff-6)
   * - own cells, power on the workload
     - 20.12 mW
     - 14.16 mW
   * - own clock network
     - 10.69 mW
     - 4.70 mW
   * - tree buffers
     - 392 ``buf_16``
     - 168 ``buf_4``, 110 ``buf_8``
   * - load cells
     - 107
     - none
   * - trunk and register taps
     - 43 ``buf_8``
     - 38 ``buf_8``, 2 ``buf_4``, 3 ``buf_2`` (after the lane pin balance)
   * - tap delay chains
     - 99 ``buf_2`` (16 to 28 a tap)
     - 100 ``buf_2`` (16 to 28 a tap)
   * - worst clock pin slew at typical: register, port register, lane pin
     - 76.4 / - / 87.9 ps
     - 133.8 / 108.9 / 80.2 ps
   * - lane pins at slow, spread
     - 0.134 ns
     - 0.047 ns
   * - ``clk`` port registers at slow, mean / skew
     - 5.57 / 0.224 ns
     - 5.95 / 0.304 ns
   * - setup / hold at sign-off
     - +0.409 / +0.029 ns
     - +0.434 / +0.100 ns

The strip's worst register slew, 133.8 ps at typical, is at the clock input
of a scan lockup latch. The lane's port registers arrive 0.040 ns before
the mean of all its registers at slow on the mean, but range from 2.069 to
2.782 ns; section 6.2 gives how far they may move.

5.7 Release run
---------------

make-signoff-4 built both levels from the flow of this section with 8
threads. Its strip first stopped in global routing twice: 30 tap delay
stages at one point overflowed their cell, and then the incremental router
stopped with GRT-0116 where its own final report, allowed to finish, showed
no overflow. The stages now stand in a block of eight columns, and the
strip's incremental reroutes finish and read their congestion report. Its
lane then missed setup by 0.048 ns at the slow corner, on a path through 14
rebuffer cells in a row that repair at placement had left (1.6 ns). Such
chains are now removed before the clock tree. Rebuilt with that change,
both levels ended in SIGNOFF PASS, but the lane's setup margin was
+0.092 ns and the clock report failed at 262.9 ps on ``u_lane3/clk``,
where the first lane pin balance had chosen ``buf_2``.

The lane's worst path then ran through two ``o21ai_1`` gates on long wires
(0.63 and 0.51 ns at slow), which the kit has no larger size for and which
repair_timing did not buffer. The ECO's sizing pass had counted the path as
repaired, with gains from pin swaps that the swapped nets' old extraction
gave and the new routing did not. The ECO's repair pass now buffers every
logic driver on a path under its setup margin whose output slew exceeds
0.35 ns at slow, and neither pass swaps pins (flow/eco.tcl). The lane pin
balance took the bounded form of section 5.5 (runs/clock_power.rst,
section 8).

make-signoff-5 rebuilt both levels from a clean checkout with both changes:
SIGNOFF PASS at both levels, lane setup +0.389 ns, lane pins 0.010 ns apart
at slow with at most 80.6 ps at typical. Its flat timing read -0.072 ns at
``u_lane3``'s scan outputs, where the strip's sign-off read +0.308 ns. The
flat session counts the strip's scan output budget from a lane register
0.20 ns earlier than the strip register that the strip's sign-off counts
from, and the lane view read 0.18 ns less than the flat session on that
path. The strip's flow constraints now keep the scan outputs 0.4 ns inside
the mode budget, and the flat check, which had printed the miss without
failing, now fails on any negative port slack. make-signoff-6 rebuilt the
strip on that tree: SIGNOFF PASS, setup +0.434 ns, hold +0.100 ns, and every
project check passed, flat timing at +0.330 ns of setup and +0.118 ns of
hold (runs/make_signoff_5.rst).

6. Timing budgets
=================

6.1 Lane budget, first set
--------------------------

Every lane input goes straight into an input flip-flop and every output comes
straight from an output flip-flop, so one budget serves all four instances.
The route from the shared column to the far lanes (``u_lane0``,
``u_lane3``) is up to about 2 mm, and the top is given most of the period for
it. The lane keeps 8.47 - 6.5 = 1.97 ns for a port buffer, a short wire and
the flip-flop's setup or clock-to-output, 0.25 ns of uncertainty included.
The synchronized reset fans out to about 1,600 flip-flops inside the lane, so
it keeps 4.47 ns for its tree and the recovery time. The minimum delays come
from the near lanes (``u_lane1``, ``u_lane2``), whose routes are short: a
fast-corner clock-to-output and a few hundred micrometres of wire give at
least 0.2 ns. Delays count from the mean clock arrival at the lane's
registers. The budget is listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - ports
     - min (ns)
     - max (ns)
     - mode
   * - ``in_*``, ``cfg_sample_k``, inputs
     - 0.2
     - 6.5
     - functional
   * - ``rst_n``, input
     - 0.2
     - 4.0
     - functional
   * - ``out_*``, outputs
     - 0.2
     - 6.5
     - functional
   * - ``scan_*``
     - 0
     - 50% of the period
     - functional
   * - every port
     - 0
     - 20.0
     - scan shift

Drivers are sg13g2_buf_4 and loads 20 fF, as at the top.

6.2 Lane budget, second set
---------------------------

The first flat run (flat-1, runs/flat_1.rst) found one miss: the scan
outputs of ``u_lane3`` in the functional mode, -0.253 ns at slow. The far
lanes' scan outputs cross the strip to the west scan pins through eleven
repeaters, 1.93 ns at slow, which half the period at the lane does not leave
room for. The second set (v2) differs from the first in one row: ``scan_out``
gets a maximum of 6.0 ns in the functional mode, so the lane keeps 2.47 ns
for the last chain flip-flop's clock-to-output and its route to the pin.
In the scan shift mode the data ports and ``rst_n`` keep the functional
minimum of 0.2 ns in place of 0: hold does not depend on the period, and in
shift they are driven and loaded by the same registers over the same routes.
With 0, lane-route-9 missed hold in shift by 0.045 ns from ``in_first``,
while flat-1 gave those ports at least 0.079 ns of hold slack in shift.
Every other row is as in the first set; the maxima in shift stay at 20 ns.
Both sets are kept as files (constraints/budgets), and the v2 file is
checked against the lane's sign-off configuration (``make check-budgets``).

The worst port slack of each instance under each set, over both modes at
the slow and fast corners, is listed in the table below as setup / hold
(ns). The first set was measured by flat-1 on lane-route-8 and top-route-2,
the second by flat-3 on lane-route-13 and top-route-5, at the fixed
outline.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - instance
     - v1 (flat-1)
     - v2 (flat-3)
   * - ``u_lane0``
     - 0.567 / 0.079
     - 0.520 / 0.110
   * - ``u_lane1``
     - 0.964 / 0.346
     - 1.411 / 0.072
   * - ``u_lane2``
     - 0.359 / 0.159
     - 0.473 / 0.096
   * - ``u_lane3``
     - -0.253 / 0.297
     - 0.083 / 0.124

Budget set v2 counts every port delay from the mean clock arrival over all
of the lane's registers, while the strip's tap chains count from the lane's
latest register (the view's ``max_clock_tree_path``). A port register that
is clocked later than the mean by a time d takes d from the lane's share of
an output path and gives it to the strip's share of an input path, and the
reverse for hold. v2 therefore stays valid while each port group's
registers stand no further from the mean than that group's flat slack
allows. On lane-route-16 the scan outputs of ``u_lane3`` missed by
0.028 ns with their registers up to 0.43 ns after the mean, and the data
outputs kept +0.058 ns of hold at fast. Each lane build that went into the
strip was measured by the clock report on sign-off's extraction (derates
included) and by flat timing at all three corners, as listed in the table
below (times in ns, slow / fast).

.. list-table::
   :header-rows: 1
   :widths: 14 16 14 16 20 20

   * - lane build
     - view min to max clock tree path
     - mean over all registers
     - port registers, mean to latest
     - flat worst port slack, setup / hold
     - flat run
   * - lane-route-13 (1.0)
     - 1.222 to 2.262 / 0.633 to 1.269
     - 2.422 / 1.074
     - 2.341 to 2.664 / 1.013 to 1.242
     - +0.083 / +0.072
     - flat-3 (slow, fast); flat-6 at typical: +1.611 / +0.166
   * - lane-route-14
     - 0.703 to 2.024 / 0.316 to 1.067
     - 2.018 / 0.824
     - 1.983 to 2.336 / 0.795 to 0.954
     - -0.106 / +0.058
     - flat-4
   * - lane-route-16
     - 0.927 to 2.365 / 0.404 to 1.102
     - 2.395 / 0.965
     - 2.322 to 2.829 / 0.932 to 1.142
     - -0.028 / +0.058
     - flat-5
   * - make-signoff-5 (1.1)
     - 0.937 to 2.321 / 0.408 to 1.107
     - 2.352 / 0.947
     - 2.311 to 2.782 / 0.928 to 1.133
     - -0.072 / +0.112 on the strip of make-signoff-5; +0.330 / +0.118 on the strip of make-signoff-6
     - make-signoff-5, make-signoff-6 (three corners each)

The later the port registers stand after the mean, the less the scan
outputs of ``u_lane3`` keep. After lane-route-16 the lane's flow holds the
scan outputs 0.4 ns inside v2, and v2 itself is unchanged. The first strip
built on such a lane (make-signoff-5) still missed by 0.072 ns on the same
outputs, because the flat session counts the strip's scan output budget
from a lane register 0.20 ns before the strip register that the strip's own
sign-off counts from (section 5.7). The strip's flow now also holds its scan
outputs 0.4 ns inside the mode budget, and make-signoff-6 passed with
+0.330 ns there. On the release lane the port registers stand from 0.283 ns
before to 0.430 ns after the mean at slow, as on lane-route-16. The 0.4 ns
that the lane's flow keeps and the scan outputs' flat slack in
make-signoff-6 (+0.330 ns) together cover that offset.

6.3 Constraint modes
--------------------

The implementation flow uses one constraint file a level, in which
``scan_en`` is left free so that shift paths are timed at the functional
period and receive hold repair. In the lane's file ``scan_en`` is timed
within one functional period with 1.0 ns outside and no exception, which
is stricter than its budget in ``shift`` and leaves room for its tree, whose
clock gates see the clock early. At the strip the route from the west pin
to the far lanes and the lanes' trees do not fit one period (top-route-4
missed by 1.118 ns at ``u_lane3/scan_en``), so the strip's file gives
``scan_en`` a multicycle path of three periods with 5.41 ns outside:

    3 x 8.47 ns - 5.41 ns = 20.0 ns

which is exactly what ``shift`` leaves inside. The multicycle holds because
``scan_en`` is 0 in functional operation (the ``func`` mode holds it so, and
the chip must) and switches only between shift and capture on the 40 ns
test clock, and ``shift`` times every one of its paths at that period with
no exception. Into the ``reg_clk`` domain its setup is left to ``shift``.

The sign-off mode ``func`` holds ``scan_en`` at 0 by case analysis. In
``shift`` both clocks run at 40 ns, every port has 20 ns, and ``scan_en`` is
not held: it is timed as a port within its 20 ns, for setup and hold, to
every scan enable, clock gate test enable, memory enable and reset gate. The
shift and capture edges of a scan test are therefore both timed, and
``make scan-en-report`` lists those paths by endpoint kind from sign-off's
layout and parasitics.

At the top, ``clk`` and ``reg_clk`` meet only in the configuration
handshake. Each crossing is bounded to one ``clk`` period by
``set_max_delay -ignore_clock_latency`` with its hold check removed, and the
raw resets are bounded the same way from their pins.

In ``shift`` one exception stays between the clocks. The hold checks from
the register file's transfer registers to the functional inputs of the
``clk`` copy, the request synchronizer and the counters are removed, because
the test procedure pulses ``clk`` and ``reg_clk`` in separate capture cycles
(integration notes, section 6.2). No capture edge of ``clk`` then follows a
launch from those registers in the same cycle. The ``reg_clk`` edge reaches
the register file about 5 ns before the ``clk`` edge reaches the strip's
registers, so a capture that pulsed both clocks together would need that
much hold on these paths. In shift the same flip-flops take their scan
inputs, which stay timed, as does the lockup latch between the two clocks'
segments.

7. Scan
=======

Every flip-flop is swapped for its scan twin after the floorplan and before
the grid is built, except the stages of the synchronizer wrappers. Those are
the modules whose name contains ``sync`` and that hold no other module, kept
as hierarchy by synthesis for this purpose. Until the chains are stitched,
each scan input holds its own flip-flop's output, which leaves function and
timing unchanged. Each lane gets eight balanced chains, stitched by location
after global placement, and the top's chain j runs through chain j of
``u_lane0`` and ``u_lane1``, the top's segment j, then chain j of
``u_lane2`` and ``u_lane3``.

8. Metal-only change of release 1.2
===================================

Release 1.2 changes the sample rule (specification, section 3.3) on the
routed lane of release 1.1, in the metal layers alone. The change is a
scripted stage on the lane's final database after its ECO stage
(flow/rfi_lane/eco1_floor.py, ``make lane-eco1``). It rewires spare gates
of section 5.4 and adds, removes, resizes or moves no cell. The strip is
not changed in any layer of its own: its stage copies the release 1.1
database and merges the GDS again with the changed lane.

8.1 Form of the floor
---------------------

The floor max(MAD, 1) can be built in two forms that are equal register for
register. The ``mad0`` form forces bit 0 of the MAD to 1 at the multiplier
when ``mad[11:1]`` is 0. The ``kmux`` form selects ``k_sample`` into the
product register when the MAD is 0, because k x 0 leaves the product 0.
Synthesis keeps only ``product_q[19:4]``, since the comparison at the 4.4
scale never reads the four low bits, so four multiplexers on
``product_q[7:4]`` suffice.

Both forms were timed at the slow corner with 5% derates. The table below
gives the slack of the paths that each form changes, first on release 1.1's
sign-off parasitics before the change (sign-off run of make-signoff-5,
unchanged in make-signoff-7), then on each form's own sign-off run. The
``kmux`` form leaves the larger margin and is the one released
(``make eco1-paths``, runs/eco1.rst).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - paths, slack at slow (ns)
     - release 1.1
     - ``mad0``
     - ``kmux``
   * - ``mad[0]`` to ``product_q``
     - +3.043
     - +2.956
     - +3.017
   * - ``mad[11:1]`` to ``product_q``
     - +2.807
     - +1.586
     - +2.745
   * - any path into ``product_q[7:4]``
     - +4.138
     - +3.229
     - +3.367
   * - from ``sample_k[7:4]``
     - +2.517
     - +2.504
     - +2.149
   * - through the zero test
     -
     - +1.586
     - +5.408
   * - any path into ``product_q``
     - +2.517
     - +1.586
     - +2.149

In the ``mad0`` form the zero test of ``mad[11:1]`` precedes the whole
multiplier. In the ``kmux`` form it only reaches the select of the four
multiplexers, and the worst changed path is the rerouted ``sample_k[7:4]``
into the multiplier. Hold on the changed paths is at least +0.250 ns at
fast in the released form.

8.2 Spare gates
---------------

The zero test is an OR of the twelve MAD bits in four levels (``nor2``,
``nand2``, two ``a21oi`` and the inverters of the upper bits), and its output
drives the select of the four ``mux2``. ``mad[0]`` and ``mad[1]`` already
drove eight loads, the fanout limit of the constraints, so each hands its
scan load to a spare ``buf_4`` that also feeds the zero test. The stage
takes the gates from the three sets nearest the product registers (for the
multiplexers) and nearest both register groups (for the rest). It passes
over every spare gate that has Metal2 of another net over one of its pin
shapes: the router takes its access points from the cell alone, and in the
first trial it shorted two multiplexer outputs and one ``a21oi`` output to
such wires. 22 of the gates in those sets were passed over. The sets used
are listed in the table below (run make-eco1-3).

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - set
     - place (um)
     - gates used
   * - 28
     - (1,056.4, 356.3)
     - two ``buf_4`` (MAD taps), two ``nor2_2``, two ``nand2_2``, two
       ``inv_4``, two ``a21oi_1``, two ``mux2_1`` (``product_q[5:4]``)
   * - 22
     - (1,056.6, 254.7)
     - one ``nor2_2``, two ``nand2_2``, one ``inv_4``
   * - 27
     - (955.4, 355.3)
     - one ``nor2_2``, one ``inv_4``, one ``a21oi_1`` (the zero test's
       output)
   * - 21
     - (955.6, 254.4)
     - two ``mux2_1`` (``product_q[7:6]``)

Sets 28 and 22, and sets 28 and 27, stand 101 um apart, and sets 22 and 27
stand 142.7 um apart. 21 gates are used and 42 tie connections are released.
One tie cell lost all its loads. A cell that drives nothing is dropped by a
netlist reader and counts as removed, so that tie takes over one input of
an unused spare gate of its set (``spare_28_6``, pin B) from another tie.

8.3 Routing of the changed nets
-------------------------------

The router reroutes and shifts neighbouring wires and clock trunks even
when they are marked FIXED, so the stage routes the changed nets alone.
Every other routed net is held for the session as special wiring, with the
router's patches, which are read from a DEF of the database because the
wire path iterator leaves them out. The held nets give up their
terminals and their wires are set aside, because the router stops on a pin
of a special net (DRT-0300) and destroys a special net's wire. After
global and detailed routing the held nets get their own wires, guides and
terminals back, and the stage checks that no held wire changed, runs the
router's checker over the changed area with every net ordinary again,
and checks antennas. Any marker on a changed net stops the stage
(``make lane-eco1-bad`` hides the held nets from the router and must stop
there, on 454 markers).

51 nets are rerouted: the twelve MAD bits, ``sample_k[7:4]``, the four
former inputs of ``product_q[7:4]``, the four new ones, 15 outputs of the
zero test, the two MAD taps and ten tie nets. The sign-off configuration
bounds ``nets_rerouted`` at 51. The stage runs in about 55 s on 8 threads.

8.4 Before and after
--------------------

The figures of the lane and the strip before and after the change are
listed in the table below. Release 1.1 is make-signoff-7, release 1.2 the
sign-off runs signoff-eco1-3 (lane) and signoff-eco1-4 (strip), with the
clock report, the memory hold report and flat timing on the same runs.
Power is that of each release's own workload.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - figure
     - release 1.1
     - release 1.2
   * - lane setup / hold, every mode and corner (ns)
     - +0.389 / +0.071
     - +0.389 / +0.071
   * - lane power (mW)
     - 12.638
     - 12.647
   * - memory input hold, slow / fast (ns)
     - 0.200 / 0.075
     - 0.200 / 0.075
   * - band clock advance A less B at slow (ns)
     - +0.088
     - +0.088
   * - lane clock pin slew at typical, worst register (ps)
     - 74.5
     - 74.5
   * - lane pins at slow, spread (ns)
     - 0.047
     - 0.047
   * - strip setup / hold (ns)
     - +0.434 / +0.100
     - +0.434 / +0.100
   * - strip power (mW)
     - 64.712
     - 64.747
   * - flat timing, worst port, setup / hold (ns)
     - +0.523 / +0.103
     - +0.523 / +0.103
   * - cells added, removed, resized, moved
     -
     - 0, 0, 0, 0 at each level
   * - nets rerouted, lane / strip
     -
     - 51 / 0

Flat timing now judges the strip's own ports as well, counted from the
reference registers of the strip's sign-off. Release 1.1's figure in the
table is that of the same script on make-signoff-7.

9. Derivative at a window length of 12 (release 1.3)
====================================================

The derivative ``rfi_lane_w12`` keeps 12 entries a window, so it holds
three memories, and it is built by the product's scripts with its own
settings (flow/rfi_lane_w12/config.mk and flow/rfi_flagger_w12/config.mk).
Its strip ``rfi_flagger_w12`` holds four of them. The scripts take the
memory count, the column's orientations and the outline from those
settings, and find the memories and their pin bands by query
(flow/memory_bands.tcl). This section gives what differs from the product
and the placed figures. Its routing follows once the outline is in the
locked limits.

9.1 Trial synthesis
-------------------

The release's synthesis was run with the hierarchy kept on the product at
release 1.2 and on the derivative (``make synth-units``). The cells of each
lane unit, buffers aside, are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - unit
     - rfi_lane cells
     - rfi_lane_w12 cells
     - flip-flops
     - area ratio
   * - ``rfi_window``
     - 3,486
     - 2,868
     - 256 to 192
     - 0.791
   * - ``rfi_statistics``
     - 2,118
     - 1,489
     - 228 to 168
     - 0.718
   * - ``rfi_window_store``
     - 372
     - 308
     - 299 to 235
     - 0.795
   * - ``sram_512x64`` (per memory)
     - 148
     - 148
     - 141
     - 1.000
   * - ``rfi_threshold``
     - 876
     - 876
     - 64
     - 1.000
   * - lane top and clock gates
     - 269
     - 266
     - 177
     - 0.990
   * - total
     - 7,717
     - 6,254
     - 1,588 to 1,259
     - 0.759

The window register and the prefetch register lose 4 entries of 16 bits
each, so the window and the window store shrink by 64 flip-flops apiece.
The window's logic shrinks by less than a quarter, because its prefix
network over the entries keeps four levels for 12 entries as for 16, and the
four sample copies stay. The statistics unit sorts 12 deviations in place of
16 and shrinks most. The wrapper of each memory, with its read capture
registers, is unchanged, and there are three of them. The threshold unit and
the lane's own registers do not depend on the window length. The lane
clock gates fall from 16 to 13, three a memory.

At the strip every unit is unchanged except the register file, which holds
``ID``. Its low byte changes from 0x10 to 0x0C, and ABC maps the read
multiplexer with 40 more cells (682 to 722, 8,671 to 8,867 um2). The strip's
own logic is 10,786 cells against 10,746.

9.2 Outline
-----------

The memories are the tightest resource. Three macros of 784.48 x 191.34 um
cover 450,307 um2, and the lane core follows from 52% utilization over
cells and memories, as for the product (section 2.1). The routed cell area
is estimated from the derivative's placed area and the product's growth
from placement to routing, which includes the tree, the hold and repair
cells and the spare gates.

.. list-table::
   :header-rows: 1
   :widths: 55 25 20

   * - term
     - value
     - run
   * - product, placed cell area
     - 173,727 um2
     - make-signoff-7
   * - product, routed cell area after the ECO
     - 209,973 um2
     - make-signoff-7
   * - growth from placement to routing
     - 1.2087
     -
   * - derivative, placed cell area on a trial outline
     - 136,011 um2
     - lane-w12-trial
   * - derivative, routed cell area (estimate)
     - 164,390 um2
     -
   * - cells and memories
     - 614,697 um2
     -
   * - core at 52%
     - 1,182,110 um2
     -

The strip's width is four lane dies, two 40 um channels, the 300 um shared
column and two 10 um edges, and its height is the lane die with the 100 um
south band and a 10 um north edge. With the lane inset of 4.8 um at the
sides and 3.78 um at the top and bottom, a strip of 5:1 needs a lane core
of width

    w = (5 h + 149.4 um) / 4

for a core height h. With w h = 1,182,110 um2 this gives h = 957.6 um.
Rounded to 253 rows and the width that keeps 5:1 to whole sites, the
outline is the one in the table below, fixed at the derivative's RTL
freeze.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - rfi_lane_w12
     - rfi_lane
   * - lane core (um)
     - 1,232.64 x 956.34
     - 1,416.96 x 1,103.76
   * - lane die (um)
     - 1,242.24 x 963.90
     - 1,426.56 x 1,111.32
   * - rows and sites
     - 253 rows of 2,568 sites
     - 292 rows of 2,952 sites
   * - strip die (um)
     - 5,368.96 x 1,073.90 (4.9995:1)
     - 6,106.24 x 1,221.32 (5.00:1)
   * - estimated routed utilization
     - 52.2%
     - 51.8% measured

The core of 1,178,823 um2 puts the estimated routed cells at 52.1% on the
trial placement and at 52.2% on the placement of lane-w12-place-1 (136,144
um2 placed). These are estimates until the derivative is routed, and the
floorplan check holds the routed lane to 52% within one point as for the
product.

9.3 Memory column and pin bands
-------------------------------

Memories 0 and 1 face each other across pin band A, as in the product.
Memory 2 stands back to back with memory 1, 2 um apart for the Metal2
spacing rule of section 2.2, and faces band B alone, which reaches the
core's south edge. The column's orientations are set from north to south
(``RFI_MEMORY_ORIENTS``), and the two bands share the rest of the height:

    band = (956.34 um - 3 x 191.34 um - 2 um) / 2 = 190.2 um

.. list-table::
   :header-rows: 1
   :widths: 15 15 20 50

   * - memory
     - orientation
     - lower edge (um)
     - pins
   * - 0
     - R0
     - 768.78
     - down, into band A
   * - 1
     - MX
     - 387.28
     - up, into band A
   * - 2
     - R0
     - 193.94
     - down, into band B, back to back with memory 1

The logic column east of the memories is 428 um wide. The lane pins stand
on the south edge within it, in the product's order, so they lie beside
band B and below the window logic.

9.4 Memory clocks and hold
--------------------------

The memory and its setup and hold needs are the product's, so each
memory's ``A_CLK`` is again planned 0.9 ns ahead of its band registers
(section 5.3). Band A holds two memories and about 275 band registers, band
B one memory and about 137. The chain of section 5.3 serves both. A band of
one memory has one pin stage, which its middle stages drive alone, so a
middle stage is slightly faster there and the pin stage's size again gives
the finest step. Band B lies about 0.8 mm from the ``clk`` pin and band A
about 1.3 mm, both shorter than the product's 0.96 and 1.5 mm, so the
planned advance can be reached in both. The ECO's balance stage then holds
the bands' advances within 0.05 ns of each other on the routed lane, inside
the 0.1 ns that the plan allows, and the hold repair keeps every memory
input at least 0.05 ns at the slow and the fast corner. The scripts find
the bands as the gaps that the memories' pin edges face, so the
derivative's band of one memory needs no script of its own.

9.5 Spare gates
---------------

Spare gate sets stand on the product's 100 um grid outside the memories
(section 5.4). The grid over the derivative's smaller core holds 72 sets
(1,512 cells with their ties) against the product's 82, in the clock tree
stage of lane-w12-cts-0.

9.6 Placement
-------------

The derivative was placed at both levels with scan flip-flops, clock gates,
5% OCV and the uncertainties in. The figures of the slow corner on the
placement parasitics are listed in the table below with the product's.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - rfi_lane_w12
     - rfi_lane
     - runs
   * - placed cells
     - 8,154
     - 10,579
     - lane-w12-place-1, make-signoff-7
   * - placed cell area (um2)
     - 136,144
     - 173,727
     -
   * - utilization placed
     - 49.7%
     - 49.5%
     -
   * - setup WNS (ns)
     - -0.015
     - -0.155
     -
   * - scan chains
     - 8 of 156 to 157
     - 8 of 197 to 198
     -
   * - band registers moved into their band
     - 55 of 412
     - 126 of 549
     -
   * - global route at placement, overflow
     - 0
     - 0
     - place-congestion-1
   * - global route at placement, usage
     - 13.83%
     - 13.83%
     -

The worst path is the window loop's, from ``window_first[0]`` to the
window register, as in the product. It is 0.14 ns better, since the window
holds 12 entries and the logic column is shorter. Global routing of the
placed lanes (flow/place_congestion.tcl, clocks routed as signals) found no
overflow in either, with Metal2 at 26.7% and Metal3 at 23.6% of their
capacity in the derivative (26.2% and 22.1% in the product). The band
registers stand in their bands at their pins. The first plan was therefore
kept.

The strip, placed on the placed lane's views (top-w12-place-1), holds
11,340 cells and 179,119 um2, with a setup WNS of +0.114 ns on the
configuration counters' path. `signoff run --early` passes on the placed
lane and on the strip. The pictures show the placed lane and strip.

.. image:: lane_w12_layout.png
   :width: 60%

.. image:: top_w12_layout.png
   :width: 100%

9.7 Clock tree trial
--------------------

The clock tree stage was run once on the placed derivative
(lane-w12-cts-0), ahead of routing, to try the memory clock scripts on a
band of one memory. Both bands reached the planned advance of 0.900 ns on
the placement estimate: band A with 3 repeaters, 2 middle stages and
``buf_2`` pin stages, band B with 2 repeaters, 6 middle stages and a
``buf_1`` pin stage, 0.04 ns later than its target. After the tree and
repair the lane holds 166,373 um2 of cells, 52.3% of the core (the
product's lane held 51.6% at this stage and 51.8% routed), with a setup
WNS of +0.304 ns and a hold WNS of +0.041 ns at slow. The memory inputs
hold 0.041 ns at slow and 0.058 ns at fast on the estimate, with 57 hold
cells in band A and 125 in band B. The slow figure is under the 0.05 ns
planned, and routing and the ECO's repair are yet to come, so it is left
to the routed figures.
