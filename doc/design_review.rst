.. ---------------------------------------------------------------------------
.. design_review.rst    Findings of the plan reviews
.. ---------------------------------------------------------------------------

=========================
Design review of the plan
=========================

1. Scope
========

The plan was reviewed against the requirements by working concrete cases
through it: ordinary operation, limits and mode changes, budgets, and the
reset and scan structure. Each finding below held for the plan as it stood.
The plan was changed as stated, and each finding stays open until the test
or run named in its row passes.

2. Findings
===========

The findings are listed in the table below, with the test or run that covers
each. Bench runs are named by their plusargs, as in the verification plan.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The frequency median waited for the next group's beat at the same
       time index, so the latency grew with idle cycles: an idle run of 8
       cycles between two blocks gave 27 cycles, and 18 idle cycles after
       100 beats gave 37, above the limit of 26.
     - high
     - The next group's channels use their stored time medians, one frame
       old, read from memory by lanes 0 and 1. The latency is 11 cycles for
       every idle pattern.
     - ``test=idle`` (idle runs of 8, 18, 92 and 737 cycles inside a block,
       between blocks and at the frame boundary, latency asserted on every
       beat), ``test=workload``
   * - R2
     - Pairing A[i] with B[7-i] returns the deviation of rank 8, not 7. A
       window of eight 100s, seven 101s and one 140 has a MAD of 0, the
       paired rule gives 1, and a sample 101 at k_sample 1.0 escapes.
     - medium
     - The MAD is the minimum of max(A[i], B[6-i]) for i = 0 to 6 and of
       A[7] (plan, section 3.2).
     - model self-check against a full sort, ``test=mad``
   * - R3
     - After a reset the live configuration could differ from the register
       file: a write in the first cycle after ``reg_rst_n`` could be
       overtaken by the push of reset values, and after ``rst_n`` a write
       could land after the copy was taken.
     - medium
     - After either reset the whole master copy is pushed, the ``clk`` copy
       is stale until that push is acknowledged, and a write while the copy
       is stale completes only after a push that includes it.
     - ``test=reg_after_reset``
   * - R4
     - A reset of one side could change data that the other side was
       capturing: ``rst_n`` during a counter read cleared the snapshot
       before it was captured, and ``reg_rst_n`` during a write reset the
       held data.
     - medium
     - Transfer data and snapshot flip-flops have no reset, and only the
       request and acknowledge are reset. The outcome of each such case is
       specified (interface specification, section 3.4).
     - ``test=reset_sweep``
   * - R5
     - A window length of 13 to 15 could not be stored in L/4 memories, and
       the window constants held only at 16.
     - medium
     - ceil(L/4) memories, and every constant derived from L.
     - model self-check at L = 12 to 16, lane elaborated and synthesized at
       12 to 16
   * - R6
     - The memory inputs need about 1.0 ns of hold at the slow corner against
       0.28 ns of flip-flop clock-to-output, so about 300 pins per lane
       would need 600 or more delay cells in the pin bands.
     - medium
     - Each memory clock pin is clocked about 0.9 ns ahead of its band
       registers by the clock tree, and the bit mask is tied.
     - hold reports on every memory input pin at the slow and fast corners
       after the clock tree, with the count of hold cells in the pin bands
       (run lane-route-1: advance 0.77 to 0.87 ns at slow, 210 and 37 hold
       cells in bands A and B). Closed by the sign-off of lane-route-11, whose
       hold passed at every corner with 0.077 ns at slow and 0.050 ns at fast
       on every memory input.
   * - R7
     - Scanned reset synchronizers can reset the design during capture. A
       pattern that leaves 0 in the last stage of the ``rst_n`` synchronizer
       resets the top and all four lanes as soon as ``scan_en`` falls, and a
       0 in the first stage is moved forward by the capture edge. Shift-only
       simulation and static timing do not show it.
     - high
     - Both reset synchronizers stay out of the scan chains, and ``rst_n``
       and ``reg_rst_n`` are held high during scan test, so their outputs
       stay inactive through capture (interface specification, section 4.4).
     - scan-flop swap that leaves the synchronizer wrappers out, held by the
       floorplan and scan check; scan shift simulation. Closed by the scan
       shift simulations of lane-route-11 and top-route-3, which passed on
       all eight chains of each level with both synchronizers outside them.
   * - R8
     - A counter read while the main domain is in reset could return power-up
       values from a snapshot that was never taken, or a count that never
       existed when ``rst_n`` cut a snapshot load short (0x0000FFFF loading
       0x00010000 read back as 0x0001FFFF).
     - medium
     - While the main domain is in reset, counters and ``clk``-side status
       read 0 from the ``reg_clk`` side and the snapshot is never used.
       ``rst_n`` clears the first stage of the acknowledge synchronizer at
       the same instant as the ``clk`` domain is reset, so an acknowledge
       that it cut short never reaches the register file (plan, section 5.2).
     - ``test=reset_sweep``, ``test=first_access``

