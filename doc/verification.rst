.. ---------------------------------------------------------------------------
.. verification.rst    Test plan of the flagger testbench
.. ---------------------------------------------------------------------------

=================================
Dragonera-RFI verification plan
=================================

1. Testbench
============

The testbench ``rfi_flagger_tb`` (tb/rfi_flagger_tb.sv) places the top
``rfi_flagger`` once as ``dut`` and works at its ports only. The expected
results come from the specification and from the case files of the reference
model, never from the RTL. The partition ``rfi_lane`` has no bench of its own
and is tested where it stands, because every beat carries one sample to each
of the four lane instances.

The bench is built by Verilator with ``--binary --timing`` and runs once for
each run of section 3, selected by ``+test=NAME``. ``+period_ns`` sets the
period of ``clk``. ``reg_clk`` runs at 40 ns, and its first edge is delayed
by ``+phase_ps`` or, without that plusarg, by a delay derived from the run
name, so the two clocks meet at a different phase in every run. A run
passes when its last line is ``BENCH PASS``. Each error prints a line that
begins with ``BENCH FAIL``, and a run stops after five errors or when its
watchdog expires.

1.1 Start and reset
-------------------

Both resets are asserted 1 ns after time 0, so that every asynchronous reset
sees an edge, and are held for 200 ns (160 ns in ``min_reset``). The port
checks start two clock edges after the assertion. Gate-level runs begin from
random states and random memory contents, and nothing before that point is
judged.

Every later ``rst_n`` assertion drops the expected output beats that are
still in the pipeline. A reset that starts on a falling edge of ``clk`` is
asserted 10 ps after it, so that the output monitor has already taken the
beat of that cycle.

1.2 Stimulus
------------

The stream is driven on the falling edge of ``clk`` and taken by the next
rising edge, which defines the input cycle of a beat. Idle cycles carry
random ``bf_sof`` and ``bf_data``, and ``scan_in`` changes in every cycle
with ``scan_en`` at 0, so the design must ignore all three.

The register host keeps to the four-phase protocol of the interface
specification (section 3.1). It changes its inputs 10 ns after the rising
edge of ``reg_clk``, inside the input window of 20 ns, and waits 16 idle
cycles of ``clk`` before every access, so the counters are exact when read.
After ``reg_ack`` it keeps ``reg_req`` high for zero to two more periods,
chosen at random. A ``reg_rst_n`` that meets an access does not lower
``reg_req``, and the host waits for the ``reg_ack`` that follows the reset.
An access that has no ``reg_ack`` within 100 periods of ``reg_clk`` fails.
Outside an access ``reg_write``, ``reg_addr`` and ``reg_wdata`` carry random
values.

The directed runs of section 3 other than ``test=flags`` build short
streams of random beats, with an idle cycle about one time in seven. They
stay within the warm-up of two frames, in which every accepted beat must
leave unchanged and unflagged, so their expected outputs need no model. A
``bf_sof`` on a beat other than the first beat of a frame counts one frame
error and restarts the warm-up, which gives a known ``FRAME_ERRORS`` count
after a few beats.

1.3 Case files
--------------

The case runs execute tests/cases/NAME.case, written by the reference model,
or NAME.case in the folder that ``+cases`` names. A case starts 400 cycles of
``clk`` after both resets end. The commands are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - command
     - action
   * - ``I n``
     - n idle cycles, n at least 1
   * - ``B s d e``
     - one beat with ``bf_sof`` = s and ``bf_data`` = d (12 hex digits). e is
       ``-`` for a beat that gives no output, else ``f:p`` with the expected
       ``pk_flag`` (1 hex digit) and ``pk_data`` (12 hex digits)
   * - ``W aa v``
     - 16 idle cycles, then a write of v (8 hex digits) to address aa
   * - ``R aa v``
     - 16 idle cycles, then a read of address aa that must return v exactly
   * - ``X which n``
     - ``rst_n`` (``main``), ``reg_rst_n`` (``reg``) or both (``both``)
       asserted for n ns, at least 160, while the following commands go on
   * - ``E``
     - end of the case, after which every expected beat must have been seen

A ``W`` or ``R`` that follows an ``X`` waits until 400 ns after the reset
ends. The whole file is read before the first command runs. A file that is
missing, a line that does not parse, a missing ``E`` and a command after
``E`` each fail the run.

