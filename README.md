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

![Routed rfi_flagger of release 1.2.1 (run eco2-route-2): u_lane0 and u_lane1, the shared column, u_lane2 and u_lane3 (mirrored) from west to east, with the south band and its clk trunk](doc/top_routed.png)

Release 1.2 changes the sample rule so that the MAD counts as at least one
LSB (specification, section 3.3), as a metal-only change of the routed lane
of release 1.1: 21 spare gates are rewired and 51 nets rerouted, and no cell
is added, removed, resized or moved. The strip keeps every layer of its
own. Both levels of release 1.2 (`rfi_lane_eco1`, `rfi_flagger_eco1`) end in
**SIGNOFF PASS** with their own limits at commit 14f7bcb, where release 1.1
also stays buildable and signed off as it was. Release 1.1 rebuilt the clock trees of both levels;
its lane draws 12.64 mW and its strip 64.71 mW, against 18.64 and 94.68 mW
at release 1.0. The RTL of release 1.1 is frozen at commit 92a267a, and the
change of release 1.2 stands as patches in eco/eco1/ that make applies to a
copy.

Release 1.2.1 mends the strip's register file, which took the reset of the
`clk` domain as data at any moment between its own clock edges, and narrows
a hold exception of the shift mode to a stated capture procedure (clock
domains pulsed in separate capture cycles, integration notes, section 6.2).
The mend stands as a patch in eco/eco2/ applied after those of release 1.2,
and the strip is laid out again from synthesis on the release 1.2 lane,
which is not touched. The mended strip signs off as `rfi_flagger_eco2` with
the strip's own limits, since those of release 1.2's strip allow no added
cell. Both levels of release 1.2.1 (`rfi_lane_eco1`, `rfi_flagger_eco2`)
end in **SIGNOFF PASS**, and the strip draws 64.51 mW. The derivative
carries the same mend.

Release 1.3 is under way: a derivative at a window length of 12,
`rfi_lane_w12` with three memories and its strip `rfi_flagger_w12`, built
from the same sources by the patches of derivative/w12/ and by the
product's scripts with its own settings. It is placed at both levels on its
fixed outline (1,232.64 x 956.34 um lane core, 5,368.96 x 1,073.90 um
strip), with its function signed off to the groups lock, design, bench,
mutants and coverage, and `--early` passing at both levels. Its routing and
sign-off follow once the outline is in the locked limits.

![Placed rfi_lane_w12 (run lane-w12-place-1): three memories in the west column, memory 2 alone facing band B at the south edge](doc/lane_w12_layout.png)

## Releases

Only the branch reaches chip integration, so each release is named by its
commit.

| release | commit | closing run | lane power | strip power | lane setup / hold | strip setup / hold | flat timing, worst port slack |
|---|---|---|---|---|---|---|---|
| 1.0 | fcf3d9c | make-signoff-2 (clean checkout of 6157fad, which fcf3d9c extends by its record only), repeated on fcf3d9c by make-signoff-3 | 18.64 mW | 94.68 mW | +0.216 / +0.067 ns | +0.409 / +0.029 ns | +0.083 / +0.072 ns (flat-3, slow and fast; flat-6 adds typical) |
| 1.1 | 20ecf4a (later commits change documents and run records only) | make-signoff-7 (clean checkout of 20ecf4a), with the figures of make-signoff-5 (lane) and make-signoff-6 (strip) | 12.64 mW | 64.71 mW | +0.389 / +0.071 ns | +0.434 / +0.100 ns | +0.330 / +0.118 ns (three corners, lane ports) |
| 1.2 | 14f7bcb | make-signoff-8 (clean checkout of 14f7bcb, every figure equal to signoff-eco1-3 and 4 on make-eco1-3) | 12.65 mW | 64.75 mW | +0.389 / +0.071 ns | +0.434 / +0.100 ns | +0.523 / +0.103 ns (three corners, lane and strip ports) |
| 1.2.1 | 0592fa4 (later commits change documents and run records only) | make-signoff-9 (clean checkout of 0592fa4, every figure equal to signoff-eco2-1 and 3 with the own checks on them) | 12.65 mW | 64.51 mW | +0.389 / +0.071 ns | +0.251 / +0.070 ns | +0.266 / +0.080 ns (three corners, lane and strip ports) |
| 1.3 | under way | placed at both levels (lane-w12-place-1, top-w12-place-1); not routed or signed off | | | | | |

## Targets and results

