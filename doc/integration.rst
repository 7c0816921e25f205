.. ---------------------------------------------------------------------------
.. integration.rst    Strip datasheet for the chip integration
.. ---------------------------------------------------------------------------

==================================
Dragonera-RFI strip integration
==================================

1. Design
=========

The strip ``rfi_flagger`` is the flagger of one beam. It is delivered as a
hard block in IHP SG13G2 and holds four placements of the hardened
partition ``rfi_lane`` (``u_lane0`` to ``u_lane3``, west to east), each with
four memories RM_IHPSG13_1P_512x64_c2_bm_bist of the kit. It takes four
channels of 12-bit power per cycle of ``clk`` (8.47 ns) on its ``bf_``
port, sends them with flags on its ``pk_`` port 11 cycles later, and holds
its configuration and counters behind a register port on ``reg_clk``
(40 ns). The ports and registers are given in the interface
specification, and the floorplan and grid are derived in the physical
implementation plan.

2. Outline and pins
===================

2.1 Outline
-----------

The outline is fixed at RTL freeze for a utilization of 52% in the lane.
The sizes are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - size
   * - strip die
     - 6,106.24 x 1,221.32 um (5:1)
   * - lane die
     - 1,426.56 x 1,111.32 um
   * - lane core
     - 1,416.96 x 1,103.76 um
   * - channels between ``u_lane0`` and ``u_lane1`` and between ``u_lane2``
       and ``u_lane3``
     - 40 um each
   * - shared column between ``u_lane1`` and ``u_lane2``
     - 300 um
   * - south band, below the lanes
     - 100 um
   * - west, east and north edges
     - 10 um

The lanes stand flush with the north edge of the strip core. ``u_lane0``
and ``u_lane1`` are placed in R0, and ``u_lane2`` and ``u_lane3`` are
mirrored about the vertical axis (MY), so that every lane faces the shared
column with its logic and pin row. The strip abstract is generated from the
routed strip and gives every pin shape and a blockage over every layer that
the strip occupies.

2.2 Strip pins
--------------

The pins are grouped by interface on three edges, as listed in the table
below. The north edge stays free of signal pins outside the shared column,
and the east edge holds none.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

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
     - ``clk``, ``reg_clk``, ``rst_n``, ``reg_rst_n``, ``reg_req``,
       ``reg_write``, ``reg_addr[7:0]``, ``reg_wdata[31:0]``, ``reg_ack``,
       ``reg_rdata[31:0]``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``

Every output is driven by a flip-flop. The port budgets of the strip
sign-off in the functional mode are listed in the table below, as delays
outside the strip from the mean clock arrival at its registers. In
scan shift every port has 20 ns. Drivers are taken as ``sg13g2_buf_4`` and
loads as 20 fF.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ports
     - clock
     - min (ns)
     - max (ns)
   * - ``bf_*``, inputs
     - ``clk``
     - 0.0
     - 3.8
   * - ``pk_*``, outputs
     - ``clk``
     - 0.0
     - 3.4
   * - register port, inputs and outputs
     - ``reg_clk``
     - 0.0
     - 20.0
   * - ``scan_*``, inputs and outputs
     - ``clk``
     - 0.0
     - 4.235

``rst_n`` and ``reg_rst_n`` are asynchronous and have no budget. Their
routes inside the strip are bounded to one period of ``clk`` (8.47 ns).

3. Supply
=========

The strip is supplied at the west and east ends of its TopMetal2 straps
(10 um wide at a pitch of 60 um, across the whole strip), with one feed
point a strap end, 2 um inside the die edge. The sign-off configuration
of the strip lists every point, and the static drop is computed with ideal
supplies at those points. Each lane is fed at its TopMetal1 straps
(2.20 um at a pitch of 75.6 um), which the TopMetal2 straps of the strip
reach through vias.

The static drop limit of 3% of 1.2 V is shared between the levels as
listed in the table below, with the figures of the runs on the fixed
outline.

.. list-table::
   :header-rows: 1
   :widths: 16 30 18 18 18

   * - level
     - fed at
     - share of the drop
     - drop
     - power, sustained workload
   * - ``rfi_lane``
     - its TopMetal1 straps
     - 1.5% (18 mV)
     - 0.15% (1.8 mV, lane-route-13)
     - 18.6 mW (lane-route-13)
   * - ``rfi_flagger``
     - both ends of its TopMetal2 straps
     - 1.5% (18 mV)
     - 0.62% (top-route-5)
     - 94.7 mW (top-route-5)