1.4 Flag reference
------------------

In ``test=flags`` every channel c holds a constant power p(c), and an
impulse replaces a sample at most once in 16 time indices of its channel.
Half of the impulses lie 1 to 24 LSB from p(c), around the sample threshold
of every ``K_SAMPLE`` used, and the others anywhere in the 12-bit range.
Every window after warm-up then holds at least 15 copies of p(c), so the
time median is p(c) and the MAD is 0, which the sample rule counts as 1.
The expected results follow from the plan (sections 3.1 to 3.6) as listed
in the table below, with x the sample and f(c) the median of p(c-2) to
p(c+2), mirrored at the band edges.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - result
     - expected value
   * - sample rule
     - flagged when 16 x abs(x - p(c)) > k_sample
   * - channel rule
     - flagged when 16 x abs(p(c) - f(c)) > k_channel x f(c)
   * - ``pk_data``
     - f(c) for a flagged sample unless ``bypass`` is 1, else the sample
   * - counters
     - the sums of the two rules per lane and over all lanes

The powers span the full 12-bit range with 0 and 4095 at both band edges,
so about half of the samples are flagged at a k_channel of 0.5.

1.5 Release 1.2
---------------

Release 1.2 changes the sample rule (plan, section 3.3), and the sources of
release 1.1 stay as they are. The RTL, the reference model with its
self-check and case generator, and the testbench of release 1.2 are those of
release 1.1 with the patches in eco/eco1 applied, and its cases are
committed in eco/eco1/cases. ``make eco1-tree`` builds the patched copy in
build/eco1 with those cases, and a patch that needs fuzz stops it. The
design descriptions of release 1.2 name the copy, and each of its case runs
passes ``+cases=build/eco1/tests/cases``. At release 1.1 the sample rule of
``test=flags`` flagged every sample that differed from p(c), ``K_SAMPLE``
stayed at its reset value, and every impulse lay anywhere in the 12-bit
range.

The checks of the patched model and cases are listed in the table below,
each with its counterpart on a bad input.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - target
     - check
   * - ``eco1-model-test``
     - the self-check of the patched model, with the sample rule against
       first flagged deviations worked by hand for MADs of 0 to 4 and 1024
   * - ``eco1-model-test-bad``
     - the self-check on a model without the floor must fail
   * - ``eco1-cases-check``
     - the committed cases equal those that the patched generator writes
   * - ``eco1-cases-check-bad``
     - a committed madfloor.case with one expected flag cleared must fail
       the comparison

1.6 Release 1.2.1 and the register file probe
----------------------------------------------

Release 1.2.1 mends the strip's register file (plan, section 5.2). Its
sources are those of release 1.2 with the patch in eco/eco2 applied after
eco/eco1, and ``make eco2-tree`` builds them in build/eco2 with the cases of
release 1.2. The design description rfi_flagger_eco2 names the copy, and the
testbench and its runs are those of release 1.2, unchanged.

The mend acts inside the strip, where the testbench may not reach, so a
probe testbench of its own (tb/rfi_register_probe_tb.sv) places
``rfi_flagger`` and watches ``u_register_file`` directly. It is built by
Verilator with the kit's cell and memory models (scripts/probe_bench.py)
and has the two runs of the table below. ``make eco2-probe`` runs both on
build/eco2, and ``make eco2-probe-bad`` runs both on the release 1.2 sources,
where each must fail on its own message.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - run
     - stimulus and checks
   * - ``test=reset_edges``
     - 16 pulses of ``rst_n`` alone, each at least 160 ns, whose fall and
       release lie 1, 3, 7, 13, 21, 29, 35 or 39 ns after a rising edge of
       ``reg_clk``, under random register traffic. ``main_reset`` and
       ``acknowledge_synced`` must change only in the time step of a rising
       edge of ``reg_clk``, ``main_reset`` must rise by the second edge after
       the fall and fall on the third after the release, every access must
       be acknowledged within 20 periods and end on the edge after
       ``reg_req`` falls, and the ``clk`` copy must load within 200 ns of each
       release that no new pulse cuts short
   * - ``test=upset_state``
     - the fourth state code and ``reg_ack`` forced for one edge during a
       counter read. ``reg_ack`` must fall within two edges after
       ``reg_req`` falls, ``reg_rdata`` must be 0 with it, and an ``ID`` read
       and a ``K_SAMPLE`` write and read back must then be served

