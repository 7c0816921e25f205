.. ---------------------------------------------------------------------------
.. interface.rst    Ports, registers and transfer outcomes
.. ---------------------------------------------------------------------------

=====================================
Dragonera-RFI interface specification
=====================================

1. Overview
===========

The flagger ``rfi_flagger`` receives one beam from the beamformer on the
``bf_`` port, four adjacent channels of 12-bit power per cycle of ``clk``,
and sends the same four channels to the packetizer on the ``pk_`` port, with
flagged samples replaced and a flag for each channel. A register port on its
own clock ``reg_clk`` holds the configuration, the status and the counters.
This document gives everything that can be seen at the ports and in the
registers. The function behind it is specified in the plan (sections 2 to 5).

2. Ports
========

2.1 Top level
-------------

The ports of ``rfi_flagger`` are listed in the table below. Every output is
driven by a flip-flop.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 10 56

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     - 
     - main clock, 118 MHz (8.47 ns)
   * - ``rst_n``
     - in
     - 1
     - async
     - main-domain reset, active low
   * - ``reg_clk``
     - in
     - 1
     - 
     - register-port clock, 25 MHz (40 ns), asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register-domain reset, active low
   * - ``bf_valid``
     - in
     - 1
     - ``clk``
     - a beat is present
   * - ``bf_sof``
     - in
     - 1
     - ``clk``
     - the beat is the first of a frame (group 0, time index 0 of the block)
   * - ``bf_data``
     - in
     - 48
     - ``clk``
     - channel 4k+i in bits 12i+11 to 12i, unsigned power
   * - ``pk_valid``
     - out
     - 1
     - ``clk``
     - an output beat is present
   * - ``pk_sof``
     - out
     - 1
     - ``clk``
     - the output beat carries the beat that had ``bf_sof``
   * - ``pk_data``
     - out
     - 48
     - ``clk``
     - the four samples, same lane order as ``bf_data``
   * - ``pk_flag``
     - out
     - 4
     - ``clk``
     - bit i flags the sample in bits 12i+11 to 12i
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - access request, four-phase
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - ``reg_clk``
     - byte address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - access complete, four-phase
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data, valid while ``reg_ack`` is high after a read, else 0
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 8
     - 
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - 
     - scan chain outputs

2.2 Beamformer stream
---------------------

The stream is valid-only and never stalls. A frame holds 512 channel groups.
Group k carries channels 4k to 4k+3 and arrives as a block of eight
consecutive beats at time indices t to t+7. The next group follows at the
same eight time indices. After group 511 the next frame starts with group 0
at time index t+8. ``bf_sof`` is 1 on the first beat of a frame and 0 on every
other beat. Idle cycles (``bf_valid`` low) may fall anywhere, inside a block
or between blocks, and change no result. ``bf_sof`` and ``bf_data`` are
ignored while ``bf_valid`` is low.

2.3 Packetizer stream
---------------------

Every beat that is accepted (section 4.1) appears on the ``pk_`` port exactly
11 cycles after it was present at the ``bf_`` port, whatever the idle
pattern, so ``pk_valid`` is ``bf_valid`` delayed by 11 cycles from
synchronization on. Beats that are not accepted give no output beat.
``pk_sof`` is ``bf_sof`` of the same beat. ``pk_data`` carries the four
samples, each unchanged or replaced by its frequency median, and ``pk_flag``
the four flags (plan, section 3.6). While ``pk_valid`` is low, ``pk_sof``,
``pk_data`` and ``pk_flag`` are 0.

From release 1.2 the sample rule counts a MAD of 0 as one LSB (plan,
section 3.3). A sample at most k_sample LSB from the median of a window
whose MAD is 0 is then no longer flagged, replaced or counted in
``FLAGGED_SAMPLESn``. At the reset ``K_SAMPLE`` of 5.0 that covers
deviations of 1 to 5 LSB. Every other beat appears as at release 1.1.

2.4 Partition
-------------

