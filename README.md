# SASSARI-NPML

SASSARI-NPML is the noise-predictive maximum-likelihood detector of one 112G
PAM4 receive lane, on ASAP7 at 1.107 GHz (0.903 ns). It takes 48 equalized
8-bit samples a cycle and delivers 48 Gray-coded decisions a cycle with no
back-pressure. Eight identical tiles of four-state trellis engines sit in one
row of a 5:1 strip, each beside four 128x64 two-port SRAMs, and the top level
around them feeds the stream, traces decisions back, adapts the two-tap noise
predictor by LMS and hosts an APB3 control port on its own clock.

![routed lane](runs/npml_lane_routed.png)

Release 1.1 is **signed off** at commit b7cd371: one `make signoff` from a
clean checkout gave SIGNOFF PASS for the tile and for the top, the lane's
power goal of 415 mW met at 411.4 mW, with every own check passed (run
`signoff-5`), and `signoff run --release` passed at both levels (run
`release-1.1`, [runs/release-1.1.rst](runs/release-1.1.rst)). Release 1.1
clocks the load-enable registers through clock gates. Release 1.0 stays
signed off at commit 0300074. Both are described in
[doc/release.rst](doc/release.rst).

## Targets and results

Figures come from the runs named, recorded in [runs/](runs/README.rst). The
sign-off, flat-timing and own-check figures are those of the release run
`signoff-5`, a clean checkout of commit b7cd371 rebuilt to GDS, whose figures
equal those of `signoff-4`. Figures that rest on the SRAM's typical-only
Liberty are estimates.

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput | 48 decisions a cycle | 48.0 | `signoff-5` bench, `test=workload` |
| Latency | within 196 cycles at 12 engines | 152 at 12, 248 at 8 (the built size) | bench, `make test-sizes` |
| Core clock, SS | 0.903 ns | tile +14.0 ps, top +113.1 ps | `signoff-5` |
| Hold, FF | met, both modes | tile +5.7 ps, top +4.6 ps | `signoff-5` |
| Tile-to-tile and tile-to-macro paths, flat | met at SS and FF, both modes | all met; worst hold +23.3 ps (tile to macro, FF) | `signoff-5` flat timing |
| Registers clocked in both modes | every register | 85,634 of 85,634 at SS and FF, func and shift | `signoff-5` flat timing |
| Skew, whole core domain | 120 ps | 45.4 ps at SS, 40.3 ps at FF, over 85,644 sinks | `signoff-5` flat timing |
| Insertion, whole core domain | 650 ps | 600.9 ps at SS | `signoff-5` flat timing |
| Local skew | 30 ps | 14.6 ps between tiles; 18.5 ps from a tile to its macros (FF) | `signoff-5` flat timing |
| Power, lane at the workload | at most 415 mW | 411.4 mW (451.9 in release 1.0) | `signoff-5` goals |
| Clock gating throughout | every load-enable group gated or listed | tile 2,715 flops behind 147 gates, top 7,007 behind 380; the rest listed in the specification | `signoff-5`, `make checks` |
| Cells, as placed | about 310,000 | 520,090 (8 x 59,227 + 46,274) at 8 engines, routed | `signoff-5` |
| Engines per tile | 7 to 12 | 8 (nearest 310,000 of 8, 9, 12) | `synth-12e`, `synth-8e` |
| SLVT cells | at most 25% | tile 14.7%, top 5.5% | `signoff-5`, `make checks` |
| Hold buffers | under 7% of cell area | tile 3.06%, top 6.08% | `signoff-5`, `make checks` |
| Outline | strip about 5:1; goals 12,900 and 163,000 um2 | tile 90.72 x 136.08 um (12,345 um2); strip 872.2 x 179.3 um (156,369 um2, 4.87:1) | `signoff-5` goals |
| Tiles | 68% utilization, channels at most 10 um | 67.7% placed, 71% routed; 9.5 um | `route-tile-3` |
| Feedthrough pins | within one track | 449 of 449 on the partner's track | `signoff-5`, `make checks`, tile LEF |
| One tile layout | same GDS and LEF at all eight positions, R0 | eight instances of the one tile cell, all R0; one tile GDS merged | `signoff-5`, `make checks` |
| Macro power in sign-off | at least 2 mW each | 2.547 mW least of 32 | `signoff-5`, `make macro-power` |
| Static IR drop | 3% (0.5% tile, 2.5% top) | tile 0.297%; top 1.03% | `signoff-5` |
| Coverage | 90% lines and branches | top 98.6% lines, 96.9% branches; tile 100%, 97.9% | `signoff-5` coverage |
| Mutants | at the bars | top 26 of 30 main, 19 of 20 control; tile 29 of 30, 20 of 20 | `signoff-5` mutants |
| Router markers | none unlisted | 0 at both levels | `route-tile-3`, `route-lane-4`, `signoff-5` |