Power is computed at the typical corner (1.20 V, 25 C) on the sustained
workload of the testbench, and each lane counts with the power of its own
run.

4. Clocks
=========

``clk`` and ``reg_clk`` enter on the west edge within the south band. The
``clk`` trunk is an H tree along the south band, from the pin to the
shared column and on to a buffer under the ``clk`` pin of every lane, and
the registers of the strip are balanced to the latest register of the lanes
(physical implementation plan, section 5). ``reg_clk`` serves only the
register file and its synchronizers. The two clocks are asynchronous and
meet only in the configuration handshake.

The insertion delay and skew at the pins are listed in the table below, at
the slow corner, from the clock report on sign-off's parasitics of the
release 1.1 strip (make-signoff-6), derates included (``make
clock-report-top``). Arrivals count from the ``clk`` pin. The ECO of the
strip balances the lane pins on the routed database by resizing the trunk
buffers of each lane, with no lane pin above 150 ps of slew at typical.

.. list-table::
   :header-rows: 1
   :widths: 20 40 20 20

   * - clock
     - sinks
     - latency (ns)
     - skew (ns)
   * - ``clk``
     - ``clk`` pins of ``u_lane0`` to ``u_lane3``
     - 3.556 to 3.603
     - 0.047 between the pins
   * - ``clk``
     - port registers of the strip
     - 5.951 (mean)
     - 0.304
   * - ``reg_clk``
     - port registers of the register file
     - 0.946 (mean)
     - 0.092

At the typical corner the lane pins stand 0.023 ns apart and at the fast
corner 0.016 ns. The worst clock pin slew at typical is 80.2 ps at a lane
pin, 108.9 ps at a port register and 133.8 ps at the clock input of a scan
lockup latch.

Inside each lane, ``clk`` reaches the registers 2.012 to 2.804 ns after
the lane's ``clk`` pin at slow (make-signoff-5), 2.352 ns on the mean, and
the lane's port registers 2.311 ns on the mean (2.069 to 2.782 ns). The
lane's timing views give 0.937 and 2.321 ns as the minimum and maximum
clock tree path. The strip's registers are balanced to the latest of them,
and the lane's port budgets count from the mean (physical implementation
plan, section 6.2).

5. Resets
=========

5.1 Sequence
------------

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain. Both clocks must run while a reset is
released. Either reset must be held low for at least 160 ns (four periods
of ``reg_clk``), alone or together with the other. The synchronized
``rst_n`` drives all four lanes, so they leave reset on the same edge of
``clk``. The resets are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - reset
     - minimum
     - after the release
   * - ``rst_n``
     - 160 ns
     - the register file pushes its master copy of the configuration to
       the ``clk`` domain, and beats are discarded until that transfer is
       done and the first beat with ``bf_sof`` arrives while ``enable`` is 1.
       The first two frames after it pass unflagged (warm-up)
   * - ``reg_rst_n``
     - 160 ns
     - the configuration returns to its reset values, which are then pushed
       to the ``clk`` domain. The stream runs on with the old copy until that
       push
   * - both
     - 160 ns
     - both of the above

5.2 Ports in reset
------------------

No port accepts a transfer while the logic behind it is in reset. The
behavior of each port group is listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ports
     - while the logic behind them is in reset
   * - ``bf_valid``, ``bf_sof``, ``bf_data``
     - ignored while the ``clk`` domain is in reset. Beats already in the
       pipeline are lost
   * - ``pk_valid``, ``pk_sof``, ``pk_data``, ``pk_flag``
     - ``pk_valid`` is 0 from the assertion of ``rst_n``, and the other
       outputs are 0 while it is 0
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - no access is taken while ``reg_rst_n`` is low. While only ``rst_n`` is
       low, accesses are served. Once ``STATUS.main_reset`` reads 1, one or
       two ``reg_clk`` edges after ``rst_n`` falls, counters and
       ``STATUS.synced`` and ``STATUS.warm`` read 0, and a write updates the
       master copy, which is pushed after the release
   * - ``reg_ack``, ``reg_rdata``
     - ``reg_ack`` is 0 while ``reg_rst_n`` is low, and ``reg_rdata`` is 0
       whenever ``reg_ack`` is 0
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - no reset behavior. ``scan_en`` must be 0 in functional operation,
       because it holds both synchronized resets released while it is 1