The ports of the partition ``rfi_lane`` are listed in the table below. Lane
n handles the channels 4k+n. Every data input is captured in a flip-flop at
the lane boundary and every output is driven by one. Latencies count rising
edges of ``clk`` from the cycle in which ``in_valid`` is 1 at the lane pins
to the cycle in which the output is valid at the lane pins.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - main clock
   * - ``rst_n``
     - in
     - 1
     - reset, active low, synchronized by the top
   * - ``in_valid``
     - in
     - 1
     - a beat is present
   * - ``in_sample``
     - in
     - 12
     - the sample of channel 4k+n
   * - ``in_group``
     - in
     - 9
     - the group k of the beat
   * - ``in_first``
     - in
     - 1
     - the first beat of a block
   * - ``in_seed``
     - in
     - 1
     - the beat belongs to the first frame after synchronization
   * - ``in_warm``
     - in
     - 1
     - warm-up is complete and flagging is enabled
   * - ``cfg_sample_k``
     - in
     - 8
     - sample threshold k_sample, unsigned 4.4, static while beats flow
   * - ``out_median_valid``
     - out
     - 1
     - ``in_valid`` delayed by 3 cycles
   * - ``out_median``
     - out
     - 12
     - time median of the window after the beat, latency 3
   * - ``out_stored_median``
     - out
     - 12
     - stored time median of channel 4(k+1)+n, with ``out_median``
   * - ``out_flag_valid``
     - out
     - 1
     - ``in_valid`` delayed by 7 cycles
   * - ``out_flag``
     - out
     - 1
     - sample flag of the beat, 0 unless ``in_warm`` was 1, latency 7
   * - ``out_sample``
     - out
     - 12
     - ``in_sample`` of the beat, latency 7
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs

``in_group``, ``in_first``, ``in_seed`` and ``in_warm`` are read only when
``in_valid`` is 1. The outputs other than the two valid signals are 0 when
their valid signal is 0.

3. Registers
============

3.1 Access protocol
-------------------

An access is a four-phase handshake on ``reg_clk``. The host sets
``reg_write``, ``reg_addr`` and, for a write, ``reg_wdata``, then raises
``reg_req`` and holds all four until it sees ``reg_ack`` high. It then lowers
``reg_req``, and the flagger lowers ``reg_ack`` after it sees ``reg_req``
low. The host starts the next access only after it has seen ``reg_ack`` low.
``reg_ack`` rises within 20 periods of ``reg_clk`` after ``reg_req`` rises,
or after the release of a reset that the access meets, and falls on the
first edge of ``reg_clk`` at which ``reg_req`` is low.
Addresses are byte addresses of 32-bit words and are decoded in full. An
address that the map does not list, an unaligned one included, reads 0, and a write to it is ignored, with a normal acknowledge.

3.2 Register map
----------------

The registers are listed in the table below. Reset values apply after
``reg_rst_n`` for the configuration and after ``rst_n`` for the counters and
status.

.. list-table::
   :header-rows: 1
   :widths: 8 20 8 64

   * - addr
     - name
     - access
     - content
   * - 0x00
     - ``ID``
     - RO
     - 0x5246_01LL, LL = the window length (0x10 for 16, 0x0C for 12)
   * - 0x04
     - ``CONTROL``
     - RW
     - bit 0 ``enable`` (reset 1), bit 1 ``bypass`` (reset 0), bit 2
       ``clear`` (write 1 to clear every counter, ``FRAME_ERRORS``
       included, reads 0)
   * - 0x08
     - ``K_SAMPLE``
     - RW
     - bits 7:0, sample threshold k_sample, unsigned 4.4 (reset 0x50, 5.0)
   * - 0x0C
     - ``K_CHANNEL``
     - RW
     - bits 7:0, channel threshold k_channel, unsigned 4.4 (reset 0x08, 0.5)
   * - 0x10
     - ``STATUS``
     - RO
     - bit 0 ``synced``, bit 1 ``warm``, bit 2 ``main_reset``, bit 3
       ``pending`` (section 3.4)
   * - 0x20
     - ``FLAGGED_SAMPLES0``
     - RO
     - samples of lane 0 flagged by the sample rule
   * - 0x24
     - ``FLAGGED_SAMPLES1``
     - RO
     - the same for lane 1
   * - 0x28
     - ``FLAGGED_SAMPLES2``
     - RO
     - the same for lane 2
   * - 0x2C
     - ``FLAGGED_SAMPLES3``
     - RO
     - the same for lane 3
   * - 0x30
     - ``FLAGGED_CHANNELS``
     - RO
     - samples flagged by the channel rule, all lanes
   * - 0x34
     - ``FRAME_ERRORS``
     - RO
     - ``bf_sof`` mismatches (section 4.2)

