# Dragonera-RFI

Dragonera-RFI is the median/MAD flagger of radio-frequency interference for
one beam of the beamformer back-end chip, in IHP SG13G2 at 118 MHz. Every
cycle it takes four adjacent channels of 12-bit power from the beamformer,
keeps the last 16 samples of each of the 2,048 channels in sorted windows,
flags samples beyond a programmed multiple of the median absolute deviation
and channels that stand out from their neighbours' medians, replaces flagged
samples by the frequency median, and sends four samples and four flags per
cycle to the packetizer. The partition `rfi_lane` (four memories of 512 x 64
bits) is hardened once and placed four times in the top `rfi_flagger`.

![Routed rfi_lane (run lane-route-8): the four memories in yellow in the west column with their pin bands between them, logic to the east, signal pins on the south edge](doc/lane_routed.png)

![Routed rfi_flagger (run top-route-2): u_lane0 and u_lane1, the shared column, u_lane2 and u_lane3 (mirrored) from west to east, with the south band](doc/top_routed.png)

The design is **not signed off**. Both levels are routed to GDS, and the
full `signoff` run on each ends in SIGNOFF FAIL. Setup, hold, DRC, LVS,
antennas, power and IR drop pass on the lane. Its misses are five clock pins
over the slew limit at the typical corner and one register output over its
capacitance limit. The top's own timing and routing pass, and it misses
one capacitance limit and the LVS of the lane macro, which waits for the
lane's own pass. The top's DRC run had not finished after more than two
hours, so its result is not known. Every miss stands in signoff/pending with its figure.
The RTL is frozen at commit 92a267a. From there on an RTL change needs a
reason from a report, a review or a failing test.

## Targets and results

The table below holds the specification's targets against the figures
measured so far, with the run that gave each one (runs/runs.rst). Routed
timing is sign-off's, with extracted parasitics and 5% OCV.

| target | specification | measured | run |
|---|---|---|---|
| throughput | at least 472 Msamples/s | 472.3 Msamples/s | lane-route-8 sign-off |
| latency, `bf_` pin to `pk_` pin | at most 26 cycles | 11 cycles, every beat | lane-route-8 sign-off |
| lane setup and hold, every mode and corner | at least 0 | +0.182 ns setup, +0.043 ns hold | lane-route-8 sign-off |
| top setup and hold, every mode and corner | at least 0 | +0.102 ns setup, +0.066 ns hold (shift hold after the crossing exception) | top-route-2 sign-off |
| flat timing, both levels, both modes | at least 0 | -0.253 ns (u_lane3 to `scan_out[1]`, func, slow) | flat-1 |
| lane cells | about 16,000 | 7,303 (buffers and ties aside) | lane-route-8 |
| lane cell area, routed | | 218,292 um2 of cells, 600,410 um2 of memories | lane-route-8 |
| lane utilization | 52% | 52.3% placed, 55.3% routed | lane-route-8 |
| lane outline at 52% | fixed at RTL freeze | core 1,421.76 x 1,107.54 um (not applied yet) | lane-route-8 |
| memories | 16 | 16 (4 per lane) | lane-route-8 |
| memory clock advance (R6) | about 0.9 ns | 0.99 ns band A, 0.52 ns band B, at slow | lane-route-8 |
| strip aspect | 5:1 | 5.000:1 (5,959.04 x 1,191.80 um) | top-route-2 |
| plain channels between lanes | at most 40 um | 40.0 um | top-route-2 |
| static IR drop | 1.5% per level | 0.13% on the lane | lane-route-8 sign-off |
| power, sustained workload | | 18.2 mW per lane | lane-route-8 sign-off |
| scan | eight chains per lane and at the top | 8 of 197 to 198 per lane, 8 of 975 to 976 at the top, shifted | lane-route-8, top-route-2 |
| coverage | 90% lines and branches | 100% lines, 100% branches | lane-route-8 sign-off |
| mutants | 26 of 30, 14 of 20 in control | lane 30 of 30 and 16 of 20, top 29 of 30 and 18 of 20 | lane-route-8, top-route-2 sign-off |
| DRC, LVS | no marker | lane passed; top DRC not finished, top LVS waits for the lane | lane-route-8, top-route-2 sign-off |

## Layout of the repository

| folder | content |
|---|---|
| doc/ | specification (plan.rst, physical.rst), interface.rst, design_review.rst, verification.rst |
| rtl/ | SystemVerilog of both levels, one module per file |
| tb/ | the self-checking testbench of the top |
| model/ | the bit-exact reference model and the generator of the test cases |
| tests/cases/ | generated cases and the project's own deliberately bad inputs |
| constraints/ | SDC of each level by mode (`func`, `shift`) and for the flow |
| flow/ | the OpenROAD flow stages, hooks and OpenDB scripts of both levels |
| scripts/ | the project's own checks: floorplan and scan targets, four-state reset simulation |
| signoff/ | sign-off configurations and the specification's limits |
| designs/ | design descriptions of both levels for the sign-off |
| runs/ | the table of runs and a record of each run that decided something |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's
self-check, checks that the committed cases equal the generator's output,
runs `signoff` on both levels for the lock, design, bench, mutant and
coverage checks (coverage since RTL freeze), the four-state reset
simulation (and its failure on a broken reset), the flow of the lane through
placement with its stage checks, the floorplan and scan target check (and
its failure on a bad input), the top's placement on the placed lane's views,
the flat timing script's failure on bad inputs, and `signoff run --early`
on the lane. It takes about 20 minutes on 8 cores.

`make signoff` rebuilds both levels from a clean checkout to GDS, with
their ECO stages, runs `signoff` in full on the lane and then on the top,
and runs the project's own checks: the scan shift simulation of every chain
of both levels and its failure on a broken chain, the four-state reset
simulation, flat timing across both levels, the floorplan and scan targets
(utilization, strip aspect, channel widths, pin sides, chains) and the clock
report. It takes about two hours on 8 cores and fails if any step fails.

The flow runs stage by stage: `make lane-synth lane-floorplan lane-place
lane-cts lane-route lane-gds lane-eco lane-views` for the lane and
`make top-synth top-place top-cts top-route top-gds top-eco` for the top.
Each stage is redone only when the content of its inputs changes. The ECO
stage repairs the routed database in two passes (flow/eco.tcl), and its
result is the final one that the views, the top and the sign-off read.
`make lane-picture top-picture` draw the routed layouts, and
`make lane-memory-hold` reports the hold at every memory input with the
hold cells in the pin bands.

The project needs the installed tools: the sign-off command `signoff`, which
is the project's sign-off and whose checks the project does not repeat,
OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys, Verilator,
Icarus Verilog 13, KLayout, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`.
`build/` holds every generated result and is never committed.

## Open items

- Lane: five clock pins of the prefetch gated tree over the slew limit at
  the typical corner, and one register output over its capacitance limit.
- Top: one repair buffer over its capacitance limit. The LVS of the lane
  macro waits for the lane's own SIGNOFF PASS.
- Flat timing: the scan outputs of `u_lane3` miss the functional budget of
  the west scan pins by 0.253 ns, which the second port budget set (v2)
  must settle.
- R6: band B's memory clocks lead their registers by 0.52 ns, short of the
  planned 0.9 ns. Hold at the memory inputs is met with 352 hold cells in
  band B (225 in band A).
- The outline at 52% utilization is derived (runs/lane_route_6.rst) and not
  yet applied; the routed lane stands at 55.3%.
