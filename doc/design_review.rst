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
       read 0 from the ``reg_clk`` side and the snapshot is never used. The
       ``main_reset`` indication is set asynchronously by ``rst_n`` at the
       same instant as the ``clk`` domain is reset.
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
