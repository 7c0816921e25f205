.. ---------------------------------------------------------------------------
.. bench_1.rst    First passing bench, coverage and mutant run
.. ---------------------------------------------------------------------------

==================================
bench-1: bench, coverage, mutants
==================================

``signoff run`` with the groups design, bench, coverage and mutants was run
on ``rfi_flagger`` with the eleven runs of the testbench on the RTL. The
first run with ten runs caught 25 of 30 mutants over all modules, one short
of the bar:

::

    FAIL  mutants      1 of 2 items passed, 334 s
            fail all: 83.333 % (at least 85), 25 of 30 caught

The survivors in the register and channel paths changed the channel
threshold and the staged channel comparison, which no case exercised at
values away from the default. A run ``test=flags`` was added, in which every
channel holds a constant power with single impulses, so that the bench
computes the flags, the substitution and the counters itself from the
specification's formulas at ``K_CHANNEL`` of 0x08, 0x21, 0x5E (with bypass)
and 0x93 (after a clear). The results with it are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ten runs
     - eleven runs
   * - mutants, all modules
     - 25 of 30
     - 27 of 30
   * - mutants, control logic
     - not reached
     - 17 of 20
   * - coverage, lines and branches
     - passed
     - 99.5%, 98.7%
   * - throughput
     - 472.3 Msamples/s
     - 472.3 Msamples/s
   * - latency
     - 11 cycles
     - 11 cycles

The surviving mutants are bit 27 of a 32-bit counter, a clock-gate enable
held on, a read register and a lane-2 read that no port uses, the scan gate
of a memory enable, and the lost reset of a pipeline valid that the running
clock reloads during reset. None of them is visible at the ports in a
functional run of bench length. The gate-level runs have not been made,
because no final netlist exists yet.
