.. ---------------------------------------------------------------------------
.. plan.rst    Dragonera-RFI specification
.. ---------------------------------------------------------------------------

=============================
Dragonera-RFI specification
=============================

1. Design
=========

Dragonera-RFI flags radio-frequency interference in one beam of the
beamformer back-end chip. Each chip handles 2,048 channels of 195 kHz, which
arrive as four adjacent channels of 12-bit power per cycle of ``clk`` at
118 MHz. For every channel the flagger keeps the last 16 samples in a sorted
window, flags a sample that lies more than a programmed multiple of the
median absolute deviation (MAD) from the channel's time median, flags a
channel whose time median stands out from the median of its five
neighbours, replaces each flagged sample by its frequency median, and sends
four samples and four flags per cycle to the packetizer. The ports, the
registers and every case in which two requests meet are given in the
interface specification.

The design has two levels. The partition ``rfi_lane`` is hardened once and
placed four times as ``u_lane0`` to ``u_lane3``, west to east. Lane n handles
channel c when c mod 4 = n. The top ``rfi_flagger`` holds the shared logic:
input registers and sequencer, frequency median, channel test, substitution,
output stage and register file. The kit is IHP SG13G2, and each lane holds
four of the kit's single-port memories RM_IHPSG13_1P_512x64_c2_bm_bist.

2. Data flow
============

2.1 Input order
---------------

A frame holds 512 channel groups. Group k (channels 4k to 4k+3) arrives as a
block of eight beats at time indices t to t+7, then group k+1 follows at the
same time indices. After group 511 the next frame begins with group 0 at
t+8. The beamformer delivers 400 Msamples/s on a port that carries four
samples per cycle, 472 Msamples/s at 8.47 ns, so about one cycle in seven is
idle. The stream cannot stall, so the flagger has no back-pressure and every
stage takes one beat per cycle.

2.2 Pipeline and latency
------------------------

The latency from a beat at the ``bf_`` pins to the same beat at the ``pk_``
pins is 11 cycles, fixed, for every idle pattern. The stages are listed in
the table below, counted as register stages from the pins.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - cycle
     - sample flag path
     - median path
   * - 1
     - top input register
     -
   * - 2
     - lane input register
     -
   * - 3
     - window update
     -
   * - 4
     - median, deviations
     - lane median output register
   * - 5
     - pair maxima
     - top receive register
   * - 6
     - minimum, MAD
     - frequency median, first stage
   * - 7
     - threshold product
     - frequency median, second stage
   * - 8
     - compare, lane flag output register
     - channel test, first stage
   * - 9
     - top receive register
     - channel test, second stage
   * - 10
     - substitution
     -
   * - 11
     - output register
     -

The limit for the latency is 26 cycles, so 15 cycles are spare. At the lane
ports the time median appears 3 cycles and the sample flag 7 cycles after the
beat (interface specification, section 2.4). The inner stages of the lane
and of the top may be arranged differently as long as these port latencies
hold.

2.3 Throughput
--------------

One beat of four samples is accepted and sent in every cycle, so the
throughput is 4 / 8.47 ns = 472.3 Msamples/s, above the 472 Msamples/s
required. The sustained workload of the testbench measures it.

3. Function
===========

The function is defined for a window length L (``WINDOW_LENGTH``, 12 to 16,
16 as built). Every constant follows from L. All values are unsigned
integers. The reference model in model/ is the executable form of this
section.

3.1 Window
----------

Each channel has a window of L entries, each a 12-bit value and an age from
0 to L-1. The ages of a window are always a permutation of 0 to L-1, and the
entries are kept sorted by value. For every accepted beat the window of each
of its four channels is updated:

1. the entry of age L-1 is deleted,
2. the age of every other entry is increased by 1,
3. the new sample is inserted with age 0, above every entry of equal value.

The time median m of a channel at a time index is the entry at sorted
position h = floor((L-1)/2), counted from 0, of the window after that
index's sample has been inserted. For L = 16, h = 7, and for L = 12, h = 5.

3.2 Median absolute deviation
-----------------------------

