.. ---------------------------------------------------------------------------
.. eco1.rst    Release 1.2: the MAD floor as a metal-only change
.. ---------------------------------------------------------------------------

=============================================
eco1: the MAD floor as a metal-only change
=============================================

1. Runs
=======

Every run of release 1.2 started from the release 1.1 databases of
make-signoff-7 (a clean checkout of 20ecf4a), kept as a build tree of their
own. The stage (flow/rfi_lane/eco1_floor.py) was first run by hand on the
final lane database into scratch files (eco1-dev-1 to eco1-dev-6, with
eco1-exp-1 to eco1-exp-4 routing ``mad[0]`` alone), then by make in the
build tree (make-eco1-1 and make-eco1-2), followed by the sign-off runs of
both levels.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - run
     - result
   * - eco1-dev-1
     - global route of the 47 changed nets in 1 s, then
       ``[ERROR DRT-0218] Guide is not connected to design`` on held nets,
       whose release guides were still in the database. The held nets'
       guides are now set aside for the session.
   * - eco1-dev-2
     - ``[ERROR DRT-0222] Pin spare_22_tie0/L_LO is not visited by any
       guide``: two tie cells had lost every load. Such a tie net is now
       removed.
   * - eco1-dev-3
     - detailed routing ended after 64 iterations with 4 Metal2 shorts
       between ``_00668_`` and the outputs of two ``mux2_1`` of set 22,
       then a crash in ``drt::io::Writer::updateDbAccessPoints``.
   * - eco1-exp-1
     - ``mad[0]`` alone: ``[ERROR DRT-0300] Preferred access point is not
       found`` on the terminals of the held (special) nets.
   * - eco1-exp-2
     - with the held nets' terminals taken off, bterms included: crash in
       ``processBTermsAboveTopLayer``. Bterms stay connected.
   * - eco1-exp-3
     - routed in 16 s with no violation, but all 12,193 held wires were
       gone: the router destroys the wire of a special net. The wires are
       now detached and attached again.
   * - eco1-exp-4
     - 19 s, no violation, no held wire changed.
   * - eco1-dev-4
     - spare gates passed over where a held net's Metal2 crosses a pin
       within 0.31 um: no ``nor2`` left in the three nearest sets. Passed
       over only where the Metal2 lies over the pin shape (22 gates).
   * - eco1-dev-5
     - before that rule, with the pin's box instead of its shapes: 2
       shorts on the output of ``spare_22_3`` (``a21oi_1``) after 12 min.
   * - eco1-dev-6
     - clean in 39 s on 8 threads: 19 gates of sets 21, 22, 27 and 28,
       48 nets.
   * - make-eco1-1
     - ``make lane-eco1 lane-eco1-views top-eco1``: the lane stage in 48 s
       and its final report and GDS in 77 s. The strip's GDS merge stopped
       at ``tee`` for want of a log folder, which the stage now makes.
   * - signoff-eco1-1
     - lane sign-off on make-eco1-1, stopped once its result was clear:
       equivalence, frozen, slack and LVS passed, electrical and routing
       failed (below).
   * - make-eco1-2
     - patches held, MAD taps, checker over the changed area: 21 gates, 50
       nets, 0 markers on changed nets, 0 router violations, 0 antenna
       violations, no held wire changed; 51 s, final report 71 s.
   * - signoff-eco1-2
     - lane sign-off on make-eco1-2: every check passed but goals
       (``cells_removed`` 1, ``nets_rerouted`` 51 against 50, below).
   * - make-eco1-3
     - a tie left without loads takes over one input of an unused spare
       gate: 21 gates, 51 nets, 0 markers on changed nets, no held wire
       changed; 54 s, final report 79 s.
   * - lane-eco1-bad
     - the stage with the held nets hidden from the router stopped on 454
       markers on changed nets, as it must. With the patches alone left
       out, the same stage routed clean on make-eco1-3's gates, so that
       input was not kept as the bad case.
   * - mad0 form
     - ``make lane-eco1-form-mad0``: 14 gates and 32 nets (without the
       taps), the same checks clean, then sign-off's slack check alone.

2. First lane sign-off
======================

signoff-eco1-1 failed two checks:

::

    fail fanout/func/slow_1p08V_125C: 2 pins over; worst u_statistics.mad[0]$_DFF_P_/Q 9 (at most 8), u_statistics.mad[1]$_DFF_P_/Q 9 (at most 8)
    fail rules/Metal_Spacing/Metal2: 9 in build/signoff/rfi_lane_eco1/routing/violations.txt: _00243_ and _00680_ at 1053.120 271.555 um, ...

``mad[0]`` and ``mad[1]`` drove eight loads each at release 1.1, and the
zero test added a ninth. Each now hands its scan load (``SCD`` of the next
flip-flop of its chain) to a spare ``buf_4`` that also feeds the zero test.