## Closed and open

Closed in release 1.1: register clock gates at both levels with the
specification's table of gated and ungated groups and its power derivation,
the lane's power goal, shift constraints that clock every gated flop, the
tile's outline derived again at 68%, both levels rebuilt from a clean checkout
to GDS and views, the whole sign-off of both levels with the release bars,
flat timing of every path class in both modes with every register clocked,
the scan shift simulation through all nine chains, the four-state run, the
gating check in `make checks`, the review's cases G1 to G5 in
[doc/design_review.rst](doc/design_review.rst), and the proof of each routed
level against its RTL, which reads the netlist with the layout's copies of
each clock gate merged back ([runs/eq-gates.rst](runs/eq-gates.rst)).
`signoff/pending` is empty.

Open, or not shown:
- The 1.0 unit proof of the traceback's map_engine mutant no longer runs, since
  the proof steps every flop on one clock; that mutant is not in the 1.1 draw.
  The draw's new control survivor 91 is answered by a bound bench check on
  every bench run from cycle 32, not by a proof
  ([runs/mutants-survivors.rst](runs/mutants-survivors.rst)).
- Hold margins are thin: +5.7 ps in the tile and +4.6 ps at the top at FF,
  and the top's hold buffers take 6.08% of its cell area against 7%.
- The placed size is 520,090 cells against the planned 310,000. The engine
  needs about 5,800 cells, so even 8 engines, the smallest supported count,
  give about 59,000 cells a tile. Nothing was padded or cut.
- DRC runs on the windows that the sign-off command draws; the rest of each
  die was not checked.
- The SRAM macro has a typical Liberty only, so paths and local skew at the
  macros are estimates.

## Use

| Command | What it does |
|---|---|
| `make test` | the CI test: model, bench, both levels through detailed routing, early sign-off, equivalence and own checks, four parts at a time (1,542 s through `.ci/run` on a clean clone of eaa274a with an empty HOME) |
| `make signoff` | both levels to GDS and views, the sign-off command at each level, and the own checks |
| `make views` | GDS, netlists, LEF, Liberty and SPEF of both levels (see the integration notes) |
| `make flat-timing` | flat timing of the top across both levels at SS and FF, in both modes |
| `make scan-shift` | gate-level shift through every scan chain of the routed netlists |
| `make checks` | floorplan, SLVT share, hold-buffer area, pin alignment, the bump pattern and clock gating throughout |
| `make drop-maps` | maps of the top's static drop from its sign-off run |

The project needs the installed sign-off command `signoff`, and the synthesis,
layout, simulation and equivalence tools named in [tools/](tools/README.rst),
with OpenROAD, Yosys, Verilator and KLayout. `build/` holds every result and
is rebuilt by make from committed files.

## Documents

- [Specification](doc/spec.rst)
- [Interface](doc/interface.rst)
- [Floorplan and clocking](doc/floorplan.rst)
- [Integration notes](doc/integration.rst)
- [Design review](doc/design_review.rst)
- [Runs](runs/README.rst)
- [Releases](doc/release.rst)