Unused bits read 0. The counters are 32 bits wide and wrap. A counter counts
an output beat in the cycle in which the beat leaves the substitution stage,
so once the stream has been idle for 16 cycles every counter holds the exact
count of the beats that have left ``pk_``.

3.3 Configuration transfer
--------------------------

The register file in the ``reg_clk`` domain holds the master copy of
``enable``, ``bypass``, ``k_sample`` and ``k_channel``. The ``clk`` domain
works from its own copy, which is loaded by a transfer: a request and an
acknowledge, each through a two-stage synchronizer, with the transfer data
held stable from the request until the acknowledge returns. A transfer
always carries the whole master copy, and also a counter clear and a
request for a counter snapshot. The ``clk`` side loads the copy, applies the
clear, and takes the snapshot of the counters and of ``synced`` and
``warm``, all on one edge, and then raises the acknowledge. The register file
starts a transfer only while the synchronized acknowledge is low.

Accesses are served as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - access
     - outcome
   * - read ``ID``, ``CONTROL``, ``K_SAMPLE``, ``K_CHANNEL``, unmapped
     - answered from the master copy, with no transfer
   * - write ``CONTROL``, ``K_SAMPLE``, ``K_CHANNEL``
     - the master copy is updated, then a transfer carries it (with the clear
       if bit 2 was written as 1), and ``reg_ack`` rises after the transfer
       is acknowledged
   * - write ``ID``, ``STATUS``, a counter, unmapped
     - ignored, acknowledged with no transfer
   * - read ``STATUS`` or a counter
     - a transfer takes a snapshot, and the read returns it

A configuration change therefore takes effect for every beat that enters
``bf_`` after ``reg_ack`` rises. A beat that enters while the access is in
progress may be processed with either value. The ``clk`` copy loads on one
edge and each field acts at its own pipeline stage, so a beat that is still
in the pipeline at that edge may be processed with the old or the new value
of each field.

3.4 Requests that meet
----------------------

The outcome of every case in which two events meet on one register or
resource is given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - case
     - outcome
   * - counter clear and counter increment on the same ``clk`` edge
     - the clear wins, the counter becomes 0 and that increment is lost
   * - the ``clk`` copy is stale (after either reset) when a host access
       arrives
     - the register file first completes a transfer of the whole master
       copy, then serves the access. A write therefore completes only after a
       transfer that includes it
   * - a write arrives while a transfer is in flight
     - the access waits until the transfer completes, then is served with a
       transfer of its own
   * - read of a counter or ``STATUS`` while the ``clk`` domain is in reset
       (``main_reset`` is 1)
     - completes with no transfer. Counters read 0, ``synced`` and ``warm``
       read 0, ``main_reset`` reads 1. The snapshot is never used
   * - write while the ``clk`` domain is in reset
     - the master copy is updated and the access completes with no transfer.
       The copy is pushed when the domain leaves reset
   * - ``rst_n`` asserted while a transfer is in flight
     - the register file marks the copy stale and completes the host access
       on the first edge of ``reg_clk`` at which it sees either the transfer's
       acknowledge or ``main_reset``. An acknowledge that had reached the last
       stage of its synchronizer when ``rst_n`` fell gives the snapshot taken
       before the reset. Otherwise the access completes as one during reset (a
       counter reads 0). A snapshot that the reset cut short is never returned
   * - ``reg_rst_n`` asserted while a transfer is in flight
     - the reset withdraws the request and ends the access without
       ``reg_ack``. The ``clk`` side has taken either the whole transfer or
       none of it, so a clear that it carried may or may not have been
       applied, and it runs on with the copy it holds until the reset values
       are pushed. A request that is still high when the reset ends is
       served as in the next row
   * - ``reg_req`` high when ``reg_rst_n`` ends
     - the access is served once, as a new access, after the transfer of the
       reset values (while the ``clk`` domain is in reset, as an access during
       that reset). This holds whatever the reset met, a transfer in flight
       or an access already acknowledged included. A write therefore takes
       effect over the reset values, and a read of a counter or ``STATUS``
       returns a snapshot taken after the reset
   * - ``bf_sof`` at an unexpected beat
     - see section 4.2
   * - two accesses
     - cannot meet, because the handshake orders them

