.. ---------------------------------------------------------------------------
.. lane_place.rst    First placements of the lane
.. ---------------------------------------------------------------------------

=====================================
lane-place-0 to 2: lane placement
=====================================

The lane was synthesized at window length 16 to 7,207 cells (5,650 logic,
1,541 flip-flops, 16 clock gates, 123,633 um2), buffers and ties aside,
with its four memories. This is under the estimate of 16,000 cells, so the
window length stays at 16. The floorplan sized the core to 1,379.04 x
1,073.52 um from that area at 52%.

**lane-place-0** stopped in the first resizing step:

::

    [ERROR RSZ-0169] Max cap for driver u_store.g_memory\[3\].u_sram.u_sram/A_DOUT[9]
    of type RM_IHPSG13_1P_512x64_c2_bm_bist is unreasonably small 0.000pF.

The kit's Liberty of the memory gives ``A_DOUT`` a maximum capacitance of
6.4e-14 in a pF unit, which no load meets. The flow now reads a copy
generated under build/ with 0.064 pF, and the sign-off configuration lists
the pins under ``[[timing.macro_pin]]`` with that reason.

**lane-place-1** placed, at a WNS of -5.374 ns. Almost all of it came from
chains of the smallest buffer that ``repair_design`` builds on the
high-fanout nets of the reset and the scan enable, which the stock flow
repairs only after the clock tree. A bounded setup repair after detailed
placement (flow/place_repair.tcl) was added.

**lane-place-2** reached a WNS of -0.013 ns and a TNS of -0.013 ns at 52.1%
utilization, within the gate of 5% of the period (-0.42 ns). The worst paths
run from the block-start register ``beat_first`` through the 2:1 prefetch
selection and the update logic to the window register, 40 to 43 cell stages
deep:

::

     slack depth  startpoint              endpoint
    -0.056    43  beat_first$_DFF_P_/Q    u_window.window[209]$_DFF_P_/D

That loop is the known risk of the design. ``beat_first`` drives the 256-bit
selection, and a copy of it per quarter of the window would take about 1 ns
of fanout off the loop if routing or the clock tree eat the margin. The clock
tree, routing and hold were not run.

**lane-place-3** is the placement that the committed flow gives since the
routing pass (lane-route-1) added its repair margins for sign-off: 0.3 ns
of setup and 20% of slew and capacitance, which apply from placement on.
It was made in a clean checkout by the CI target. The WNS is -0.282 ns and
the TNS -0.626 ns at 52.1% utilization (171,082 um2 of cells), still within
the gate of -0.42 ns. The worst path is the same loop, now 21 stages deep:

::

     slack depth  startpoint              endpoint
    -0.282    21  beat_first$_DFF_P_/Q    u_window.window[168]$_DFF_P_/D

The margins buffer the high-fanout nets harder, and ``beat_first`` carries
the largest of them inside the loop, so the copy of it per quarter of the
window is the fix that the next RTL change should make.