The spacing markers lay between changed nets and held ones, all on Metal2.
At the first, ``_00243_`` jogs 0.17 um from a patch of ``_00680_``. The
router adds patches (``RECT`` in DEF) for minimum area, and the wire path
iterator that converted the held wires does not return them, so the router
never saw those shapes: 18,651 patches were missing. The stage now reads
them from a DEF of the database and holds them too, and runs the router's
checker over the changed area once every net is ordinary again.
``make lane-eco1-bad`` hides the held nets from the router and must stop
on the markers that follow.

signoff-eco1-2 then passed both checks and failed its goals:

::

    fail cells_removed: 1 (at most 0)
    fail nets_rerouted: 51 (at most 50)

The frozen check's cell lists of both databases were equal, line for line.
The cell counted as removed was the tie cell ``spare_28_tie0``, whose loads
were all taken: the stage had removed its net, and a cell that drives
nothing is dropped when the netlist is read. In make-eco1-3 such a tie
takes over one input of an unused spare gate of its set from another tie,
so no net is removed, and 51 nets are rerouted.

3. Timing of the two forms
==========================

``make eco1-paths`` times the paths that each form changes on a sign-off
run's own layout, extraction and effective constraints, derates included.
Release 1.1 is its sign-off run of make-signoff-7.

::

    == rfi_lane
    paths (slow_1p08V_125C, func)        setup    hold
    mad[0] to product_q                  3.043   1.110
    mad[11:1] to product_q               2.807   1.168
    any path into product_q[7:4]         4.138   1.110
    from sample_k[7:4]                   2.517   0.624
    == rfi_lane_eco1_mad0
    mad[11:1] to product_q               1.586   1.200
    through the MAD zero test            1.586   1.986
    == rfi_lane_eco1
    any path into product_q              2.149   0.900
    from sample_k[7:4]                   2.149   0.753
    through the MAD zero test            5.408   1.710

The ``kmux`` form leaves +2.149 ns at slow against the ``mad0`` form's
+1.586 ns, and is the one released (physical implementation plan,
section 8.1).

4. Sign-off of release 1.2
==========================

signoff-eco1-3 and signoff-eco1-4 ran with ``--record`` on make-eco1-3:

::

    PASS  frozen       7 of 7 items passed, 155 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       5 of 5 items passed, 195 s
    SIGNOFF PASS rfi_lane_eco1: 30 passed; not applicable: lock, rebuilt, levels, record
    PASS  levels
    SIGNOFF PASS rfi_flagger_eco1: 30 passed; not applicable: lock, rebuilt, faults, record

The lane reads 0 cells added, removed, resized or moved and 51 nets
rerouted, 12.647 mW, setup +0.389 ns and hold +0.071 ns. The strip reads 0
cells changed and 0 nets rerouted, 64.747 mW, setup +0.434 ns and hold
+0.100 ns. Every own check of release 1.2 (``ECO1_CHECKS`` and
``make flat-timing-eco1``) passed on those runs. The before and after table
is in the physical implementation plan, section 8.4.

The release bars then passed on both configurations on the same tree, the
record check included:

::

    SIGNOFF PASS rfi_lane_eco1: 31 passed; not applicable: lock, rebuilt, levels
    SIGNOFF PASS rfi_flagger_eco1: 31 passed; not applicable: lock, rebuilt, faults

A CI trial of the landing tree on a clean clone with an empty HOME passed
in 1,138 s.

The kit's DRC runner with its extra rules (drc-strip-1) was started on the
strip GDS of make-eco1-2, which differs from release 1.2 only by the wiring
of one tie net in each lane. Its 38 rule tables ended after 62 min with
16,384 ``metal1_pin_Offgrid`` markers (the memories, as in
runs/top_drc.rst), 178 density markers of the fill rules (``MxFil.h``,
``AFil.g``, ``AFil.g2`` and one ``M1.j``, on a strip that holds no fill)
and no other marker. Its extra rule deck (sg13g2_maximal) had not ended
after 3 h.

5. Not run, and notes
=====================

- ``make signoff`` from a clean checkout with release 1.2 was not run when
  the release landed. The release 1.2 results come from the targets of
  ``make signoff`` run one by one in the build tree of make-signoff-7.
  make-signoff-8 later ran it on a clean checkout of 14f7bcb, with every
  figure equal (runs/make_signoff_8.rst).
- While the stage was developed, a timing script placed in
  flow/rfi_lane/ matched the floorplan stage's input pattern in that build
  tree, and make reran the release lane's floorplan and placement and the
  whole strip flow up to GDS before it was stopped. The rebuilt files equal
  those of make-signoff-6, byte for byte (strip final DEF, netlist and the
  lane's placed database), so the release 1.1 databases that release 1.2
  starts from are unchanged. The script now lives in flow/.
