.. ---------------------------------------------------------------------------
.. w12.rst    Release 1.3: the derivative at L = 12 to placement
.. ---------------------------------------------------------------------------

==============================================
w12: the derivative at L = 12 to placement
==============================================

1. Runs
=======

The derivative was built in a tree of its own with the product's scripts
as changed for it, 8 threads a flow stage. The runs are listed in the table
below.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - result
   * - w12-synth-1
     - ``make lane-w12-synth``: 5,618 cells, buffers and ties aside, 98,785
       um2 of cells and 450,307 um2 of three memories (the product at
       release 1.1: 7,303 cells, 125,830 um2).
   * - w12-units-1
     - ``make synth-units``: the release's synthesis with the hierarchy
       kept, product at release 1.2 against the derivative, by unit
       (physical plan, section 9.1). Window 3,486 to 2,868 cells,
       statistics 2,118 to 1,489, window store 372 to 308, memory wrappers
       4 to 3 of 148, threshold and lane top unchanged. At the strip only
       the register file changes (682 to 722 cells, ``ID``).
   * - lane-w12-trial
     - placement on a trial outline of 1,243.68 x 963.90 um: 136,011 um2
       of cells placed, 48.9%, setup WNS +0.018 ns, band height 193.9 um.
       The placed area set the outline (physical plan, section 9.2).
   * - lane-w12-place-1
     - placement on the fixed outline of 1,232.64 x 956.34 um: 8,154
       cells, 136,144 um2, 49.7%, setup WNS -0.015 ns (window loop),
       55 of 412 band registers moved into their bands, 8 chains of 156
       to 157. ``signoff run --early`` passes (exceptions, constrained,
       sdc).
   * - place-congestion-1
     - global route of the placed lanes with clocks routed as signals
       (flow/place_congestion.tcl): no overflow in the derivative or the
       product, 13.83% of the capacity used in both.
   * - top-w12-place-1
     - strip of 5,368.96 x 1,073.90 um placed on the placed lane's views:
       11,340 cells, 179,119 um2, setup WNS +0.114 ns.
       ``signoff run --early`` passes.
   * - lane-w12-cts-0
     - the clock tree stage on lane-w12-place-1, ahead of routing, to try
       the memory clock scripts on a band of one memory: both bands at the
       planned 0.900 ns advance, 72 spare sets, 166,373 um2 of cells
       (52.3%), setup +0.304 ns, hold +0.041 ns, memory input hold 0.041 /
       0.058 ns at slow / fast on the placement estimate.
   * - identity-1
     - the product rebuilt in that tree with the changed scripts, lane to
       its final views and strip to placement, against the clean build of
       make-signoff-8 (same thread count): 19 of 19 stage outputs equal,
       GDS compared with its dates left out (``make product-identity``).
       ``make product-identity-bad`` finds a flipped byte in a lane GDS.

2. Lines from the reports
=========================

Memory column of lane-w12-place-1, from the floorplan stage::

    u_store.g_memory\[0\].u_sram.u_sram              R0  at (4.80, 768.78)
    u_store.g_memory\[1\].u_sram.u_sram              MX  at (4.80, 387.28)
    u_store.g_memory\[2\].u_sram.u_sram              R0  at (4.80, 193.94)
    pin band A   190.16 um high, memories {u_store.g_memory\[0\]...} {u_store.g_memory\[1\]...}
    pin band B   190.16 um high, memories {u_store.g_memory\[2\]...}

Global route at placement, derivative (place-congestion-1)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2           65723         17515           26.65%             0 /  0 /  0
    Metal3          113882         26906           23.63%             0 /  0 /  0
    Metal4          160914         13444            8.35%             0 /  0 /  0
    Metal5          192134         15819            8.23%             0 /  0 /  0
    Total           532653         73684           13.83%             0 /  0 /  0

3. Before and after
===================

The placed figures of the product (make-signoff-7) and the derivative at
the slow corner are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - rfi_lane
     - rfi_lane_w12
   * - core (um)
     - 1,416.96 x 1,103.76
     - 1,232.64 x 956.34
   * - placed cell area (um2)
     - 173,727
     - 136,144
   * - utilization placed
     - 49.5%
     - 49.7%
   * - setup WNS, placement estimate (ns)
     - -0.155
     - -0.015
   * - global route at placement, usage and overflow
     - 13.83%, 0
     - 13.83%, 0
   * - strip die (um)
     - 6,106.24 x 1,221.32
     - 5,368.96 x 1,073.90

4. Not run
==========

The derivative was not taken past placement: its clock tree, routing,
sign-off, flat timing and hand-off follow once its outline is in the
locked limits. Its routed utilization, memory clock advance, memory input
hold and spare gate count are therefore estimates or plans here. The
strip's routing scripts were not run on the derivative.
