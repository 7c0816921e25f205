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

![Routed rfi_lane (run make-signoff-5, with the spare gates): the four memories in yellow in the west column with their pin bands between them, logic to the east, signal pins on the south edge](doc/lane_routed.png)

![Routed rfi_flagger (run make-signoff-6): u_lane0 and u_lane1, the shared column, u_lane2 and u_lane3 (mirrored) from west to east, with the south band and its clk trunk](doc/top_routed.png)

Release 1.1 rebuilds the clock trees of both levels from their sinks and
closes the clock items that release 1.0 left open: the lane draws 12.64 mW
and the strip 64.71 mW on the workload of release 1.0, against 18.64 and
94.68 mW. Function, the outline, the pins, budget set v2 and every locked
limit are as at release 1.0. Both levels end in **SIGNOFF PASS**, and every
target of the release is met (table below). The RTL is frozen at commit
92a267a.

## Releases

Only the branch reaches chip integration, so each release is named by its
commit.

| release | commit | closing run | lane power | strip power | lane setup / hold | strip setup / hold | flat timing, worst port slack |
|---|---|---|---|---|---|---|---|
| 1.0 | fcf3d9c | make-signoff-2 (clean checkout of 6157fad, which fcf3d9c extends by its record only), repeated on fcf3d9c by make-signoff-3 | 18.64 mW | 94.68 mW | +0.216 / +0.067 ns | +0.409 / +0.029 ns | +0.083 / +0.072 ns (flat-3, slow and fast; flat-6 adds typical) |
| 1.1 | 20ecf4a (later commits change documents and run records only) | make-signoff-7 (clean checkout of 20ecf4a), with the figures of make-signoff-5 (lane) and make-signoff-6 (strip) | 12.64 mW | 64.71 mW | +0.389 / +0.071 ns | +0.434 / +0.100 ns | +0.330 / +0.118 ns (three corners) |

## Targets and results

The table below holds the targets against the figures measured, with the
run that gave each one (runs/runs.rst). Routed timing is sign-off's, with
extracted parasitics and 5% OCV. The clock and memory figures come from the
clock report and the memory hold report on sign-off's parasitics of each
corner, derates included. Release 1.0's figures are those of make-signoff-3.
Release 1.1's lane figures come from make-signoff-5 and its strip figures
from make-signoff-6, which rebuilt the strip on the same tree; both were
recorded in runs/signoff.csv at 20ecf4a (runs/make_signoff_5.rst).

| target | bound | release 1.0 | release 1.1 | run (1.1) |
|---|---|---|---|---|
| throughput | at least 472 Msamples/s | 472.3 Msamples/s | 472.3 Msamples/s | make-signoff-5 sign-off |
| latency, `bf_` pin to `pk_` pin | at most 26 cycles | 11 cycles | 11 cycles | make-signoff-5 sign-off |
| lane power, workload | at most 14.9 mW | 18.64 mW | 12.64 mW | make-signoff-5 sign-off |
| lane clock network | at most 4.3 mW | 8.83 mW | 2.94 mW | make-signoff-5 (`make power-split`) |
| strip power | at most 75.7 mW | 94.68 mW | 64.71 mW | make-signoff-6 sign-off |
| strip own cells | at most 15.1 mW | 20.12 mW | 14.16 mW | make-signoff-6 (`make power-split`) |
| strip own clock network | at most 5.3 mW | 10.69 mW | 4.70 mW | make-signoff-6 (`make power-split`) |
| clock pin slew at typical, every kind | at most 150 ps | 206.6 ps (lane clock gate) | lane: register 74.5, port register 66.4, gate 37.0, memory 34.6 ps; strip: register 133.8, port register 108.9, lane pin 80.2 ps | make-signoff-5, 6 (`make clock-report`) |
| memory clock advance at slow, A less B | at most 0.1 ns | +0.429 ns | +0.088 ns (A 1.051, B 0.963 ns; at fast 0.428, 0.421 ns) | make-signoff-5 (`make clock-report`) |
| memory input hold, slow / fast | at least 0.05 ns | 0.291 / 0.067 ns | 0.200 / 0.075 ns | make-signoff-5 (`make lane-memory-hold`) |
| hold cells in bands A / B | | 274 / 253 | 184 / 132 | make-signoff-5 (`make lane-memory-hold`) |
| lane setup / hold, every mode and corner | at least +0.15 / +0.05 ns | +0.216 / +0.067 ns | +0.389 / +0.071 ns | make-signoff-5 |
| strip setup / hold | at least +0.15 / +0.05 ns | +0.409 / +0.029 ns | +0.434 / +0.100 ns | make-signoff-6 |
| lane pins at slow, spread | at most 0.114 ns | 0.134 ns (0.114 ns without derates) | 0.047 ns | make-signoff-6 (`make clock-report`) |
| flat timing, v2, slow, typical and fast | at least 0 | +0.083 / +0.072 ns | +0.330 / +0.118 ns | make-signoff-6 (`make flat-timing`) |
| lane utilization, routed | 52% +/- 1 | 52.3% | 51.8% | make-signoff-5 sign-off |
| lane outline | die area 1,570,000 to 1,600,000 um2 | 1,585,365 um2 | 1,585,365 um2 | make-signoff-5 sign-off |
| strip outline | 5:1, die area 7,390,000 to 7,530,000 um2 | 7,457,673 um2 | 7,457,673 um2 | make-signoff-6 sign-off |
| static IR drop | 1.5% per level | 0.15%, 0.62% | 0.09%, 0.44% | make-signoff-5, 6 sign-off |
| scan | eight chains a level | 8 | 8 | make-signoff-5, 6 (`make check-floorplan-scan`) |
| DRC, LVS | no marker | clean | clean (the lane with the kit's extra rules, the strip with its main rules) | make-signoff-5, 6 sign-off |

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
the flat timing script's failure on bad inputs (a truncated SPEF, a
missing lane, half the period), and `signoff run --early`
on the placed lane and on the strip placed on the placed lane's views. It
takes about 20 minutes on 8 cores.