With the sorted values x[0] to x[L-1] and the median m = x[h], the
deviations below the median are A[i] = m - x[h-i] for i = 0 to h, and those
above it are B[j] = x[h+1+j] - m for j = 0 to L-h-2. Both lists ascend, and
A[0] = 0. The MAD is the lower median of all L deviations, the deviation of
rank h (counted from 0) in ascending order. Because the lists are sorted,
it equals the minimum of max(A[i], B[h-1-i]) for i = 0 to h-1 and of A[h].
For L = 16 this is the minimum of max(A[i], B[6-i]) for i = 0 to 6 and of
A[7], and for L = 12 the minimum of max(A[i], B[4-i]) for i = 0 to 4 and of
A[5]. Pairing A[i] with B[7-i] would return the deviation of rank 8, which
is wrong: in a window of eight 100s, seven 101s and one 140 the MAD is 0.

3.3 Sample rule
---------------

A sample x of a channel is flagged by the sample rule when

    16 x abs(x - m) > k_sample x max(MAD, 1)

where m and MAD are those of the window after x was inserted and k_sample is
the unsigned 4.4 value in ``K_SAMPLE``. The MAD counts as at least one LSB.
In a window with a MAD of 0 a sample is therefore flagged when
16 x abs(x - m) > k_sample, which at the reset value of 5.0 takes a
deviation of 6 or more. At a k_sample of 0 every sample that differs from
the median is flagged, as before.

The floor is new at release 1.2 (section 9). Without it a MAD of 0 flagged
every sample that differed from the median at any k_sample, and a window of
mostly equal values has a MAD of 0. In a window of nine 100s and seven 101s,
for example, every 101 was flagged. The sample-rule flags of two streams at
the reset k_sample are listed in the table below, with those that come from
a window with a MAD of 0. The workload is the testbench's workload case over
its flagged frames. The dither stream holds a constant power on every
channel with one LSB added to about seven samples in sixteen, over two
flagged frames. The figures were counted by the reference models of both
releases, with ``make eco1-tree`` and then
``python3 eco/eco1/mad_zero_flags.py --before model --after build/eco1/model
--workload tests/cases/workload.case``.

.. list-table::
   :header-rows: 1
   :widths: 16 16 17 17 17 17

   * - stream
     - samples
     - flags, 1.1
     - MAD 0, 1.1
     - flags, 1.2
     - MAD 0, 1.2
   * - workload
     - 20,480
     - 737
     - 280
     - 703
     - 246
   * - dither
     - 32,768
     - 12,743
     - 12,743
     - 0
     - 0

The 34 workload flags that the floor removes lie 1 to 4 LSB from the
median. The 246 that remain lie 6 LSB or more from it, in windows that hold
a run of held samples or a requantized sub-band.

3.4 Frequency median
--------------------

The frequency median f of channel c at a time index is the median (the third
of five in ascending order) of the time medians of channels c-2 to c+2,
taken as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - neighbour
     - time median used
   * - c-2, c-1, c, c+1, c+2 in the same group
     - the current time median at the same time index
   * - c-2, c-1 in the previous group
     - the time median at the same time index, kept by the top for the
       previous group in an eight-entry buffer indexed by the beat within the
       block
   * - c+1, c+2 in the next group
     - the stored time median: the entry at position h of the neighbour's
       window as last written, after its last beat one frame earlier (time
       index t-1 for a block at t to t+7)
   * - below channel 0 or above channel 2047
     - mirrored at the band edge: channel -j reads channel j and channel
       2047+j reads channel 2047-j

The next group's samples have not arrived when a block is processed, and the
stream gives no bound on when they will, so the stored medians keep the
latency fixed (design review finding R1). Lanes 0 and 1 read them from
memory and send them on ``out_stored_median``.

3.5 Channel rule
----------------

Channel c is flagged by the channel rule at a time index when

    16 x abs(m_c - f_c) > k_channel x f_c

with k_channel the unsigned 4.4 value in ``K_CHANNEL``.

3.6 Flags and substitution
--------------------------

A sample is flagged when either rule flags it. ``pk_flag[i]`` is that flag,
and a flagged sample is replaced by its frequency median f on ``pk_data``
unless ``bypass`` is 1, in which case every sample passes unchanged and the
flags are still sent. During warm-up every flag is 0, every sample passes
unchanged and no flag is counted. While ``enable`` is 0 no beat is accepted
(interface specification, section 4.1).
Frame errors are counted whenever the flagger is synchronized, warm-up
included.
``FLAGGED_SAMPLESn`` counts the samples of lane n flagged by the sample rule
and ``FLAGGED_CHANNELS`` the samples flagged by the channel rule, whatever
``bypass`` is.

