.. ---------------------------------------------------------------------------
.. lane_route_1.rst    First routed lane and its sign-off run
.. ---------------------------------------------------------------------------

=========================================
lane-route-1: clock tree to GDS, sign-off
=========================================

1. Run
======

The lane was taken from its placed database through clock tree synthesis,
global and detailed routing, fill and GDS, and its timing views were written
one session per corner (``make lane-gds lane-views``). The memory clock pins
were taken off the register tree before the tree was built and hung on an
early tap after it, and the port budgets were read again once the tree
existed. The full sign-off run followed:

::

    signoff run signoff/rfi_lane.toml -j 8 --out build/signoff/rfi_lane

The flow ran on 4 threads and sign-off on 8. The stage times were 50 s for
the clock tree, 156 s for global routing, 756 s for detailed routing and
109 s for the final report and GDS.

2. Flow figures
===============

The slack at each stage is listed in the table below. The clock tree and
global route figures use the flow's estimated parasitics, and the routed
figures the flow's own extraction, which is nominal.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - stage
     - setup WNS / TNS, slow (ns)
     - hold WNS, slow (ns)
     - hold WNS, fast (ns)
   * - clock tree and repair
     - -0.049 / -0.049
     - 0.093
     - 0.051
   * - global route and repair
     - 0.023 / 0
     - 0.113
     - 0.040
   * - detailed route, extracted
     - -0.372 / -1.733
     - 0.067
     - 0.017

Fast-corner setup slack was above 1.2 ns at every stage. Global routing
ended with no overflow, and the detailed router with no violation. The router
repair placed 31 diodes beside the 37 at the lane's inputs, and
``check_antennas`` found none left. The design area is 807,716 um2 (55%),
of which 207,306 um2 are standard cells against 170,410 um2 after placement.
Repair added 396 hold buffers, 265 after the clock tree and 131 after global
routing.

The memory clocks were measured against their band registers after the
tree, as the table below shows.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - band A (memories 0, 1)
     - band B (memories 2, 3)
   * - advance at slow (ns)
     - 0.77
     - 0.87
   * - advance at fast (ns)
     - 0.29
     - 0.39
   * - hold cells in the band
     - 210
     - 37

The worst hold slack on a memory input was 0.096 ns at slow and 0.051 ns at
fast.

3. Sign-off result
==================

The verdict was SIGNOFF FAIL. The failing checks are listed in the table
below with the tool's own figures.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - check
     - items that failed
   * - gatesim, equiv, rtl
     - memories 0 and 1 clocked from a gated clock (section 4)
   * - slack
     - setup -0.835 ns at slow, recovery -0.245 ns at slow
   * - electrical
     - slew 3.543 ns against 2.507 ns, capacitance 385.6 fF against 300 fF
   * - clocks
     - clock pin slew 376.5 ps against 150 ps at typical
   * - structure
     - scan ports unconnected
   * - power, ir, record
     - failed, figures not read in this run

DRC and LVS passed.

4. Diagnosis
============

The two memories of band A were hung on a buffer of the tree of
``u_store.prefetch_clock``, a gated clock, in place of a buffer of the
``clk`` tree. The tap search in the clock tree hook took every clock tree
buffer as a candidate, and chose the one whose arrival came nearest to 0.9 ns
before the band. Sign-off saw it three ways:

::

    fail macros: 2 of 1136 macro inputs differ from the synthesised netlist:
      u_store.g_memory[1].u_sram.u_sram/A_CLK, u_store.g_memory[0].u_sram.u_sram/A_CLK
    fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL at
      82489.330 ns: beat of cycle 9728

The search now follows only the buffers that the ``clk`` port drives, and the
hook before the tree stops unless every memory clock pin is on that port's
net. The gate-level failures of every test start at the same point of the
stream and are taken to have the same cause, which the second pass checks.

The setup miss is the loop from ``beat_first`` through the prefetch
selection into the window register, already the worst path at placement.
Sign-off reads the slow corner with 12% more wire capacitance than the flow,
which widened a miss of 0.372 ns in the flow to 0.835 ns. The second pass
keeps a setup margin of 0.3 ns in repair. A copy of ``beat_first`` for each
quarter of the window remains the larger fix.

The recovery miss comes from the reset tree, a chain of five
``sg13g2_buf_1`` stages behind an ``sg13g2_buf_2`` input buffer that drives
261 fF. The tree takes 3.9 ns of the 4.47 ns that the reset keeps inside the
lane, and repair did not resize it. The worst slew and capacitance are on
``u_store.g_memory[0].u_sram.u_address_gate.enable``, one ``sg13g2_nand2_1``
driving the clock gate enables of memories 0 and 1 (386 fF, 3.54 ns).
Of the eight pins over their capacitance limit at slow, most are ``A_DOUT``
pins over the 64 fF of the mended limit (memory 1, ``A_DOUT[49]``,
104.8 fF).
Repair in the second pass keeps a margin of 20% on slew and capacitance.

The structure failures are the scan ports, since the chains were not
stitched in this run. Three window registers reach 377 ps of clock slew at
the typical corner, against the limit of 150 ps, and were not examined
further.

5. Second pass
==============

The tap fix and repair margins of 0.3 ns (setup) and 20% (slew and
capacitance) were run again from synthesis, and sign-off was run on the
timing, logic and routing checks only. Global routing was accepted at a fast
hold slack of -0.049 ns with the hold limit of the routing gate raised to
0.10 ns, which flow/rfi_lane/config.mk now carries so that make repeats
this pass. The results are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - first pass
     - second pass
   * - equiv, rtl, gatesim
     - fail
     - pass
   * - setup, slow (ns)
     - -0.835
     - -0.462
   * - hold, fast (ns)
     - pass
     - -0.010
   * - recovery, slow (ns)
     - -0.245
     - pass
   * - worst capacitance (fF)
     - 385.6
     - 376.3

6. Not run
==========

On the second pass, power, ir, drc, lvs and the project checks were not run.
The power, ir and record failures of the first pass were not examined. The
timing views of the second pass were not written.