The outcome of a reset that meets a transfer is given in the interface
specification, section 3.4.

6. Scan
=======

6.1 Chains
----------

The strip has eight chains. Chain j runs from ``scan_in[j]`` through chain j
of ``u_lane0`` and of ``u_lane1``, segment j of the strip itself, and chain j
of ``u_lane2`` and of ``u_lane3``, to ``scan_out[j]``. The strip segments
therefore feed ``u_lane2/scan_in``, which no strip pin reaches. The
lengths are listed in the table below, in flip-flops.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - part of the chain
     - length
     - lockup latches
   * - lane chain, each of eight in every lane
     - 197 to 198
     - none
   * - strip segment
     - 184 to 188
     - two in segment 1
   * - whole chain, pin to pin
     - 975 to 976
     - two in chain 1

The ``reg_clk`` flip-flops form one part of segment 1, with a lockup latch
(``sg13g2_dllrq_1``) on each side, so that the first flip-flop after a
change of clock never races the last one before it. The flip-flops of
the five synchronizers (both reset synchronizers, the three stages of the
``main_reset`` status synchronizer and the two handshake synchronizers)
stay out of the chains.

6.2 Test conditions
-------------------

The chip must hold the conditions of the table below during scan test.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - signal
     - during scan test
   * - ``rst_n``, ``reg_rst_n``
     - held high, so that the unscanned reset synchronizers stay inactive
       through shift and capture
   * - ``clk``, ``reg_clk``
     - 40 ns each, timed together, pulsed together in shift. In capture a
       pattern pulses either ``clk`` or ``reg_clk``, never both in the same
       capture cycle, because the strip's shift constraints leave no hold
       margin from the register file's transfer registers to the ``clk``
       configuration and counter registers
   * - ``scan_en``
     - 1 in shift and 0 at the capture edges. It is timed as a port in the
       shift mode, within 20 ns of the 40 ns period, for setup and hold at
       every scan enable, clock gate test enable, memory enable and reset
       gate
   * - ``scan_in``, ``scan_out``
     - timed within 20 ns of the 40 ns period

While ``scan_en`` is 1 the memories are disabled and both synchronized
resets are held released.

7. Views and corners
====================

7.1 Corners
-----------

Every timing view and every parasitics file exists at the three corners of
the table below.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - corner
     - standard cells
     - memories
     - extraction
   * - ``slow``
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - nominal, capacitance x 1.12
   * - ``typ``
     - 1.20 V, 25 C
     - 1.20 V, 25 C
     - nominal
   * - ``fast``
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - nominal, capacitance x 0.88

The kit gives the memory view of the fast corner at -55 C. Each Liberty
view is written in an OpenROAD session that loads its corner alone, from
the routed database and flow parasitics of the level, with the flow
constraints less the input driving cell, which the level above supplies.

7.2 Hand-off
------------

``make handoff`` collects the views of both levels from the signed-off
databases into one folder, as listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file, for ``rfi_lane`` and ``rfi_flagger``
     - content
   * - ``LEVEL.gds``
     - layout of the routed level after its ECO, lanes and memories merged
   * - ``LEVEL.lef``
     - abstract, for the lane the one that the strip sign-off read, for the
       strip one written from the routed strip
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - timing views, one a corner. The strip views time the lanes by the
       lane views
   * - ``LEVEL.v``, ``LEVEL_pg.v``
     - netlist without and with supply pins, fill and tap cells left out
   * - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - parasitics that the sign-off of the level extracted
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, ``LEVEL_flow.sdc``
     - sign-off constraints by mode, and the constraints that the routed
       database was closed on
   * - ``flat/``, ``budgets/``
     - flat timing of the lane ports across both levels, and the lane port
       budget sets v1 and v2

The lane abstract, timing views and GDS are copied from the paths that the
strip sign-off configuration names for the lane, and the manifest step
fails unless each shipped file is byte-identical to the file at that path
and carries the SHA-256 hash that the strip sign-off recorded for it. The
manifest lists every file with its hash, its source and database, the
commit and the run of each level.

