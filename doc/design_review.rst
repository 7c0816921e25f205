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
       cells in bands A and B; open until sign-off hold passes)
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
       floorplan and scan check; scan shift simulation (open until the
       chains are stitched)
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