On the release 1.2 sources ``test=reset_edges`` stops on ``main_reset``
rising between edges, 1 ns after an edge in its first pulse, and
``test=upset_state`` on ``reg_ack`` still high two edges after ``reg_req``
fell. The probe runs a simulation without delays, so it shows where the
register file's inputs change, not the spread of arrival times that made
the release 1.2 design split its decisions.

1.7 Derivative at L = 12 (release 1.3)
--------------------------------------

The derivative's RTL, model, testbench and cases are derived in the build.
``make w12-tree`` applies the patches in derivative/w12 to a copy of the
release sources in build/w12, after those of releases 1.2 and 1.2.1, and a
patch that needs fuzz stops it. The derived generator writes the derivative's cases to
tests/cases/w12, which the derived testbench reads by default. The design
descriptions rfi_lane_w12 and rfi_flagger_w12 name the copy.

The testbench references that held only at L = 16 are listed in the table
below with their change. The impulse spacing of ``test=flags`` (16 time
indices) still leaves at most one impulse in a window of 12, and the
warm-up and latency references do not depend on L.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - reference
     - change at L = 12
   * - module under test
     - ``rfi_flagger_w12``, whose lanes are ``rfi_lane_w12``
   * - ``ID`` in ``reset_sweep``, ``min_reset`` and ``first_access``
     - compared with 0x5246010C exactly. The product's bench accepted any
       length byte from 12 to 16, which a strip at 16 would also pass
   * - default case folder
     - tests/cases/w12

The generator's directed cases were derived again for 12, and every check
they make is kept.

* config.case reads ``ID`` as 0x5246010C, at reset and after a write of
  0xFFFFFFFF to it.
* mad.case ends a window of channel 1000 as 98, 98, 99, 100, 100, 100, 101,
  101, 102, 102, 102, 140. Its median is 100, its sorted deviations are 0,
  0, 0, 1, 1, 1, 2, 2, 2, 2, 2, 40, so the MAD (rank 5) is 1 and the
  deviation of rank 6 is 2. The sample 102 at ``K_SAMPLE`` = 0x10 must be
  flagged, which the rank-6 pairing would not do. 1,266 beats of the case
  differ under the wrong pairing (999 at L = 16).
* madfloor.case repeats a pattern of 12 time indices, two test samples and
  ten background samples: three at the median less the MAD, three at the
  median and four at the median plus the MAD. Every window then holds that
  background, so entry 5 is the median and the deviation of rank 5 is the
  MAD whatever the test samples are. The split of release 1.2 (three test
  samples in 16) left 26 of its 80 windows with a non-zero MAD off their
  planned MAD at L = 12, and 30 off the median or the MAD. The new split
  leaves none of 72, and all 32,768 windows of frames 2 and 3 hold their
  planned median and MAD.

The checks of the derived model and cases are listed in the table below,
each with its counterpart on a bad input.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - target
     - check
   * - ``w12-model-test``
     - the self-check of the derived model at L = 12, with ``ID`` at
       0x5246010C and still 0x52460110 at 16
   * - ``w12-model-test-bad``
     - the self-check with the MAD one rank high must fail on the directed
       window
   * - ``w12-cases-check``
     - the committed cases in tests/cases/w12 equal those that the derived
       generator writes
   * - ``w12-cases-check-bad``
     - a config.case that still reads the product's ``ID`` must fail the
       comparison

2. Checks
=========

The checks in the table below apply in every run.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - rule
   * - output beat
     - each cycle with ``pk_valid`` at 1 takes the oldest expected beat, and
       ``pk_sof``, ``pk_flag`` and ``pk_data`` must equal it
   * - latency
     - output cycle minus input cycle is exactly 11 for every beat
   * - missing beat
     - an expected beat with no output 11 cycles after its input fails at once
   * - unexpected beat
     - ``pk_valid`` at 1 with no expected beat fails
   * - idle outputs
     - ``pk_sof``, ``pk_data`` and ``pk_flag`` are 0 while ``pk_valid`` is 0
   * - main reset
     - ``pk_valid`` is 0 while ``rst_n`` is asserted
   * - read data
     - ``reg_rdata`` is 0 unless ``reg_ack`` is high for a read, and stays
       stable while ``reg_ack`` is high
   * - register reset
     - ``reg_ack`` and ``reg_rdata`` are 0 while ``reg_rst_n`` is asserted
   * - handshake
     - ``reg_ack`` rises only on an edge that sees ``reg_req`` high, and falls
       only on an edge that sees it low or after ``reg_rst_n``
   * - unknown values
     - no output other than ``scan_out`` is X or Z
   * - watchdog
     - each run ends within a time limit derived from its content