The table below holds the targets against the figures measured, with the
run that gave each one (runs/runs.rst). Routed timing is sign-off's, with
extracted parasitics and 5% OCV. The clock and memory figures come from the
clock report and the memory hold report on sign-off's parasitics of each
corner, derates included. Release 1.0's figures are those of make-signoff-3.
Release 1.1's lane figures come from make-signoff-5 and its strip figures
from make-signoff-6, which rebuilt the strip on the same tree; both were
recorded in runs/signoff.csv at 20ecf4a (runs/make_signoff_5.rst). Release
1.2's figures come from signoff-eco1-3 (lane) and signoff-eco1-4 (strip)
with the own checks on those runs (runs/eco1.rst), and make-signoff-8
repeated every one of them from a clean checkout of 14f7bcb
(runs/make_signoff_8.rst). The metal-only change
adds the goals of 0 cells added, removed, resized or moved at both levels
and of no strip net rerouted, all met. Release 1.2.1's figures come from
signoff-eco2-1 (the release 1.2 lane, rebuilt) and signoff-eco2-3 (the
mended strip), with the own checks on those runs (runs/eco2.rst), and
make-signoff-9 repeated every one of them from a clean checkout of 0592fa4
(runs/make_signoff_9.rst).

| target | bound | release 1.0 | release 1.1 | run (1.1) | release 1.2 | release 1.2.1 |
|---|---|---|---|---|---|---|
| throughput | at least 472 Msamples/s | 472.3 Msamples/s | 472.3 Msamples/s | make-signoff-5 sign-off | 472.3 Msamples/s | 472.3 Msamples/s |
| latency, `bf_` pin to `pk_` pin | at most 26 cycles | 11 cycles | 11 cycles | make-signoff-5 sign-off | 11 cycles | 11 cycles |
| lane power, workload | at most 14.9 mW | 18.64 mW | 12.64 mW | make-signoff-5 sign-off | 12.65 mW | 12.65 mW |
| lane clock network | at most 4.3 mW | 8.83 mW | 2.94 mW | make-signoff-5 (`make power-split`) | 2.94 mW | 2.94 mW |
| strip power | at most 75.7 mW | 94.68 mW | 64.71 mW | make-signoff-6 sign-off | 64.75 mW | 64.51 mW |
| strip own cells | at most 15.1 mW | 20.12 mW | 14.16 mW | make-signoff-6 (`make power-split`) | 14.16 mW | 13.92 mW |
| strip own clock network | at most 5.3 mW | 10.69 mW | 4.70 mW | make-signoff-6 (`make power-split`) | 4.70 mW | 4.49 mW |
| clock pin slew at typical, every kind | at most 150 ps | 206.6 ps (lane clock gate) | lane: register 74.5, port register 66.4, gate 37.0, memory 34.6 ps; strip: register 133.8, port register 108.9, lane pin 80.2 ps | make-signoff-5, 6 (`make clock-report`) | lane: register 74.5, port register 66.4, gate 37.0, memory 34.6 ps; strip: register 133.8, port register 108.9, lane pin 80.4 ps | lane as at 1.2; strip: register 142.0, port register 136.9, lane pin 78.6 ps |
| memory clock advance at slow, A less B | at most 0.1 ns | +0.429 ns | +0.088 ns (A 1.051, B 0.963 ns; at fast 0.428, 0.421 ns) | make-signoff-5 (`make clock-report`) | +0.088 ns | +0.088 ns |
| memory input hold, slow / fast | at least 0.05 ns | 0.291 / 0.067 ns | 0.200 / 0.075 ns | make-signoff-5 (`make lane-memory-hold`) | 0.200 / 0.075 ns | 0.200 / 0.075 ns |
| hold cells in bands A / B | | 274 / 253 | 184 / 132 | make-signoff-5 (`make lane-memory-hold`) | 184 / 132 | 184 / 132 |
| lane setup / hold, every mode and corner | at least +0.15 / +0.05 ns | +0.216 / +0.067 ns | +0.389 / +0.071 ns | make-signoff-5 | +0.389 / +0.071 ns | +0.389 / +0.071 ns |
| strip setup / hold | at least +0.15 / +0.05 ns | +0.409 / +0.029 ns | +0.434 / +0.100 ns | make-signoff-6 | +0.434 / +0.100 ns | +0.251 / +0.070 ns |
| lane pins at slow, spread | at most 0.114 ns | 0.134 ns (0.114 ns without derates) | 0.047 ns | make-signoff-6 (`make clock-report`) | 0.047 ns | 0.035 ns |
| flat timing, v2, slow, typical and fast | at least 0 | +0.083 / +0.072 ns | +0.330 / +0.118 ns | make-signoff-6 (`make flat-timing`) | +0.523 / +0.103 ns, strip ports judged too | +0.266 / +0.080 ns, strip ports judged too |
| lane utilization, routed | 52% +/- 1 | 52.3% | 51.8% | make-signoff-5 sign-off | 51.8% | 51.8% |
| lane outline | die area 1,570,000 to 1,600,000 um2 | 1,585,365 um2 | 1,585,365 um2 | make-signoff-5 sign-off | 1,585,365 um2 | 1,585,365 um2 |
| strip outline | 5:1, die area 7,390,000 to 7,530,000 um2 | 7,457,673 um2 | 7,457,673 um2 | make-signoff-6 sign-off | 7,457,673 um2 | 7,457,673 um2 |
| static IR drop | 1.5% per level | 0.15%, 0.62% | 0.09%, 0.44% | make-signoff-5, 6 sign-off | 0.09%, 0.44% | 0.09%, 0.47% |
| scan | eight chains a level | 8 | 8 | make-signoff-5, 6 (`make check-floorplan-scan`) | 8 | 8 |
| DRC, LVS | no marker | clean | clean (the lane with the kit's extra rules, the strip with its main rules) | make-signoff-5, 6 sign-off | clean (the strip with its main rules; see open items) | clean (the strip with its main rules) |

The derivative of release 1.3 is judged against the same specification with
its own locked limits. The table below holds what part of it is built, up
to placement (runs/w12.rst). Figures before routing are estimates.

| target | bound | rfi_lane_w12 | rfi_flagger_w12 | run |
|---|---|---|---|---|
| throughput | at least 472 Msamples/s | 472.3 Msamples/s | 472.3 Msamples/s | bench group of both configurations |
| latency, `bf_` pin to `pk_` pin | at most 26 cycles | 11 cycles | 11 cycles | bench group |
| coverage, lines and branches | 100% | 154 / 41 of 154 / 41 | 447 / 160 of 447 / 160 | coverage group, with the mend of release 1.2.1 |
| mutants caught, all and control | the tool's bars | 30 of 30, 16 of 20 | 28 of 30, 18 of 20 | mutants group, with the mend of release 1.2.1 |
| cells | at most 13,000 and 22,000 | 5,618 synthesized | 10,786 own, by unit | w12-synth-1, w12-units-1 |
| lane utilization, routed | 52% +/- 1 | 52.2% estimated (49.7% placed, 52.3% after the tree) | | lane-w12-place-1, lane-w12-cts-0 |
| strip outline | 5:1, channels at most 40 um | | 5,368.96 x 1,073.90 um, 4.9995:1, 40 um | top-w12-place-1 |
| setup at placement, slow | within about 5% of the period | -0.015 ns | +0.114 ns (+0.222 ns with the mend of release 1.2.1) | lane-w12-place-1, top-w12-place-1 (top-w12-place-2) |
| scan | eight chains a level | 8 (156 to 157) | 8 (812 to 813) | `make check-floorplan-w12 check-floorplan-top-w12` |
| `signoff run --early` | pass | pass | pass | lane-w12-place-1, top-w12-place-1 |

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
| eco/ | patches, cases and make targets of releases 1.2 and 1.2.1 |
| derivative/ | patches and make targets of the derivative at a window length of 12 |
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
missing lane, half the period, a beamformer budget one period late), and
`signoff run --early` on the placed lane and on the strip placed on the
placed lane's views. For release 1.2 it applies the patches of eco/eco1/ to
a copy under build/eco1, runs the patched model's self-check, checks the
committed ECO cases against the patched generator (each with its failure
on a bad input), and runs `signoff` on both ECO configurations for the
lock, design, bench and mutant checks. For release 1.2.1 it applies the
patch of eco/eco2/ after them to a copy under build/eco2, runs `signoff` on
the mended strip (rfi_flagger_eco2) for the lock, design, bench, mutant and
coverage checks, runs the register file probe testbench on that copy and on
the release 1.2 sources (where both of its runs must fail), runs the
four-state reset simulation on the mended strip (and its failure on a broken
reset), and places the mended strip on the placed lane's views with its
floorplan check and `signoff run --early`. For the derivative of release 1.3
it builds the derived copy under build/w12, runs its model's self-check and
checks the cases in tests/cases/w12 against the derived generator (each
with its failure on a bad input), runs `signoff` on both derivative
configurations for the lock, design, bench, mutant and coverage checks,
and runs the derivative's flow through placement with the floorplan and
scan target checks and `signoff run --early` on its placed lane and strip.
The function checks and the flow of each product run as five groups side
by side, with a log each in build/ci. A CI trial of aa00515 on a clean
clone with an empty HOME took 662 s.