3. Findings on the implementation
=================================

After both levels had first passed sign-off (lane-route-11, top-route-3),
the implementation was checked against the plan in the same way. The
findings are listed in the table below, with the run or test that closes
each.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R9
     - The routed lane stood at 54.8% on a core of 1,379.04 x 1,073.52 um
       against 52%, because the floorplan derived the outline from each
       synthesis with a 15% allowance, so the outline moved with every
       netlist.
     - medium
     - The outline is fixed at RTL freeze from lane-route-11's routed area
       (physical implementation plan, section 2.1), and the floorplan
       check measures the routed lane.
     - die area goals of both levels; ``make check-floorplan-routed``,
       which fails on lane-route-11's database (54.8%) and passes on
       lane-route-13's (52.3%)
   * - R10
     - Both sign-off modes held ``scan_en`` by case analysis, so no mode
       timed its tree to the scan enables, the clock gates' test enables,
       the reset gating and the memory enables. A late ``scan_en`` tree or a
       hold race at the shift-to-capture edge would have passed. The flow
       constraints carried a multicycle of 4 from ``scan_en`` with no proof.
     - high
     - ``shift`` times ``scan_en`` as a port within its 20 ns. The lane's
       flow times it in one period, and the strip's in three periods with
       5.41 ns outside, which is exactly the shift budget.
     - sign-off timing in ``shift`` (lane-route-13, top-route-5);
       ``make scan-en-report`` lists the paths by endpoint kind
   * - R11
     - The strip's clock balance had no margin: 149.1 ps of clock slew
       against 150 ps, the far lanes' pins 0.19 ns after the near ones, and
       0.465 ns of skew at the port registers (top-route-3).
     - medium
     - The ``clk`` distribution is an H tree built by script before the
       tree builder, with register taps delayed to the lanes' registers
       (physical implementation plan, section 5).
     - ``make clock-report-top`` on every strip run (top-route-5: 0.114 ns
       between the lane pins, 0.234 ns at the port registers, 87.9 ps at
       typical)
   * - R12
     - CI ran the early sign-off on the lane only, since the strip's early
       run needed the routed lane's views.
     - low
     - The strip's sign-off names the lane views through a variable, and CI
       runs its early sign-off on the strip it places on the placed lane's
       views.
     - ``make top-early`` in ``make ci``
   * - R13
     - The interface specification gave two outcomes for a request held
       through a ``reg_rst_n`` that meets a transfer, and left
       ``STATUS.pending`` open in a read served by a transfer, so the bench
       steered its host around both.
     - medium
     - The specification states one outcome for each (interface
       specification, section 3.4), and the host no longer lowers
       ``reg_req`` at a reset.
     - ``test=reg_after_reset``, ``test=first_access``
   * - R14
     - Rows R6 and R7 still read as open after the runs that closed them.
     - low
     - Each names its closing run.
     - rows R6 and R7
   * - R15
     - The size target of about 16,000 cells per lane stood beside 7,303
       built cells without saying how the estimate was made.
     - low
     - The plan and the README state that the estimate was made with
       ``WINDOW_LENGTH`` at 16, the top of its range, and that nothing is
       padded or cut.
     - plan, section 7