7.3 Release 1.2
---------------

Release 1.2 changes the sample rule (specification, section 3.3) by a
metal-only change of the lane, made on the routed lane of release 1.1 with
its spare gates (physical implementation plan, section 8). Ports, pins,
outline, placement, clock trees and every base layer of both levels are
those of release 1.1, and the strip's database is the release 1.1 one,
byte for byte. ``make eco1-handoff`` collects the views of release 1.2
into their own folder with a manifest, in the form of section 7.2. They
differ from release 1.1's as listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - view
     - at release 1.2
   * - ``rfi_lane.gds``, ``rfi_lane.v``, ``rfi_lane_pg.v``, lane SPEF
     - the changed lane: 21 spare gates rewired and 51 nets rerouted
   * - ``rfi_lane_*.lib``, ``rfi_lane.lef``
     - written again from the changed lane; same pins and arcs
   * - ``rfi_flagger.gds``
     - merged again with the changed lane; no strip layer changes
   * - strip netlist, SPEF, SDC and abstract
     - as at release 1.1

``ID`` reads the same at releases 1.1 and 1.2. The register map has no
field for a metal revision, and the strip holds no spare gates to add one,
so software cannot tell the two releases apart (section 9).

7.4 Derivative at a window of 12
--------------------------------

Release 1.3 adds a derivative beside the product, for a chip that needs a
smaller strip and accepts a window of 12 time indices in place of 16. Both
take the same beams at the same throughput and latency, with the same
ports, pin sides, clocks, modes, scan chains, resets and register map, and
differ as listed in the table below (specification, section 7.1).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - product
     - derivative
   * - strip, module and macro
     - ``rfi_flagger``
     - ``rfi_flagger_w12``
   * - lane, module and macro
     - ``rfi_lane``
     - ``rfi_lane_w12``
   * - window length
     - 16
     - 12
   * - memories a lane, a strip
     - 4, 16
     - 3, 12
   * - ``ID``
     - 0x52460110
     - 0x5246010C
   * - strip die (um)
     - 6,106.24 x 1,221.32
     - 5,368.96 x 1,073.90

Software tells the two apart by the low byte of ``ID``, which is the window
length. Every view of the derivative (LEF, Liberty, netlist, GDS) carries
its own module names, so a library can hold both products without a clash.
The derivative is placed but not yet routed or signed off, and its views
will be handed off in the form of section 7.2 once it is.

7.5 Estimates
-------------

Some figures rest on an abstract or on a model at one corner, and are
estimates in the sense given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - figure
     - rests on
     - left out
   * - strip setup and hold at sign-off
     - the lanes' timing views
     - paths inside the lanes, which flat timing covers at the slow,
       typical and fast corners
   * - strip clock latency and skew at sign-off
     - the registers of the strip itself
     - the lanes' registers, whose insertion delay the views give as clock
       tree path arcs
   * - power and static drop
     - the typical memory view, and the power of each lane from its own run
     - the slow and fast corners, and glitch power (the activity comes
       from a simulation without cell delays)
   * - antenna at the strip
     - the lane abstract
     - the lane inputs, for which the abstract gives no gate area
   * - slow and fast parasitics
     - the nominal extraction rules of the kit, scaled
     - a true worst and best case extraction

8. Lane pins
============

The lane pin table serves checks of the strip routing into the lanes,
whose pin order is reversed in ``u_lane2`` and ``u_lane3``. It is generated
from the routed lane database and gives every pin in R0 and in MY.

.. include:: lane_pins.rst

9. Open items
=============

The items below are open. None of them fails a check.

* ``ID`` reads the same at releases 1.1 and 1.2, because the strip holds no
  spare gates with which a metal-only change could give it a revision.
* The memory layout of the kit holds 256 Metal1 pin shapes off the 5 nm
  grid in every memory, which the DRC deck of the kit marks wherever it
  reads the memory whole. The strip DRC of top-route-2 found 16,384 such
  markers in its 16 memories. A chip DRC will see them unless the memory is
  taken as a black box.
* The strip DRC runs the main rules of the kit. The extra rules ran on the
  lane in its own sign-off, not on the strip.
* The sign-off report and the runs record do not name a run, so the run
  names of the manifest are given when the hand-off is built.