`make signoff` builds release 1.2.1 from a clean checkout. It takes the
lane to GDS with its ECO stage and release 1.2's metal-only change on it
(the patched RTL synthesized with the release's script, the floor stage on
the routed lane, the lane views), then runs the strip's flow on the mended
RTL and those lane views from synthesis to GDS with its ECO stage
(`make eco2-layout`), and reads the strip's feed points from its routed
grid. It runs `signoff` in full on `rfi_lane_eco1` and then on
`rfi_flagger_eco2`, and then the project's own checks: the floorplan and
scan targets of the placed and routed lane, flat timing across both levels
at three corners with the strip's ports judged too (`make
flat-timing-eco2`), and every check in `ECO2_CHECKS` (flow/eco2_checks.mk):
the scan shift simulation of every chain of both levels and its failure on
a broken chain, the four-state reset simulation, the floorplan and scan
targets of the strip (outline, aspect, channel widths, pin sides, chains),
the clock report with its slew limit at every kind of clock pin, the hold
report at every memory input, the power split by kind of cell with the
release 1.1 limits (each with its failure on a bad input), the `scan_en`
report in shift (and its failure with `scan_en` held), and the hand-off
views with their manifest (and the manifest's failure on a moved lane pin),
into build/handoff_eco2. It fails if any step fails or a level's run ends in
anything but SIGNOFF PASS.

Releases 1.1 and 1.2 are built and signed off by `make signoff` at commit
14f7bcb, which also runs the stages and checks that the new strip no longer
needs and that stay in the tree outside the build and CI: the release 1.1
strip from the clock tree on, its sign-off and its own checks
(`SIGNOFF_CHECKS` of that commit), the
release 1.2 strip stage that copies the release 1.1 strip and merges its GDS
again with the changed lane (`make top-eco1`, flow/eco1.mk), `make
flat-timing-eco1` and `ECO1_CHECKS` (flow/eco1_checks.mk) on the release 1.2
strip.

The derivative's flow runs through the product's targets with its own
levels (`make lane-w12-synth lane-w12-place lane-w12-abstract
top-w12-place`, or any product target with `LANE_LEVEL=rfi_lane_w12
TOP_LEVEL=rfi_flagger_w12`). `make synth-units` compares the cells of each
unit of the product and the derivative, and `make product-identity
REFERENCE=other/build` compares the product's stage outputs with those of
another build.

The flow runs stage by stage: `make lane-synth lane-floorplan lane-place
lane-cts lane-route lane-gds lane-eco lane-views` for the lane and
`make top-synth top-place top-cts top-route top-gds top-eco` for the top.
Each stage is redone only when the content of its inputs changes. The ECO
stage repairs the routed database in two passes (flow/eco.tcl), and its
result is the final one that the views, the top and the sign-off read. Its
repair pass also balances the memory clock bands of the lane and the lane
clock pins of the strip.
The floor of release 1.2 is `make lane-eco1` (flow/rfi_lane/eco1_floor.py
on the final lane database), `make lane-eco1-bad` shows its routing check
failing, `make lane-eco1-form-mad0` builds the other form of the floor only
to time it, and `make eco1-paths` times the changed paths of each form.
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

- Release 1.3 (the derivative) is placed but not routed or signed off. Its
  outline is fixed in the physical plan (section 9.2) and its flow
  settings, and is not yet in its locked limits as `die_area_um2` goals.
  Its routed utilization, memory clock advance and memory input hold are
  estimates or plans until it is routed (on the clock tree trial,
  lane-w12-cts-0, memory input hold read 0.041 ns at slow on the placement
  estimate, under the 0.05 ns planned). Its lane scan-out budget is the
  product's v2 figure, which flat timing of the derivative must confirm.
- `ID` reads the same at releases 1.1, 1.2 and 1.2.1. The register map
  fixes it to 0x5246_01LL (interface specification, section 3.2), so it
  carries no revision.
- The strip's shift constraints hold only for a test program that pulses
  `clk` and `reg_clk` in separate capture cycles (integration notes,
  section 6.2). A capture that pulses both would need about 5 ns of hold
  from the register file's transfer registers to the `clk` configuration
  and counter registers.
- The register file mend rests on structure: every input of its state,
  read and master-copy logic other than the host port is a flip-flop of
  `reg_clk`. The probe testbench shows where those inputs change in a
  simulation without delays, and so cannot show the spread of arrival
  times that split the decisions of release 1.2.
- The strip's DRC runs the kit's main rules only (`extra_rules = false`, as
  at a release of over 10,000 cells), and takes the lane as a black box once
  the lane's own run has passed; the lane's DRC takes each memory as one.
  No DRC run therefore reads the edges of two memories against each other:
  the 2 um between memories 1 and 2, which top-route-2's DRC showed to be
  needed (runs/top_drc.rst), is held by the floorplan check. The kit's
  DRC runner with its extra rules ran on a release 1.2 strip GDS
  (drc-strip-1): its rule tables found only the memories' off-grid pins and
  the fill density markers of a strip without fill, and its extra rule
  deck had not ended after 3 h.
- The kit's memory layout holds 256 Metal1 pin shapes off the 5 nm grid,
  which the kit's deck marks when it reads the memory (runs/top_drc.rst).