4. Findings on the clock trees
==============================

After release 1.0 the clock network of both levels was measured against
the power it drew (runs/power_1_0.rst). Each item of that work and each
target of release 1.1 is listed in the table below, with its failing case
at release 1.0 (make-signoff-3, on the layouts of lane-route-13 and
top-route-5) and the run that closed it. Release 1.1's figures come from
its release runs, the lane of make-signoff-5 and the strip of
make-signoff-6 (runs/make_signoff_5.rst); rows R29 to R31 are the findings
of those runs and of make-signoff-4.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R16
     - No record split the power of either level by kind of cell, so the
       clock network's 8.83 mW of the lane's 18.64 mW, and 10.69 mW of the
       strip's own 20.12 mW, went unseen.
     - medium
     - ``make power-split`` sums sign-off's power of each instance by kind
       of cell, with the lane counted four times in the strip.
     - runs/power_1_0.rst (make-signoff-3); ``make power-split-bad``
   * - R17
     - The lane's tree held 587 tree buffers, 43 delay buffers and 189 load
       cells, all ``buf_8`` and ``buf_16``, one for every 2.3 flip-flops:
       the tree builder had no buffer list, clusters of 50 um split the
       band registers into threes and fours, and buffers stood every
       100 um.
     - high
     - Buffers sized for their loads, clusters of 8 within 100 um, buffers
       every 200 um, no dummy loads (physical implementation plan, section
       5.2).
     - make-signoff-5: 431 tree buffers (264 ``buf_4``, 167 ``buf_8``), 29 delay buffers, no load cells, 2.94 mW
   * - R18
     - The prefetch gate's clock pin saw 206.6 ps at typical, on a leaf
       net that crossed the memory column. Clock gates were left out of
       the far-sink rule, and no check judged their clock pins.
     - high
     - Gates share a leaf with at most one neighbour within 40 um and fall
       under the far-sink rule. The clock report judges every clock pin by
       kind at 150 ps.
     - make-signoff-5, 37.0 ps at the worst gate; ``make clock-report-bad`` (a gate moved onto
       the root net fails at 784.2 ps)
   * - R19
     - The memory clocks were taken from the outputs of the tree's
       ``buf_16`` delay chains, at the tap nearest in predicted arrival.
     - medium
     - Repeaters from the ``clk`` port, small delay stages at the band and
       one small stage a memory pin (section 5.3).
     - make-signoff-5, 17 stages of which 7 ``buf_2`` and 4 pin stages, 0.17 mW
   * - R20
     - The strip's register taps held 392 ``buf_16`` tree buffers
       (9.24 mW) and 99 ``buf_2`` chain stages.
     - high
     - The tap trees take the lane's settings, and the chain length
       follows the new lane views.
     - make-signoff-6, 278 tree buffers (4.70 mW of own clock network), 100 chain stages
   * - R21
     - The lane views' insertion delay, the lane's mean and the port
       registers' arrival were not recorded for each lane build, and flat
       timing ran only at the end. flat-4 and flat-5 then found the scan
       outputs of ``u_lane3`` 0.106 and 0.028 ns short, because the new
       tree clocks the port registers up to 0.43 ns after the mean that
       v2 counts from.
     - high
     - Each lane build that goes into the strip is recorded and timed flat
       at three corners (section 6.2). The lane's flow holds the scan
       outputs 0.4 ns inside v2, and v2 is unchanged.
     - flat-4, flat-5, flat-6 (release 1.0 at typical), make-signoff-5 and 6 at three corners (physical implementation plan, section 6.2); +0.330 ns at the scan outputs of ``u_lane3`` in make-signoff-6
   * - R22
     - The clock report and the memory hold report read the flow's single
       SPEF with no derates and the stage constraints, so they differed
       from sign-off's timing.
     - medium
     - Both read sign-off's SPEF of each corner and the mode constraints.
     - ``make clock-report``, ``make lane-memory-hold`` and their bad cases, in make-signoff-5 and 6
   * - R23
     - Lane power 18.64 mW, of which 8.83 mW in the clock network.
     - target
     - R17 to R19
     - make-signoff-5, 12.64 mW and 2.94 mW
   * - R24
     - Strip power 94.68 mW, own cells 20.12 mW, own clock network
       10.69 mW.
     - target
     - R17, R20
     - make-signoff-6, 64.71 mW in all, 14.16 mW own and 4.70 mW own clock
   * - R25
     - 206.6 ps at a clock gate's clock pin at typical (R18).
     - target
     - R18
     - make-signoff-5 (lane, 74.5 ps at a register), make-signoff-6 (strip, 133.8 ps at a lockup latch, 80.2 ps at a lane pin); R29
   * - R26
     - Band A led by 1.022 ns and band B by 0.593 ns at slow, with 253
       hold cells in band B and 0.067 ns of hold at its memory inputs at
       fast. Routing then moved band A's registers 0.21 ns more than band
       B's in lane-route-16.
     - target
     - The ECO balances the bands on the routed lane (section 5.3).
     - make-signoff-5: 1.051 and 0.963 ns, 0.088 ns apart; 132 hold cells in band B; memory input hold 0.200 ns at slow and 0.075 ns at fast
   * - R27
     - Strip hold 0.029 ns, a removal check in shift at fast; lane pins
       0.134 ns apart at slow on sign-off's extraction; flat timing not run
       at the typical corner.
     - target
     - Hold repaired to 0.08 ns at both levels; the ECO resizes the buffers
       under the early lane pins; flat timing at three corners.
     - make-signoff-6: strip hold +0.100 ns in every mode and corner, lane pins 0.047 ns apart at slow; flat timing +0.330 / +0.118 ns at three corners (R31)
   * - R28
     - The smaller tree left the routed lane at 50.4% on its fixed outline
       (lane-route-14), below the 51% to 53% that it is held to.
     - target
     - 82 sets of spare gates for metal-only changes on a 100 um grid
       (section 5.4).
     - make-signoff-5, 51.8%
   * - R29
     - The ECO's lane pin balance resized only the buffer under each early
       pin, and chose ``sg13g2_buf_2``: 262.9 ps at ``u_lane3/clk`` at
       typical in make-signoff-4, which sign-off's own slew check, reading
       register pins only, did not see.
     - high
     - The balance resizes the trunk buffers that clock one lane alone,
       step by step, and refuses a resize that puts more than 0.15 ns of
       slew at slow on a pin of the nets at the buffer (physical
       implementation plan, section 5.5).
     - make-signoff-6: 80.2 ps at the worst lane pin at typical, pins
       0.047 ns apart at slow; ``make clock-report`` judges lane pins
   * - R30
     - The lane's setup margin was +0.092 ns in make-signoff-4, against the
       +0.15 ns target. Two ``o21ai_1`` on long wires took 1.1 ns of the
       path and 0.48 ns of setup time, and the ECO's sizing pass counted
       gains from pin swaps that rerouting took back (+0.152 ns counted,
       -0.12 ns after its own extraction, under the repair derate).
     - target
     - The ECO's repair pass buffers each logic driver on a path under the
       setup margin whose output slew exceeds 0.35 ns at slow, and neither
       pass swaps pins (section 5.7).
     - lane-eco-2 and make-signoff-5: lane setup +0.389 ns
   * - R31
     - The flat timing check printed a negative port slack and passed:
       -0.072 ns at the scan outputs of ``u_lane3`` in make-signoff-5, which
       the hand-off manifest caught. The flat session counts the strip's
       scan output budget from a lane register 0.20 ns before the strip
       register that the strip's sign-off counts from.
     - high
     - The check fails on any negative port slack. The strip's flow keeps
       its scan outputs 0.4 ns inside the mode budget, as the lane's does.
     - ``make flat-timing-bad`` (half the period fails with negative port
       slack); make-signoff-6, +0.330 ns

