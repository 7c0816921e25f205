.. ---------------------------------------------------------------------------
.. scan_1.rst    First stitched chains and shift simulation
.. ---------------------------------------------------------------------------

====================================
scan-1: chain stitching and shift
====================================

The stitch of flow/scan_stitch.tcl was run as the hook after global
placement, on copies of the placed databases of both levels in a work folder
of its own, with the flow's ``RFI_SCAN_CHAINS`` at 8. The flow of the
repository does not call it yet, so the placements of lane-place-2 and
top-place-2 have unstitched scan flip-flops.

The chains are balanced by region and ordered by nearest neighbour with a
2-opt pass, with a cost on every change of clock branch. The results are
listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - lane
     - top
   * - chain lengths
     - 5 x 193, 3 x 192
     - 958, 958, 958, 957 x 5
   * - top's own segments
     -
     - 185 to 189 (1,495 flip-flops)
   * - lockup latches
     - 0
     - 2, around the reg_clk segment of chain 1
   * - synchronizer stages left out
     - 0
     - 10
   * - chain wire, stitched
     - 49.7 mm
     - 52.0 mm
   * - chain wire, in name order
     - 224.7 mm
     - 258.6 mm
   * - setup WNS after placement
     - +0.025 ns
     - +0.009 ns

The shift simulation of scripts/scan_shift_sim.py passed at both levels, the
top with the lane netlist linked under all four instances:

::

    scan_shift: PASS (rfi_lane, 8 chains of 192 to 193, 2051 bits checked)
    scan_shift: PASS (rfi_flagger, 8 chains of 957 to 958, 2053 bits checked)

With one scan input tied to 0 it failed as it must:

::

    scan_shift: FAIL (rfi_lane, wrong output in chain 0 from cycle 194)
    scan_shift: FAIL (rfi_flagger, wrong output in chain 0 from cycle 959)

A run by hand with ``reg_clk`` 10 ns ahead of and 10 ns behind ``clk`` lost
a bit in chain 1 when either lockup latch was bypassed and passed with both.
The simulation has no delays, so it checks connections and lengths only;
shift-mode hold is left to sign-off timing. Not yet done: the hook in the
flow, the floorplan check's chain tracer (which stops at repair buffers and
latches), the lane views written from the stitched lane, and the sign-off
entries for the lockup latches and the rewired ``u_lane2/scan_in``.
