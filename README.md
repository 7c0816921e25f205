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

![Routed rfi_lane (run lane-route-13): the four memories in yellow in the west column with their pin bands between them, logic to the east, signal pins on the south edge](doc/lane_routed.png)

![Routed rfi_flagger (run top-route-5): u_lane0 and u_lane1, the shared column, u_lane2 and u_lane3 (mirrored) from west to east, with the south band and its clk trunk](doc/top_routed.png)

Both levels end their full `signoff` run in **SIGNOFF PASS** on the
outline fixed at RTL freeze: `rfi_lane` in run lane-route-13 and
`rfi_flagger` in run top-route-5, which takes the lane as signed off by
that run. Flat timing across both levels (budget set v2, run flat-3) meets
setup and hold in both modes at the slow and fast corners. signoff/pending
is empty. The RTL is frozen at commit 92a267a; from there on an RTL change
needs a reason from a report, a review or a failing test. What is not done
is listed under Open items.

## Release 1.0

Release 1.0 is tagged `v1.0`. `make signoff` on a clean checkout of
commit 6157fad rebuilt both levels in 87 minutes, ended in SIGNOFF PASS at
both and passed every project check and the hand-off (run make-signoff-2,
runs/make_signoff_2.rst). Every figure in the table below was measured on
the layouts of that commit: the runs lane-route-13, top-route-5 and flat-3
were made from the same flow inputs, and make-signoff-2 repeated each of
their figures exactly. The tagged commit adds only that run's record and
this paragraph to 6157fad. Both levels also pass the release bars
(`--release`). `make handoff` builds the views that chip integration
receives (doc/integration.rst). What is open is listed under Open items,
none of it failing a check.

## Targets and results

The table below holds the specification's targets against the figures
measured, with the run that gave each one (runs/runs.rst). Routed timing is
sign-off's, with extracted parasitics and 5% OCV.

| target | specification | measured | run |
|---|---|---|---|
| throughput | at least 472 Msamples/s | 472.3 Msamples/s | lane-route-13 sign-off |
| latency, `bf_` pin to `pk_` pin | at most 26 cycles | 11 cycles, every beat | lane-route-13 sign-off |
| lane setup and hold, every mode and corner | at least 0 | +0.216 ns setup, +0.067 ns hold | lane-route-13 sign-off |
| top setup and hold, every mode and corner | at least 0 | +0.409 ns setup, +0.029 ns hold | top-route-5 sign-off |
| `scan_en` in shift, setup and hold | at least 0, 20 ns outside | +5.81 ns setup, +0.285 ns hold at the strip (`make scan-en-report`) | top-route-5 sign-off |
| flat timing, both levels, both modes, slow and fast | at least 0 | +0.083 ns setup (u_lane3 to `scan_out[*]`, func, slow), +0.029 ns hold | flat-3 |
| lane cells | about 16,000 | 7,303 (buffers and ties aside); the estimate was made with `WINDOW_LENGTH` at 16, the top of its range, and nothing is padded or cut | lane-route-13 sign-off |
| lane cell area, routed | | 217,122 um2 of cells, 600,410 um2 of memories | lane-route-13 sign-off |
| lane utilization, routed | 52% | 52.3% (49.5% placed) | lane-route-13 |
| lane outline | fixed at RTL freeze, die area 1,570,000 to 1,600,000 um2 | core 1,416.96 x 1,103.76 um, die 1,426.56 x 1,111.32 um (1,585,365 um2) | lane-route-13 sign-off |
| strip outline | 5:1, die area 7,390,000 to 7,530,000 um2 | 6,106.24 x 1,221.32 um (7,457,673 um2, 5.000:1) | top-route-5 sign-off |
| memories | 16 | 16 (4 per lane) | lane-route-13 |
| memory clock advance (R6) | about 0.9 ns | 0.955 ns band A, 0.598 ns band B, at slow | lane-route-13 |
| memory input hold (R6) | at least 0 at slow and fast | 0.309 ns slow, 0.036 ns fast; 274 and 253 hold cells in bands A and B | lane-route-13 |
| plain channels between lanes | at most 40 um | 40.0 um | top-route-5 |
| static IR drop | 1.5% per level | 0.15% on the lane, 0.62% at the top | lane-route-13, top-route-5 sign-off |
| power, sustained workload | | 18.6 mW per lane, 94.7 mW for the strip | lane-route-13, top-route-5 sign-off |
| clock slew | at most 150 ps at typical | 77.1 ps on the lane, 76.4 ps at the top | lane-route-13, top-route-5 sign-off |
| strip clock balance | | lane pins within 0.114 ns, 0.234 ns of skew at the port registers, at slow | top-route-5 (`make clock-report-top`) |
| scan | eight chains per lane and at the top | 8 of 197 to 198 per lane, 8 of 975 to 976 at the top, shifted | lane-route-13, top-route-5 |
| coverage | 90% lines and branches | 100% lines, 100% branches | lane-route-13 sign-off |
| mutants | 26 of 30, 14 of 20 in control | lane 30 of 30 and 16 of 20, top 29 of 30 and 19 of 20 | lane-route-13, top-route-5 sign-off |
| DRC, LVS | no marker | lane clean with the extra rules; strip clean on the main rules | lane-route-13, top-route-5 sign-off |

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
on the placed lane and on the strip placed on the placed lane's views. It
takes about 20 minutes on 8 cores.