5. Findings on the metal-only change
====================================

The job of release 1.2 was reviewed against the requirements and the
released repository by working concrete cases through it before any
change was made (rows E1 to E8). Rows E9 to E12 are the findings of its own
runs (runs/eco1.rst).

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The floor on ``mad[0]`` sits on the product's longest logic path. A
       pre-placement estimate put five spare-type gates 100 um apart at
       0.96 ns, and an equal form selects ``k_sample`` into the product
       when the MAD is 0, off that path.
     - high
     - Both forms are timed on release 1.1's sign-off parasitics and then
       on their own sign-off runs, and the one with the larger margin is
       used (physical implementation plan, section 8.1).
     - ``make eco1-paths``: ``kmux`` +2.149 ns, ``mad0`` +1.586 ns at slow
   * - E2
     - A fault that applies the floor to a MAD of 1 equals the change and
       can never be caught. A zero test on ``mad[1]`` alone turns a MAD of
       4 into 5, which a case that stops at a MAD of 2 misses, and
       deviations of 0 to 8 never reach the threshold at k 15.9375, or at
       k 5.0 with a MAD of 2.
     - high
     - Five faults (floor removed, MAD 0 read as 2, MADs 0 and 1 read as 2,
       ``mad | 1``, zero test on ``mad[1]``), and the ``madfloor`` case
       with MADs of 0 to 4 and 1024, deviations of 0 to 32 and one LSB
       either side of each threshold.
     - ``test=madfloor``; the faults check of the lane's release 1.2 run
   * - E3
     - The incremental router moves neighbouring wires and clock trunks,
       and ``[frozen] clock_tree`` holds only the tree's cells and sinks,
       so the thin margins of the lane could move unseen.
     - high
     - Only the changed nets are routed, every other net held. The
       configuration bounds ``nets_rerouted`` at the 51 changed nets, and
       the clock and memory hold reports run before and after.
     - make-eco1-3 (no held wire changed); ``make eco1-clock-report``,
       ``make eco1-lane-memory-hold``
   * - E4
     - The strip's cell goals and ``keep`` list do not cover wiring, and
       the release's strip ECO stage places fill and routes again, so a
       rerouted strip wire would pass.
     - high
     - The strip's stage copies the database and streams the GDS only.
       ``layers`` lists every metal and via layer of the strip, and
       ``nets_rerouted`` is bounded at 0.
     - frozen check of the strip's release 1.2 run
   * - E5
     - The bench's ``test=flags`` flags every sample that differs from the
       channel's power at the reset k_sample, so about 2 of its 820
       impulses (1 to 5 LSB off) fail after the change on most seeds.
     - high
     - The bench patch changes every reference of the sample rule,
       ``test=flags`` included, and the flag table of the verification
       plan with it.
     - ``test=flags`` on the patched copy, bench check of both release 1.2
       runs
   * - E6
     - The unchanged strip's final database is a copy of the release one,
       and ``frozen`` cannot run when its start is the final layout itself.
       Running the release's strip ECO stage for a new file would resize
       trunk buffers.
     - high
     - The strip's frozen start is the DEF of the release 1.1 strip that
       its final report wrote. The strip's stage only copies and streams.
     - frozen check of the strip's release 1.2 run
   * - E7
     - Misses sent to a bench pending list while signoff/pending holds the
       standing rows stop ``signoff`` on every configuration.
     - medium
     - signoff/pending stays the only list.
     - every release 1.2 run
   * - E8
     - The spare stage sets dont_touch on every spare gate and tie cell, and
       OpenDB refuses to connect a pin of a dont_touch instance.
     - high
     - The stage clears dont_touch on the spares that it rewires and sets
       it again after the edit.
     - make-eco1-1
   * - E9
     - Spare gates under Metal2 of a held net: the router shorted two
       multiplexer outputs of set 22 and then an ``a21oi`` output to such
       wires, and could not clear them.
     - high
     - The stage passes over every spare gate with Metal2 of another net
       over a pin shape (22 gates of the nearest sets).
     - eco1-dev-6: no router violation
   * - E10
     - The held nets lost the router's patches, which the wire path
       iterator does not return, and sign-off's routing check found 9
       Metal2 spacing markers between changed and held nets.
     - high
     - The patches are read from a DEF and held too, and the router's
       checker runs again over the changed area with every net ordinary.
     - make-eco1-3, routing check of the lane's release 1.2 run;
       ``make lane-eco1-bad`` (454 markers with the held nets hidden)
   * - E11
     - ``mad[0]`` and ``mad[1]`` drove eight loads each, and the zero test
       made nine, over the fanout limit of the constraints.
     - target
     - Each hands its scan load to a spare ``buf_4`` that also feeds the
       zero test.
     - electrical check of the lane's release 1.2 run
   * - E12
     - The router stops on a pin of a special net (DRT-0300) and destroys a
       special net's wire.
     - high
     - The held nets give up their terminals and set their wires aside for
       the routing session, and get both back after it.
     - make-eco1-3 (no held wire changed)
   * - E13
     - A tie cell whose every load was taken drove nothing, and the netlist
       comparison of sign-off counted it as a removed cell (``cells_removed``
       1), with its removed net as a 51st rerouted net.
     - target
     - Such a tie takes over one input of an unused spare gate of its set
       from another tie.
     - goals check of the lane's release 1.2 run