3. Runs
=======

The runs are listed in the table below and named by their plusargs. The
design review findings that each run closes are given in the last column.
Findings R5 (window length), R6 (memory hold timing) and R7 (reset
synchronizers in scan) are closed outside the bench.

.. list-table::
   :header-rows: 1
   :widths: 20 62 18

   * - run
     - content
     - findings
   * - ``test=workload``
     - workload.case: traffic with no idle cycle for at least three frames
       from synchronization, noise-like power with impulses and persistently high
       channels, counters read at the end. Prints the figures of section 4
     - R1
   * - ``test=idle``
     - idle.case: idle runs of 8, 18, 92 and 737 cycles inside a block,
       between blocks and at the frame boundary, after warm-up, and single
       idle cycles about one in seven. The latency is checked on every beat
     - R1
   * - ``test=mad``
     - mad.case: a window with a MAD of 1 whose deviation of rank 8 is 2
       (two 98s, one 99, five 100s, two 101s, five 102s and one 140) with a
       sample 102 at ``K_SAMPLE`` = 0x10, which must be flagged, and windows
       in which the deviations of rank 7 and 8 differ
     - R2
   * - ``test=madfloor``
     - madfloor.case: windows with MADs of 0, 1, 2, 3, 4 and 1024 at
       ``K_SAMPLE`` = 0, 0x10, 0x50 and 0xFF, with deviations of 0 to 32 LSB
       and one LSB either side of the first flagged deviation, above and
       below the median, in every lane. Each channel repeats a pattern of 16
       samples in which 13 fix the median and the MAD and 3 are test
       samples. The first flag at 0xFF and a MAD of 2 comes at a deviation
       of 32. The counters are read after each frame
     -
   * - ``test=config``
     - config.case: bypass, enable and resynchronization, threshold changes,
       counter clear, read-back of every register, unmapped addresses, ID
     -
   * - ``test=soferr``
     - soferr.case: ``bf_sof`` at an unexpected beat, a missing ``bf_sof``,
       ``FRAME_ERRORS``, flags at both band edges
     -
   * - ``test=reset``
     - reset.case: each reset alone and both together in mid-traffic, with
       counters and ``STATUS`` read after each
     -
   * - ``test=reg_after_reset``
     - a ``CONTROL`` write of 0 in each of the first eight cycles of
       ``reg_clk`` after ``rst_n`` alone and after ``reg_rst_n`` alone. Every
       access must complete, the written values read back, and a stream with
       ``bf_sof`` must then give no output, which shows that the ``clk`` side
       took ``enable`` = 0 and not an older or default copy. Then a
       ``CONTROL`` write of 0, a ``FRAME_ERRORS`` read and a ``STATUS`` read,
       each with ``reg_req`` held high through a ``reg_rst_n`` asserted 5 ns
       after the request rises or 5 ns after each ``reg_clk`` edge of its
       transfer in flight, up to the edge before ``reg_ack``. Each access must
       be acknowledged once, after the reset. The write must take effect over
       the reset values as above, ``FRAME_ERRORS`` must return the count from
       before the reset, and ``STATUS`` exactly ``synced``
     - R3
   * - ``test=reset_sweep``
     - ``rst_n`` asserted in each ``clk`` cycle of a ``FRAME_ERRORS`` read,
       and ``reg_rst_n`` in each cycle of a ``CONTROL`` write that carries a
       clear, each at three phases between the clocks. The design must then
       work normally
     - R4, R8
   * - ``test=min_reset``
     - each reset for 160 ns alone and together, including the first reset
       from the start state, then each of them in each ``clk`` cycle of a
       ``CONTROL`` write. ``rst_n`` alone is asserted just after a rising
       edge that sent an output beat, so that the outputs are judged before
       any edge in reset. The design must synchronize afterwards, pass a
       short stream and read back its registers
     -
   * - ``test=first_access``
     - a register access in the first ``reg_clk`` cycle after each reset, a
       stream running through ``reg_rst_n``, and beats with ``bf_sof`` in
       the first five ``clk`` cycles after ``rst_n`` and after both resets,
       which must be discarded together with the rest of their frame. A
       ``STATUS`` read raised in each of the first eight ``reg_clk`` cycles
       after ``reg_rst_n``, the early ones while the push of the reset values
       is pending, must return exactly ``synced``. After ``rst_n`` the read
       of the first cycle must return exactly ``main_reset`` and ``pending``,
       those from the fourth cycle on exactly 0, and those between either
     - R8
   * - ``test=flags``
     - a constant power on every channel, with at most one impulse in any
       window, for two frames of warm-up and two flagged frames. The flags,
       the substitutes and the counters are computed in the bench (section
       1.4). ``K_SAMPLE`` and ``K_CHANNEL`` take the pairs 0x50 and 0x08,
       0x00 and 0x21, 0xFF and 0x5E (with bypass), and 0x2D and 0x93 (after
       a clear), and the counters are read after each.
       The last warm-up beat arrives during a ``STATUS`` read, after the
       counter snapshot, and must not show as warm in that read
     -
   * - all runs
     - the checks of section 2
     -

