.. ---------------------------------------------------------------------------
.. eco2.rst    Release 1.2.1: the mended strip
.. ---------------------------------------------------------------------------

=================================
eco2: the mended strip
=================================

1. Cause and fix
================

In release 1.2 the ``rst_n`` pin cleared the synchronizer that gave the
register file its ``main_reset`` input, so ``main_reset`` rose at the
moment ``rst_n`` fell, between edges of ``reg_clk``, and about 50
flip-flops of the state, read and master-copy logic took it as data over
paths of different delay. A fall of ``rst_n`` within that spread of a
``reg_clk`` edge could split the state to its unused code, whose recovery
left ``reg_ack`` high, or mix two outcomes of a read or write. In shift,
the hold check from ``reg_clk`` to the ``clk`` configuration and counter
registers was removed with a reason that held only in function.

The mend (eco/eco2/rtl.patch, after eco/eco1) reads ``rst_n`` in the
``reg_clk`` domain through one flip-flop that it clears at once and two
plain stages behind it (``reset_status_sync``), so ``main_reset`` changes on
``reg_clk`` edges only. ``rst_n`` also clears the first stage of the
acknowledge synchronizer at once (``sync_bit_clear``), so an acknowledge
that it cuts short never reaches the register file. The unused state code
recovers with ``reg_ack`` and ``reg_rdata`` low. The shift mode's exception
now names the transfer registers alone and rests on a capture procedure
that pulses ``clk`` and ``reg_clk`` in separate cycles (integration notes,
section 6.2). The strip was laid out again from synthesis on the views of
the release 1.2 lane, which is unchanged.

2. Runs
=======

Every run below ran on a build rebuilt from committed files on this
machine. The lane was taken from synthesis to its release 1.2 views by
``make lane-eco1-views`` and signed off again. Its figures equal those of
make-signoff-8 (12.647 mW, setup +0.389 ns, hold +0.071 ns, 51.8%).

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - result
   * - eco2-bench-1
     - ``signoff`` groups lock, design, bench, mutants and coverage on the
       mended sources (``make eco2-bench``): every bench run of release 1.2
       passes unchanged, 100% of 447 lines and 160 branches, 29 of 30
       mutants and 19 of 20 in control logic, with the survivors of release
       1.2 (bit 27 of ``FLAGGED_SAMPLES1``, the lost reset of
       ``u_lane0.beat_valid``).
   * - eco2-probe-1
     - the probe testbench passes on the mended sources and fails both runs
       on release 1.2's: ``main_reset went to 1 between reg_clk edges,
       1.000 ns after the rising edge`` and ``reg_ack still high after the
       upset, two reg_clk edges after reg_req fell (state 00)``. With the
       mend the ``clk`` copy loaded at most 180.9 ns after a release of
       ``rst_n`` (15 releases timed), within the 200 ns of interface
       section 4.3.
   * - eco2-route-1
     - strip on the first form of the mend, in which the flip-flop that
       ``rst_n`` clears also cleared the acknowledge stage. Global route
       +0.354 / +0.081 ns, ECO +0.360 ns at slow, +0.078 ns hold at fast.
       A sign-off trial, started before the lane's run had ended, failed
       two checks (below) and could not run DRC and LVS without the lane's
       report.
   * - eco2-cts-1, 2
     - the clock tree stage alone on eco2-route-1's placement with buffers
       every 200 um and 150 um: no clock driver over 8 loads, and every tap
       within 0.06 ns of its target at slow. 200 um was taken, as in the
       lane.
   * - eco2-route-2
     - the mend as committed, tap trees at 200 um. Synthesis gave 8,866
       cells (7,360 logic, 1,506 flip-flops), buffers and ties aside.
       Global route +0.272 / +0.084 ns. The ECO stage's repair pass
       inserted 45 cells and resized 30, its sizing pass inserted 2 and
       resized 1, and it ended at +0.409 ns at slow and +0.089 ns hold at
       fast on the flow's extraction.
   * - signoff-eco2-1
     - ``rfi_lane_eco1``: SIGNOFF PASS, 32 checks, DRC with the kit's extra
       rules 2,594 s.
   * - signoff-eco2-2
     - ``rfi_flagger_eco2`` on eco2-route-2: every check passed but the
       run record, which had no row yet. Setup +0.251 ns, hold +0.070 ns,
       64.51 mW, clock slew 142.0 ps, IR drop 0.47%.
   * - signoff-eco2-3
     - the same with ``--record``, for the row in runs/signoff.csv.

eco2-route-1's sign-off trial failed on these two checks:

::

    fail reset/rst_n: rst_n to u_main_status_sync.caught: stage 1 of 2 (u_main_status_sync.caught)
         must feed one flip-flop of its own clock and nothing else, and feeds u_main_status_sync.stage1,
         u_register_file.u_acknowledge_sync.stage1
    fail fanout/func/slow_1p08V_125C: 3 pins over; worst clkbuf_0_clk_tap_leaf2_net/X 32 (at most 8),
         clkbuf_1_0_0_clk_tap_leaf1_net/X 16 (at most 8)

The acknowledge stage is now cleared by ``rst_n`` itself, so each
flip-flop that ``rst_n`` clears feeds one flip-flop. The tree builder
grew the trees of the two middle taps (159 and 158 registers) with no leaf
clusters, and at 300 um between buffers their upper buffers drove 16 and
32 buffers. The lane had met the same limit at 300 um (runs/clock_power.rst).

3. Figures
==========

The strip's figures against release 1.2's (make-signoff-8) are given in
the table below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.2
     - release 1.2.1
   * - setup / hold, every mode and corner (ns)
     - +0.434 / +0.100
     - +0.251 / +0.070
   * - power (mW)
     - 64.75
     - 64.51
   * - IR drop
     - 0.44%
     - 0.47%
   * - strip own cells / own clock network (mW)
     - 14.16 / 4.70
     - 13.92 / 4.49
   * - worst clock pin slew at typical, strip registers (ps)
     - 133.8
     - 142.0
   * - lane pin spread at slow (ns)
     - 0.047
     - 0.035
   * - flat timing, worst port slack, setup / hold (ns)
     - +0.523 / +0.103
     - +0.266 / +0.080

In flat timing the worst port slack at slow is that of the scan inputs of
``u_lane0`` (+0.266 ns), and the worst slack of the whole design there
(+0.251 ns) equals sign-off's. The lane's figures, the memory clock advance (+0.088 ns) and the memory input
hold (0.200 / 0.075 ns) are those of release 1.2.

4. Own checks
=============

The own checks of ``make signoff`` ran on signoff-eco2-1 and signoff-eco2-3
(``LANE_RUN=signoff-eco2-1 TOP_RUN=signoff-eco2-3``): the floorplan checks
of the placed and routed lane, flat-eco2-1 (``make flat-timing-eco2``, six
sessions) and the 17 targets of ``ECO2_CHECKS``. Every one passed, each bad
case included. The shift mode's narrowed exception resolved to the clock
pins of the register file's transfer registers in sign-off's own SDC
record (effective.sdc of the shift runs), and hold in shift passed at every
corner (+0.070 ns at fast).

5. Derivative and CI
====================

With the same patch the derivative's two configurations passed the groups
lock, design, bench, coverage and mutants (w12-bench-3): the lane as
before, the strip with 447 lines and 160 branches and 28 of 30 and 18 of 20
mutants (verification plan, section 5). A CI trial of 68c80d1 on a clean
clone with an empty HOME passed all five groups in 739 s. It placed the
derivative's mended strip at +0.222 ns (top-w12-place-2) and the product's
mended strip on the placed lane's views, each with ``--early`` passing.