4. Warm-up and synchronization
==============================

After synchronization (interface specification, section 4.1) the group and
frame are counted from the beats. In the first frame the lanes ignore the
memory contents: the first beat of each block seeds the window with L copies
of its sample at ages 0 to L-1, which is the window after that beat. No
memory clear is needed, and uninitialized memory never reaches a result.
Flags and substitution are held off for the first two frames, after which
every window holds L real samples and every stored median comes from a real
window. A ``bf_sof`` at an unexpected beat resynchronizes the flagger and
repeats the warm-up (interface specification, section 4.2).

5. Clocks and resets
====================

5.1 Clocks
----------

The clocks are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - clock
     - period
     - use
   * - ``clk``
     - 8.47 ns
     - the data path, both levels
   * - ``reg_clk``
     - 40 ns
     - register file, asynchronous to ``clk``

In the scan shift mode both clocks run at 40 ns and are timed together.

5.2 Crossings
-------------

The two domains meet only in the configuration transfer of the interface
specification, section 3.3. The request and the acknowledge each pass a
two-stage synchronizer. The transfer data and the counter snapshot are held
stable by the handshake and captured under an enable that follows from a
synchronizer of the same transfer. The flip-flops that hold transfer data or
the snapshot have no reset, so a reset of one side never changes data that
the other side is capturing (design review finding R4). Only the request,
the acknowledge and their synchronizers are reset.

The ``rst_n`` pin also clears one flip-flop of the ``reg_clk`` domain
asynchronously, the first of ``u_main_status_sync``. The register file reads
it only through the two stages behind it, as ``main_reset``
(``STATUS.main_reset``), so that every input of its state, read and
master-copy logic other than the host port changes on an edge of
``reg_clk``. A read or write that meets ``rst_n`` therefore completes in one
of the ways that interface section 3.4 gives, and never in a mixture of
them. ``rst_n`` also clears the first stage of the acknowledge
synchronizer at once, so an acknowledge that ``rst_n`` cuts short never
reaches the register file, and a snapshot that a reset has cut short is
never read (design review finding R8). An acknowledge that reached the last
stage of the synchronizer earlier belongs to a snapshot that was complete
before the reset. No other signal that a reset asserts asynchronously
reaches the other domain except through a synchronizer: the request and
the acknowledge pass their own, and the transfer data and the snapshot
have no reset.

5.3 Resets
----------

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain, inside a synchronizer wrapper at the top.
The synchronized ``rst_n`` drives all four lanes, so they leave reset on the
same edge. A synchronized reset is also held inactive while ``scan_en`` is
1. The minimum length of each reset follows from the longest chain that it
must clear, counted in periods of the slowest clock that the chain runs on.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - reset
     - chain to clear
     - length
   * - ``rst_n``
     - ``u_main_status_sync`` in the ``reg_clk`` domain, whose first stage is
       cleared at once and holds the reset for the two stages behind it
       whatever its length (2 periods), and one period of phase between the
       clocks
     - 3 x 40 ns
   * - ``reg_rst_n``
     - its own release synchronizer (2 periods), the acknowledge
       synchronizer (2 periods of ``reg_clk``, cleared by the same reset) and
       one period of phase
     - 3 x 40 ns
   * - both together
     - the longer of the two
     - 3 x 40 ns

The specified minimum is 160 ns for each reset, alone or together, which
adds one period of ``reg_clk`` of margin to 120 ns and also covers the
two-stage ``clk`` synchronizer (17 ns). The ``clk`` domain needs no more,
because every ``clk`` flip-flop is reset asynchronously.

6. Memories
===========

Each lane has ceil(L/4) memories, 4 for L from 13 to 16 and 3 for L = 12.
Memory m holds window entries 4m to 4m+3 in sorted order, 16 bits each (the
12-bit value in bits 11:0 and the 4-bit age in bits 15:12), at the address
of the channel group. The memories sit behind the wrapper ``sram_512x64``,
which ties the built-in test inputs inactive, writes every bit, ties
``A_DLY`` to 1, holds ``A_MEN`` low while ``scan_en`` is 1, and registers
``A_DOUT`` in flip-flops placed at the memory pins.