The outcomes accepted in the sweeps are those of the interface
specification (section 3.4) and are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - event
     - accepted outcome
   * - ``rst_n`` during a counter read of N
     - the read completes before the reset ends and returns N or 0, and N
       if ``reg_ack`` was seen before the reset
   * - ``reg_rst_n`` during a write with clear
     - the write completes, after the reset unless ``reg_ack`` was seen
       before it, and the counter reads 0. The registers read their reset
       values, and synchronization is kept
   * - ``rst_n`` during a ``CONTROL`` write
     - the write completes, and the written value reaches the ``clk`` side
       when it leaves reset
   * - ``reg_rst_n`` or both resets during a ``CONTROL`` write
     - the write completes after the reset and its value reaches the ``clk``
       side, with the other registers at their reset values. If ``reg_ack``
       was seen before the reset, every register reads its reset value
   * - read of ``STATUS`` while ``main_reset`` is 1
     - exactly ``main_reset`` and ``pending`` set
   * - read of ``STATUS`` served by a transfer
     - ``pending`` and ``main_reset`` at 0, also when the read waited for a
       push
   * - access in the first ``reg_clk`` cycle after ``reg_rst_n``
     - served after the push of the reset values, counters kept

4. Figures
==========

The workload run prints two figures. The throughput counts every output beat
of the run and divides four samples per beat by the time from the first to
the last output beat plus one period. With no idle cycle it is 4 / 8.47 ns
= 472.3 Msamples/s. The latency is the largest output cycle minus input
cycle seen. The figures and their goals are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - figure
     - unit
     - goal
   * - ``msamples_per_s``
     - Msamples/s
     - at least 472
   * - ``latency_cycles``
     - ``clk`` cycles
     - at most 26

5. Coverage and mutants
=======================

The runs reach 100% of the lines and branches of both levels. The one
exclusion is the default item of the register file's access state, whose
fourth code no reset or transition writes. The probe testbench forces that
code and checks the recovery from it (section 1.6). The mutant bars pass at both
levels (30 of 30 and 16 of 20 in control logic for the lane, 29 of 30 and
19 of 20 for the top, in the sign-off runs of lane-route-13 and
top-route-5), and the mutants that survive are listed in the table below
with the reason that no bench run can catch them. In top-route-5 the
sign-off set the ``median_read`` mutant of lane 2 aside by its own rule, as
a change of an unused read, and drew another in its place, so the top's
control score rose from 18 to 19 of 20 with the same bench.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - mutant
     - reason
   * - lost reset of ``window_valid``, ``out_flag_valid``,
       ``out_median_valid`` and ``out_flag`` (lane), and of
       ``u_lane0.beat_valid`` (top)
     - each loads from a register that is already reset, and the lane
       reset from the top's synchronizer lasts at least two edges, so the
       register holds 0 by the first edge in reset. The difference shows
       only at the lane pins while every consumer is in reset
   * - ``median_read`` stuck at 0 in lane 2
     - lane 2's stored median has no load at the top, so the missed read
       changes no output
   * - bit 27 of ``FLAGGED_SAMPLES1`` stuck at 0
     - reaching it takes 2^27 flagged samples, about 1.1 s of traffic
   * - enable of the stored-median fetch gate stuck at 1 in lane 1
       (release 1.2 draw)
     - the fetch register then loads the median memory's read register in
       every cycle, and that register changes only on a read. The next read
       of the median memory after the stored-median read comes on beat 2 of
       the next block, after the first beat has taken the fetched value, so
       the same value is taken