`make signoff` rebuilds both levels from a clean checkout to GDS, with
their ECO stages, runs `signoff` in full on the lane and then on the top,
and runs the project's own checks: the scan shift simulation of every chain
of both levels and its failure on a broken chain, the four-state reset
simulation, flat timing across both levels, the floorplan and scan targets
(outline, routed utilization, strip aspect, channel widths, pin sides,
chains), the clock report, the hold report at every memory input, the
`scan_en` report in shift (and its failure with `scan_en` held), and the
hand-off views with their manifest (and the manifest's failure on a moved
lane pin). It fails if any step fails or a level's run ends in anything
but SIGNOFF PASS.

The flow runs stage by stage: `make lane-synth lane-floorplan lane-place
lane-cts lane-route lane-gds lane-eco lane-views` for the lane and
`make top-synth top-place top-cts top-route top-gds top-eco` for the top.
Each stage is redone only when the content of its inputs changes. The ECO
stage repairs the routed database in two passes (flow/eco.tcl), and its
result is the final one that the views, the top and the sign-off read.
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

None of these fails a check.

- The strip's DRC runs the kit's main rules only (`extra_rules = false`, as
  at a release of over 10,000 cells), and takes the lane as a black box once
  the lane's own run has passed; the lane's DRC takes each memory as one.
  No DRC run therefore reads the edges of two memories against each other:
  the 2 um between memories 1 and 2, which top-route-2's DRC showed to be
  needed (runs/top_drc.rst), is held by the floorplan check.
- The kit's memory layout holds 256 Metal1 pin shapes off the 5 nm grid,
  which the kit's deck marks when it reads the memory (runs/top_drc.rst).
- Flat timing was run at the slow and fast corners, not at the typical one.
- The strip's worst hold, 0.029 ns, is a removal check in shift at the fast
  corner from the `reg_rst_n` synchronizer to the register file, which the
  shift mode times since `scan_en` is no longer held (top-route-5).
- Band B's memory clocks lead their registers by 0.598 ns at slow against
  the 0.9 ns planned, so band B takes 253 hold cells (lane-route-13).
- The routed trunk brings the lane pins within 0.114 ns of each other at
  slow, against 0.030 ns on the placement estimate (top-route-5).
- The lane's clock gates are not sinks of the tree, so neither sign-off nor
  the clock report judges the slew at their clock pins. A probe by hand on
  sign-off's layout and typical parasitics of lane-route-13 read 206.6 ps at
  `u_store.u_prefetch_gate.u_cell/CLK`, above the 150 ps that the
  registers are held to. The gate's registers themselves see at most
  77.1 ps.
