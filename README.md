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

![Placed rfi_lane (run lane-place-2): the four memories in grey in the west column, flip-flops in red, logic in blue, buffers in green, clock gates in orange; signal pins on the south edge](doc/lane_layout.png)

The design is **not signed off**. Both levels are placed. The lane is
routed to GDS and its first full `signoff` run failed (runs/lane_route_1.rst,
every miss listed in signoff/pending): setup at the slow corner misses by
0.462 ns on the window update loop, and capacitance, slew and a small hold
miss remain. The top is not routed yet, and RTL freeze has not been
declared.

## Targets and results

The table below holds the specification's targets against the figures
measured so far, with the run that gave each one (runs/runs.rst). Figures
at placement use placement parasitics and ideal clocks.

| target | specification | measured | run |
|---|---|---|---|
| throughput | at least 472 Msamples/s | 472.3 Msamples/s | bench-1 |
| latency, `bf_` pin to `pk_` pin | at most 26 cycles | 11 cycles, every beat | bench-1 |
| clock `clk` | 8.47 ns at slow, 5% OCV, 250 ps uncertainty | placed: lane WNS -0.282 ns (gate -0.42 ns), top WNS +0.003 ns | lane-place-3, top-place-3 |
| lane cells | about 16,000 | 7,207 (buffers and ties aside) | lane-place-2 |
| top cells | about 11,000 | 8,922 (buffers and ties aside) | top-place-2 |
| memories | 16 | 16 (4 per lane) | lane-place-2 |
| window length | 12 to 16, planned 16 | 16 | lane-place-2 |
| lane utilization | 52% | 52.1% | lane-place-3 |
| strip aspect | 5:1 | 5.000:1 (5,959.04 x 1,191.80 um) | top-place-3 |
| plain channels between lanes | at most 40 um | 40.0 um | top-place-3 |
| coverage | 90% lines and branches | 99.5% lines, 98.7% branches | bench-1 |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | bench-1 |
| lane setup, routed, slow corner | WNS at least 0 | -0.462 ns | lane-route-2 |
| lane hold, routed, fast corner | at least 0 | -0.010 ns | lane-route-2 |
| lane DRC and LVS | no marker | passed | lane-route-1 |
| memory clock advance (R6) | about 0.9 ns | 0.77 to 0.87 ns at slow | lane-route-1 |
| static IR drop | 3% per rail (1.5% per level) | not measured yet | |
| scan | eight chains per lane and at the top | stitched and shifted on copies, not yet in the flow | scan-1 |
| top timing sign-off, DRC, LVS | `signoff` passes | not run yet | |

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
runs `signoff` on both levels for the lock, design, bench and mutant checks,
the four-state reset simulation (and its failure on a broken reset), the
flow of the lane through placement with its stage checks, the floorplan and
scan target check (and its failure on a bad input), the top's placement,
the flat timing script's failure on bad inputs, and `signoff run --early` on
both levels. It takes about 20 minutes on 8 cores.

Other targets: `make lane-synth lane-floorplan lane-place lane-abstract
top-synth top-place` and `make lane-cts lane-route lane-gds lane-views`
run the flow stage by stage, and each stage is redone only when the content
of its inputs changes. `make reset-xsim`, `make flat-timing` and
`make pictures` run the project's own simulation, flat timing and layout
pictures. `make cases` regenerates the
test cases.

The project needs the installed tools: the sign-off command `signoff`, which
is the project's sign-off and whose checks the project does not repeat,
OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys, Verilator,
Icarus Verilog 13, KLayout, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`.
`build/` holds every generated result and is never committed.

## Open items

- Lane: close setup on the window update loop (a copy of the block-start
  register per quarter of the window), size the reset tree and the long
  memory read nets, rerun the full sign-off (power, IR, DRC and LVS on the
  second layout), and write its timing views.
- Top: clock tree, routing, GDS and full sign-off on the routed lane views.
- Scan: hook the stitch (flow/scan_stitch.tcl) into both flows, so that the
  layouts carry the chains, and run the shift simulation on them.
- Flat timing across both levels with extracted parasitics, and the second
  port budget set (v2) that follows from it.
- Static IR drop and power on the sustained workload.
- The lane's timing views used by the top are estimates from the placed lane.