On the patched sources of release 1.2, in runs of the groups lock, design,
bench, coverage and mutants of its two sign-off configurations, the runs
again reach 100% of the lines (154 and 429) and branches (41 and 154) of the
lane and the top, with the same exclusion. The lane catches 30 of 30 mutants and 16 of 20 in
control logic, with the same four lost resets surviving. The top catches 28
of 30 and 18 of 20. Its draw holds two mutants of the MAD floor, the zero
test stuck at 0 in lane 1 and inverted in lane 3, which the workload run
catches. The top's survivors are bit 27 of ``FLAGGED_SAMPLES1``, the fetch
gate enable of lane 1, the lost reset of ``u_lane0.beat_valid`` and the
``median_read`` mutant of lane 2, which this run did not set aside. The
lane's draw holds no mutant of the floor, so the faults below stand for it.

The lane's sign-off configuration of release 1.2 plants the faults in the
table below in the patched RTL, and the bench must fail on each. The last
column gives a sample of madfloor.case that tells each fault apart. In the
run of the faults each one failed ``test=workload`` first, and
``test=madfloor`` failed on each as well.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - fault
     - change
     - caught at
   * - ``floor_removed``
     - no floor, the rule of release 1.1
     - MAD 0, ``K_SAMPLE`` 0x10, deviation 1
   * - ``zero_as_two``
     - a MAD of 0 read as 2
     - MAD 0, ``K_SAMPLE`` 0x10, deviation 2
   * - ``floor_two``
     - MADs of 0 and 1 read as 2
     - MAD 1, ``K_SAMPLE`` 0x10, deviation 2
   * - ``floor_every``
     - bit 0 set on every MAD (``mad | 1``)
     - MAD 2, ``K_SAMPLE`` 0x10, deviation 3
   * - ``zero_test_bit_one``
     - the zero test on bit 1 alone, a MAD of 4 read as 5
     - MAD 4, ``K_SAMPLE`` 0x10, deviation 5

The derivative's two configurations, run with the groups lock, design,
bench, mutants and coverage, reach 100% of the lines (154 and 429) and
branches (41 and 154) of the lane and the strip with the product's
exclusion. The lane catches 30 of 30 mutants and 16 of 20 in control
logic, and the strip 29 of 30 and 19 of 20. The survivors are those of
the table above: the four lost resets of the lane, and at the strip bit 27
of ``FLAGGED_SAMPLES1`` and the lost reset of ``u_lane0.beat_valid``. An
earlier run of the same sources drew the fetch gate enable of lane 1 at the
strip, which survived for the reason given above.

The mended strip of release 1.2.1, run with the groups lock, design, bench,
coverage and mutants of rfi_flagger_eco2, reaches 100% of its 447 lines and
160 branches with the same exclusion, and catches 29 of 30 mutants and 19 of
20 in control logic. The survivors are bit 27 of ``FLAGGED_SAMPLES1`` and
the lost reset of ``u_lane0.beat_valid``. With the same patch the
derivative's strip reaches 100% of 447 lines and 160 branches and catches
28 of 30 and 18 of 20. Its new draw left the fetch gate enable of lane 1 and
the ``median_read`` mutant of lane 2 surviving beside those two, for the
reasons in the table above, and its lane catches 30 of 30 and 16 of 20 as
before.

6. Not covered
==============

The bench does not cover the following.

* The flagging function with a MAD above 0 is judged only through the case
  files, and so only as far as the model's cases reach. The other directed
  runs judge pass-through in warm-up.
* A request lowered during a ``reg_rst_n`` that meets its transfer, and a
  request still high after ``reg_ack`` when ``reg_rst_n`` ends. The host
  keeps ``reg_req`` high through every reset until the ``reg_ack`` that
  follows it, and lowers it within two periods of ``reg_ack``, which is
  shorter than any reset.
* Window lengths other than 16 and 12, scan shift and capture, and
  ``scan_out``, which is not judged in functional runs.
* The port latencies of the lane (3 and 7 cycles), which are not visible at
  the top ports.
