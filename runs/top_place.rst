.. ---------------------------------------------------------------------------
.. top_place.rst    First placements of the top strip
.. ---------------------------------------------------------------------------

==================================
top-place-1 and 2: top placement
==================================

The top was synthesized to 8,922 cells (7,417 logic and 1,505 flip-flops,
137,987 um2), buffers and ties aside, and placed on its strip of 5,959.04 x
1,191.80 um (5.000:1) with the four lanes as macros. The lane views were
written from the placed lane and are estimates.

**top-place-1** reached a WNS of -0.365 ns and a TNS of -10.571 ns. Every
failing path started at ``scan_en``:

::

     slack depth  startpoint  endpoint
    -0.365    30  scan_en     u_register_file.transfer_k_channel[2]$_DFFE_PP_/D

The synchronized resets are held inactive while ``scan_en`` is 1, and the
``reg_clk`` domain uses its view of the main reset as data, so ``scan_en``
reaches data pins of the register file. In the flow SDC ``scan_en`` is left
free, so that shift paths get hold repair, and it was timed as a functional
input of ``clk``. The sign-off modes hold it by case analysis (0 in ``func``)
and time it at 40 ns in ``shift``, so these paths are not functional. The
flow SDC now gives paths from ``scan_en`` four cycles, because the pin
changes only between shift and capture at the 40 ns shift clock, and leaves
its setup into the ``reg_clk`` domain to the shift mode. Both exceptions are
in the flow SDC only, with that reason.

**top-place-2** reached a WNS of +0.007 ns and a TNS of 0. The worst
functional path runs from ``u_sequencer.synced`` to ``u_lane3/in_group[0]``,
15 stages deep over the 2 mm to the far lane, which asks for a register
before that route. The clock tree, routing and hold were not run.

**top-place-3**, on the lane views of lane-place-3 in the same clean
checkout, reached a WNS of +0.003 ns and a TNS of 0.

The placed strip of top-place-2 is shown below, with the four lanes in grey,
the shared column between ``u_lane1`` and ``u_lane2`` and the south band.

.. image:: ../doc/top_layout.png