During a block the window is held in a 256-bit register and updated on every
beat. The window of the next group is read ahead into a prefetch register,
and a 2:1 selection takes the prefetch register on the first beat of a
block. The finished window is written back in the cycle after the last beat
of its block. The memory that holds entry h is also read once per block, for
the stored median of the group after next. The operations of one block are
listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - operation
     - when
     - address
   * - write-back
     - the cycle after the last beat of block k
     - k
   * - prefetch read, every memory
     - beat 2 of block k
     - k+1
   * - stored-median read, memory of entry h
     - beat 4 of block k
     - k+2

A write falls in the first cycle of a block or in an idle cycle, and the
reads on beats 2 and 4, so no two operations meet and a single-port memory
serves.

7. Window length
================

Window length moves the size most. The plan is 16, and 12 to 16 is accepted
after trial synthesis. Throughput and latency do not change with it. The
window length chosen and the cell counts that decided it are recorded in
the runs.

The lane synthesized to 7,207 cells at L = 16, buffers and ties aside,
against an estimate of 16,000 (run lane-place-2), so L stays at 16. That
estimate of about 16,000 cells per lane was made with ``WINDOW_LENGTH`` at
16, the top of its range, and the built lane has 7,303 cells, buffers and
ties aside (run lane-route-11), with nothing padded or cut.

7.1 Derivative at L = 12
------------------------

Release 1.3 adds a derivative at L = 12 beside the product, built from the
same sources. Its lane ``rfi_lane_w12`` holds three memories and its strip
``rfi_flagger_w12`` four such lanes. It has release 1.2's sample rule, and
only what follows from L differs from the product, as listed in the table
below. Clocks, modes, ports, pin sides, scan chains, resets, the register
map, the warm-up of two frames, the throughput of four samples a cycle and
the latency are the product's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - rfi_lane_w12, rfi_flagger_w12
     - rfi_lane, rfi_flagger
   * - window length L
     - 12
     - 16
   * - entry deleted at each update
     - age 11
     - age 15
   * - time median h
     - sorted entry 5
     - sorted entry 7
   * - MAD, rank among the L deviations
     - 5
     - 7
   * - memories per lane
     - 3
     - 4
   * - ``ID``
     - 0x5246010C
     - 0x52460110
   * - lane cells, buffers aside (trial synthesis)
     - 6,254
     - 7,717

The derivative's RTL, reference model and testbench are not kept as files
of their own. The build applies the patches of derivative/w12/ to a copy of
the release sources after those of release 1.2, and the derived generator
writes the derivative's cases to tests/cases/w12/. The lane's default
``WINDOW_LENGTH`` and the strip's constant are both 12, since a hardened
lane stands in the strip without a parameter override. The derivative's
floorplan, outline and placed figures are given in the Dragonera-RFI
physical implementation plan, section 9.

8. Floorplan, power and clocking
================================

The floorplan of both levels, the power grid, the clock structure and the
port budgets of the lane are specified, with their sizes and margins
derived, in the Dragonera-RFI physical implementation plan.

Static IR drop is judged with the supply fed where the chip feeds it. The
lane is fed at its TopMetal1 supply pins, which the strip's TopMetal2 straps
reach through vias. The strip is fed at the west and east ends of every
TopMetal2 strap, 2 um inside the die edge, which gives 40 points for each
of VDD and VSS on the 6,106.24 x 1,221.32 um strip (20 straps a net at a
60 um pitch).

9. Changes
==========

The releases that changed this specification are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - release
     - section
     - change
   * - 1.2
     - 3.3
     - The sample rule counts the MAD as at least one LSB. The channel rule,
       the counters, the latency, the throughput and the register map,
       ``ID`` included, are unchanged. The change is made in metal only on
       the routed lane of release 1.1.
   * - 1.3
     - 3.1, 3.2, 7.1
     - The derivative at L = 12 is added beside the product, which is
       unchanged. Its figures at 12 are given where a section gave them
       for 16.