`make signoff` rebuilds both levels from a clean checkout to GDS, with
their ECO stages, runs `signoff` in full on the lane and then on the top,
and runs the project's own checks: the scan shift simulation of every chain
of both levels and its failure on a broken chain, the four-state reset
simulation, flat timing across both levels at three corners (which fails
on any negative slack at a lane port), the floorplan and scan targets
(outline, routed utilization, strip aspect, channel widths, pin sides,
chains), the clock report with its slew limit at every kind of clock pin,
the hold report at every memory input, the power split by kind of cell with
the release 1.1 limits (each with its failure on a bad input), the
`scan_en` report in shift (and its failure with `scan_en` held), and the
hand-off views with their manifest (and the manifest's failure on a moved
lane pin). It fails if any step fails or a level's run ends in anything
but SIGNOFF PASS.

The flow runs stage by stage: `make lane-synth lane-floorplan lane-place
lane-cts lane-route lane-gds lane-eco lane-views` for the lane and
`make top-synth top-place top-cts top-route top-gds top-eco` for the top.
Each stage is redone only when the content of its inputs changes. The ECO
stage repairs the routed database in two passes (flow/eco.tcl), and its
result is the final one that the views, the top and the sign-off read. Its
repair pass also balances the memory clock bands of the lane and the lane
clock pins of the strip.
`make lane-picture top-picture` draw the routed layouts, and
`make lane-memory-hold` reports the hold at every memory input with the
hold cells in the pin bands. `make handoff` collects the views of both
signed-off levels into build/handoff with a manifest, and `make lane-pins
LANE_RUN=name` writes the lane pin table (doc/lane_pins.rst) from the routed
lane.

The project needs the installed tools: the sign-off command `signoff`, which
is the project's sign-off and whose checks the project does not repeat,
OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys, Verilator,
Icarus Verilog 13, KLayout, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`.
`build/` holds every generated result and is never committed.

## Open items

signoff/pending lists each open item with its figure.

- The flat timing script judges the lane ports only. The flat session
  counts the strip's own port budgets from the register at the mean
  arrival of all registers, the lanes' included, which stands up to
  0.20 ns (make-signoff-5) before the strip register that the strip's
  sign-off counts from. In flat-5 the whole design read -0.079 ns of hold
  at fast at the strip input `bf_data[30]` for that reason; in
  make-signoff-6 the whole design's worst flat hold is +0.007 ns at fast.
- The strip's DRC runs the kit's main rules only (`extra_rules = false`, as
  at a release of over 10,000 cells), and takes the lane as a black box once
  the lane's own run has passed; the lane's DRC takes each memory as one.
  No DRC run therefore reads the edges of two memories against each other:
  the 2 um between memories 1 and 2, which top-route-2's DRC showed to be
  needed (runs/top_drc.rst), is held by the floorplan check.
- The kit's memory layout holds 256 Metal1 pin shapes off the 5 nm grid,
  which the kit's deck marks when it reads the memory (runs/top_drc.rst).
