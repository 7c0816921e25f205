.. ---------------------------------------------------------------------------
.. flat_1.rst    First flat timing run of budget set v1
.. ---------------------------------------------------------------------------

==============================================
flat-1: flat timing across both levels, v1
==============================================

1. Run
======

The top's final netlist was linked with the lane's under ``u_lane0`` to
``u_lane3``, each level's extracted parasitics were read (the lane's once
per instance with ``-path``), and each mode and corner was timed in a
session of its own under the top's sign-off SDC with propagated clocks.
The inputs are the layouts and parasitics that the sign-off runs of
lane-route-8 and top-route-2 wrote. The command was:

::

    make flat-timing    # scripts/flat_timing.py --threads 4 --out build/flat/run

The typical corner was not run.

2. Results
==========

The worst slack of each lane port group and instance is listed in the
table below as setup / hold (ns), from build/flat/run/flat_timing.txt.
``rst_n`` has no check in shift, where the synchronized reset is held
released.

.. list-table::
   :header-rows: 1
   :widths: 14 12 19 19 18 18

   * - instance
     - ports
     - func, slow
     - func, fast
     - shift, slow
     - shift, fast
   * - u_lane0
     - ``cfg_*``
     - 6.015 / 0.726
     - 7.461 / 0.131
     - 37.545 / 0.726
     - 38.991 / 0.131
   * - u_lane0
     - ``in_*``
     - 1.004 / 0.580
     - 5.686 / 0.079
     - 32.534 / 0.580
     - 37.216 / 0.079
   * - u_lane0
     - ``out_*``
     - 3.092 / 0.801
     - 6.109 / 0.287
     - 34.622 / 0.802
     - 37.639 / 0.287
   * - u_lane0
     - ``rst_n``
     - 1.343 / 3.688
     - 5.730 / 1.158
     - none
     - none
   * - u_lane0
     - ``scan_*``
     - 0.567 / 1.096
     - 2.762 / 0.295
     - 16.332 / 1.096
     - 18.527 / 0.295
   * - u_lane1
     - ``cfg_*``
     - 4.931 / 1.297
     - 6.872 / 0.527
     - 36.461 / 1.297
     - 38.402 / 0.527
   * - u_lane1
     - ``in_*``
     - 0.964 / 1.061
     - 5.586 / 0.403
     - 32.494 / 1.062
     - 37.116 / 0.403
   * - u_lane1
     - ``out_*``
     - 4.296 / 1.168
     - 6.734 / 0.349
     - 35.826 / 1.168
     - 38.264 / 0.349
   * - u_lane1
     - ``rst_n``
     - 1.325 / 3.785
     - 5.465 / 1.451
     - none
     - none
   * - u_lane1
     - ``scan_*``
     - 4.062 / 0.891
     - 6.508 / 0.346
     - 35.592 / 0.891
     - 38.038 / 0.346
   * - u_lane2
     - ``cfg_*``
     - 3.554 / 2.190
     - 6.459 / 0.953
     - 35.084 / 2.190
     - 37.989 / 0.953
   * - u_lane2
     - ``in_*``
     - 0.359 / 1.125
     - 5.231 / 0.428
     - 31.889 / 1.125
     - 36.761 / 0.428
   * - u_lane2
     - ``out_*``
     - 4.061 / 0.625
     - 6.787 / 0.159
     - 35.591 / 0.625
     - 38.317 / 0.159
   * - u_lane2
     - ``rst_n``
     - 1.107 / 3.998
     - 5.363 / 1.552
     - none
     - none
   * - u_lane2
     - ``scan_*``
     - 4.407 / 1.067
     - 6.473 / 0.345
     - 35.937 / 1.067
     - 38.003 / 0.345
   * - u_lane3
     - ``cfg_*``
     - 3.734 / 1.958
     - 6.568 / 0.804
     - 35.264 / 1.958
     - 38.098 / 0.804
   * - u_lane3
     - ``in_*``
     - 0.230 / 0.945
     - 5.264 / 0.297
     - 31.760 / 0.945
     - 36.794 / 0.297
   * - u_lane3
     - ``out_*``
     - 4.006 / 0.760
     - 6.480 / 0.328
     - 35.536 / 0.760
     - 38.010 / 0.328
   * - u_lane3
     - ``rst_n``
     - 1.830 / 3.277
     - 5.539 / 1.348
     - none
     - none
   * - u_lane3
     - ``scan_*``
     - -0.253 / 1.191
     - 2.237 / 0.345
     - 15.512 / 1.191
     - 18.002 / 0.345

The worst slack over the whole design is -0.253 / 0.195 ns in ``func`` at
slow, 2.237 / 0.060 ns in ``func`` at fast, 7.923 / 0.195 ns in ``shift``
at slow and 8.260 / 0.060 ns in ``shift`` at fast. 845 drivers without
loads have no parasitics, which the script allows.

3. Findings
===========

The one miss is the scan output group of ``u_lane3`` in ``func``:

::

    negative setup u_lane3 scan_*: -0.253
      u_lane3/u_store.g_memory[0].u_sram.address_q[3]$_DFF_P_/Q -> scan_out[1]

The lane meets its own half-period budget at ``scan_out``, and the top's
sign-off, which times the lane through its view, passes. Flat, the lane's
last chain register and the 5 mm route to the west scan pins together
exceed the top's half-period budget for ``scan_*``. The budget set v2 must
split that route between the levels. The scan outputs carry no functional
data, and in ``shift`` they meet their budget by more than 15 ns.

A first flat run, before the shift SDC carried its crossing exception,
showed the same functional figures and a hold of -3.156 ns in ``shift`` on
the ``reg_clk`` to ``clk`` crossings that sign-off had also reported
(runs/top_route.rst).