``STATUS.pending`` is 1 while the ``clk`` copy is stale, while the ``clk``
domain is in reset, or while a push is in flight. A ``STATUS`` read that is
served by a transfer takes its value when that transfer is acknowledged. By
then any push that the read waited for is complete, and the read's own
transfer has carried the whole master copy, so ``pending`` reads 0 in it.
``pending`` therefore reads 1 only together with ``main_reset``, in a
read that is served with no transfer or that ``rst_n`` cuts short.
``STATUS.main_reset`` rises on the first or second rising edge of
``reg_clk`` after ``rst_n`` falls, and falls on the third edge after the
release of ``rst_n``. The register file takes every decision on these edges,
so an access that meets ``rst_n`` has exactly one of the outcomes above.

4. Operation at the ports
=========================

4.1 Synchronization and warm-up
-------------------------------

After ``rst_n`` is released the ``clk`` domain discards every beat until its
configuration copy has been loaded by the first transfer, and then until the
first beat with ``bf_sof`` while ``enable`` is 1. That beat is the first
accepted beat, and from it on every beat is accepted and counted in groups
and frames. For the first two frames (16 spectra) after synchronization,
warm-up, samples pass unchanged and every flag is 0. ``STATUS.synced`` is 1
from two cycles after the first accepted beat is present at ``bf_``, and
``STATUS.warm`` from two cycles after the last beat of the second frame.
Writing ``enable`` as 0 drops synchronization: beats are discarded until
``enable`` is 1 again and the next ``bf_sof`` arrives, and warm-up starts
again.

4.2 Frame errors
----------------

A frame error is a beat whose ``bf_sof`` differs from the expected value
while the flagger is synchronized. A ``bf_sof`` of 1 on any beat other than
the expected first beat of a frame counts one error, and the flagger
resynchronizes from that beat, which becomes the first beat of a new frame,
and repeats the warm-up. A ``bf_sof`` of 0 on the expected first beat counts
one error and changes nothing else: the count of groups and frames goes on.
The beat that carries the error is accepted and processed.

4.3 Resets
----------

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain. The minimum length of either reset, alone or
together, is 160 ns (four periods of ``reg_clk``, section 5 of the plan).

The push that follows the release of either reset loads the ``clk`` copy
within 200 ns of that release, or of the later release when both resets
were low.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - reset
     - cleared
     - kept
   * - ``rst_n`` alone
     - the ``clk`` domain: synchronization, warm-up, pipeline, counters, the
       ``clk`` copy of the configuration. Beats in the pipeline are lost and
       ``pk_valid`` is 0 from the assertion
     - the master copy, which is pushed again after the release. The window
       memories, which are seeded again in the first frame
   * - ``reg_rst_n`` alone
     - the register file: master copy to reset values, handshake, ``reg_ack``
       low. After the release the reset values are pushed to the ``clk`` side
     - the ``clk`` domain runs on with its copy until that push, and keeps its
       counters and its synchronization. The stream is not interrupted
   * - both
     - all of the above
     - window memories

No port accepts a transfer while the logic behind it is in reset: beats are
discarded while the ``clk`` domain is in reset, and ``reg_ack`` stays low
while the register file is in reset. A beat or an access in the first cycle
after a reset ends is handled by the rules above: a beat is discarded until
synchronization, and an access is served as soon as any pending transfer is
done.

4.4 Scan
--------

In functional operation ``scan_en`` is 0 and ``scan_in`` is ignored. For scan
test both ``rst_n`` and ``reg_rst_n`` are held high. The reset synchronizers
are not in the scan chains, so their outputs stay inactive through shift and
capture, and both synchronized resets are also held inactive while
``scan_en`` is 1.