6. Findings on the derivative at L = 12
=======================================

The job of release 1.3 was read against the requirements, the released
repository and the sign-off tool's help by working concrete cases through
it before any change was made (rows W1 to W4). Rows W5 and W6 came from its
own work.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - The generator's directed cases hold at L = 16 only. Its ``ID`` check
       expects 0x52460110, the MAD-ranking case builds a window of 16, and
       the MAD floor case's three test samples in 16 time indices leave
       windows off their planned MAD at 12 (26 of 80 by the derived
       generator's count), so the derived generator stops before it writes
       a case.
     - high
     - The model patch derives the directed cases again for 12 with every
       check kept (verification plan, section 1.7).
     - ``make w12-model-test``, ``w12-cases-check`` and their bad cases
   * - W2
     - A hardened block stands in the top with no parameter override, so a
       parameter set in the lane's synthesis alone leaves the top's lane
       RTL at 16. Views renamed after sign-off fail the hand-off manifest,
       and both locked benches instantiate ``rfi_flagger``.
     - high
     - The derivation patch sets the lane's default and the top's constant
       to 12 and renames both modules. The testbench patch changes the
       instantiated module. No view is renamed after sign-off.
     - design and bench groups of both derivative configurations
   * - W3
     - With the derivative's outline only in its own settings, utilization
       and the 5:1 strip could move after the freeze and still pass.
     - medium
     - The job ends at the derivative's RTL freeze with the outline fixed
       in the physical plan (section 9.2). It joins the locked limits as
       ``die_area_um2`` goals before routing.
     - open until the limits hold the outline
   * - W4
     - CI already took 1,138 s, and the derivative's benches, mutants and
       placement add to it.
     - medium
     - CI runs four groups side by side, the function checks and the flow
       of each product, with coverage and ``--early`` at both derivative
       levels.
     - CI of the release 1.3 landing
   * - W5
     - The derived copy was written again by every target that read it, so
       a second target deleted the copy under a running bench.
     - low
     - The copy is written once a change of a patch or a source, through a
       stamp, and only its sources are replaced.
     - CI, where four groups read the copy
   * - W6
     - The product's scripts held four memories, two bands of two and the
       product's outline as constants, and a derivative with three
       memories stopped in the floorplan.
     - high
     - The scripts take the memory count, the column's orientations and the
       outline from the level's settings, and find the memories and bands
       by query. The product's stage outputs were rebuilt with the changed
       scripts and compared byte for byte.
     - lane-w12-place-1; ``make product-identity``
