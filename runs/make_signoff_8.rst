.. ---------------------------------------------------------------------------
.. make_signoff_8.rst    Release run of 1.2
.. ---------------------------------------------------------------------------

==================================
make-signoff-8: release 1.2
==================================

1. Run
======

A fresh clone of commit 14f7bcb, with an empty build folder and an empty
HOME, ran ``make signoff JOBS=8``. It rebuilt both levels of release 1.1 to
GDS with their ECO stages, then release 1.2 on them (``eco1-layout``), ran
``signoff`` on the four configurations, lane before strip, and ran every own
check of both releases. It exited with status 0 after 11,360 s. Other runs
of up to 8 threads and a CI trial shared the machine for part of that time,
so the time is an upper figure. Every run ended in SIGNOFF PASS:

::

    SIGNOFF PASS rfi_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS rfi_flagger: 30 passed; not applicable: lock, frozen, rebuilt, faults
    SIGNOFF PASS rfi_lane_eco1: 31 passed; not applicable: lock, rebuilt, levels
    SIGNOFF PASS rfi_flagger_eco1: 31 passed; not applicable: lock, rebuilt, faults

The lock check has nothing to compare in a clone outside the project's
folder, so it reads N/A in every run. Every one of the 19 own checks of
release 1.1 (``SIGNOFF_CHECKS``), ``flat-timing-eco1`` and the 18 own checks
of release 1.2 (``ECO1_CHECKS``) passed, each bad case included.

2. Figures against the released ones
====================================

The figures are listed in the table below beside those that the README
gives for each release. Every one is equal.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - make-signoff-8
     - README
     - release
   * - lane power, setup, hold
     - 12.638 mW, +0.389, +0.071 ns
     - 12.64 mW, +0.389, +0.071 ns
     - 1.1
   * - strip power, setup, hold
     - 64.712 mW, +0.434, +0.100 ns
     - 64.71 mW, +0.434, +0.100 ns
     - 1.1
   * - lane power, setup, hold
     - 12.647 mW, +0.389, +0.071 ns
     - 12.65 mW, +0.389, +0.071 ns
     - 1.2
   * - strip power, setup, hold
     - 64.747 mW, +0.434, +0.100 ns
     - 64.75 mW, +0.434, +0.100 ns
     - 1.2
   * - lane clock network, strip own cells, strip own clock
     - 2.94, 14.16, 4.70 mW
     - 2.94, 14.16, 4.70 mW
     - 1.1
   * - memory clock advance, A less B at slow
     - +0.088 ns
     - +0.088 ns
     - 1.1 and 1.2
   * - memory input hold, slow / fast
     - 0.200 / 0.075 ns
     - 0.200 / 0.075 ns
     - 1.1
   * - flat timing, worst port, setup / hold
     - +0.523 / +0.103 ns
     - +0.523 / +0.103 ns
     - 1.1 (same script) and 1.2
   * - throughput, latency
     - 472.3 Msamples/s, 11 cycles
     - 472.3 Msamples/s, 11 cycles
     - both

The README's 1.1 row gives +0.330 / +0.118 ns of flat timing, which the
script of release 1.1 judged on the lane ports alone. The script of 1.2
judges the strip's ports too and reads +0.523 / +0.103 ns on the same
databases, as the physical plan, section 8.4, already gives.

3. Use as a reference
=====================

The product's stage outputs of this build served as the reference of
identity-1 (runs/w12.rst), which rebuilt them with the scripts changed for
the derivative and found all 19 equal.
