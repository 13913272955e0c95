# SASSARI-NPML

SASSARI-NPML is the noise-predictive maximum-likelihood detector of one 112G
PAM4 receive lane, on ASAP7 at 1.107 GHz (0.903 ns). It takes 48 equalized
8-bit samples a cycle and delivers 48 Gray-coded decisions a cycle with no
back-pressure. Eight identical tiles of four-state trellis engines sit in one
row of a 5:1 strip, each beside four 128x64 two-port SRAMs, and the top level
around them feeds the stream, traces decisions back, adapts the two-tap noise
predictor by LMS and hosts an APB3 control port on its own clock.

![routed lane](runs/npml_lane_routed.png)

Both levels are **signed off**: one `make signoff` from a clean checkout of
commit 0300074 gave SIGNOFF PASS for the tile and for the top, and every own
check passed (run `signoff-2`, [runs/signoff-2.rst](runs/signoff-2.rst)).
On the same layouts, `signoff run --release` gave SIGNOFF PASS at both levels
(run `release-1.0`, [runs/release-1.0.rst](runs/release-1.0.rst)). Release
1.0 is described in [doc/release.rst](doc/release.rst). With the stronger gaps
run of 494c365, both levels passed again on the same layouts (run
`signoff-3`, [runs/signoff-3.rst](runs/signoff-3.rst)).

## Targets and results

Figures come from the runs named, recorded in [runs/](runs/README.rst). All
sign-off, flat-timing and own-check figures are from `signoff-2` on commit
0300074 (layouts of `route-tile-2` and `route-lane-3`). Figures that rest on
the SRAM's typical-only Liberty are estimates.

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput | 48 decisions a cycle | 48.0 | `signoff-2` bench, `test=workload` |
| Latency | within 196 cycles at 12 engines | 152 at 12, 248 at 8 (the built size) | bench, `make test-sizes` |
| Core clock, SS | 0.903 ns | tile +9.8 ps, top +110.7 ps | `signoff-2` |
| Hold, FF | met | tile +6.9 ps, top +12.5 ps | `signoff-2` |
| Tile-to-tile and tile-to-macro paths, flat | met at SS and FF, both modes | all met; worst hold +19.7 ps (tile to macro, FF) | `signoff-2` flat timing |
| Skew, whole core domain | 120 ps | 37.3 ps at FF, 28.5 ps at SS, over 85,644 sinks | `signoff-2` flat timing |
| Insertion, whole core domain | 650 ps | 592.0 ps at SS | `signoff-2` flat timing |
| Local skew | 30 ps | 8.0 ps between tiles; 28.1 ps from a tile to its macros (FF) | `signoff-2` flat timing |
| Cells, as placed | about 310,000 | 566,898 (8 x 64,032 + 54,642) at 8 engines, routed | `route-tile-2`, `route-lane-3` |
| Engines per tile | 7 to 12 | 8 (nearest 310,000 of 8, 9, 12) | `synth-12e`, `synth-8e` |
| SLVT cells | at most 25% | tile 15.8%, top 4.8% | `signoff-2` checks |
| Hold buffers | under 7% of cell area | tile 2.41%, top 3.07% | `signoff-2` checks |
| Outline | strip about 5:1; goals 12,900 and 163,000 um2 | tile 94.6 x 136.1 um (12,874 um2); strip 903.3 x 179.3 um (161,946 um2, 5.04:1) | `signoff-2` goals |
| Tiles | 68% utilization, channels at most 10 um | 70% routed; 9.5 um | `route-tile-2` |
| Feedthrough pins | within one track | 449 of 449 on the partner's track | `signoff-2` checks, tile LEF |
| One tile layout | same GDS and LEF at all eight positions, R0 | eight instances of the one tile cell, all R0 (floorplan check); one tile GDS merged | `signoff-2` checks |
| Macro power in sign-off | at least 2 mW each | 2.545 mW least of 32 | `signoff-2`, `make macro-power` |
| Static IR drop | 3% (0.5% tile, 2.5% top) | tile 0.288%; top 1.14% (VSS), 0.91% (VDD) | `signoff-2` |
| Coverage | 90% lines and branches | top 98.6% lines, 97.4% branches | `signoff-2` coverage |
| Mutants | at the bars | top 26 of 30 main, 17 of 20 control; tile 28 of 30 and 20 of 20, and 29 of 30 with the gaps run of 494c365 | `signoff-2` mutants, `mutants-tile`, `signoff-3` |
| Router markers | none unlisted | 0 at both levels | `route-tile-2`, `route-lane-3` |

## Closed and open

Closed: specification, interface, design review, reference model, the whole
RTL at full size, the testbench, constraints for both modes at both levels,
synthesis, placement, clock trees, routing, the tile's ECO stage, GDS and
views of both levels, the whole sign-off of both levels, flat timing of
every path class at SS and FF in both modes, the scan shift simulation
through all nine chains of the routed netlists, the four-state run, the
hand-off views with their read-back and the comparison of the top's timing
model with flat timing, the answers to the seven mutant survivors of the top
and to the tile's mutant 13, and the own checks. `signoff/pending` is empty.

Open, or not shown:
- The placed size is 566,898 cells against the planned 310,000. The engine
  needs about 6,100 cells, so even 8 engines, the smallest supported count,
  give about 64,000 cells a tile. The planned size is corrected in the
  specification; nothing was padded or cut.
- Local skew from a tile to its own macros is 28.1 ps at FF against 30 ps,
  with the macro's timing typical only, so the figure is an estimate.
- DRC runs on the windows that the sign-off command draws (36 of 140 for the
  tile, 328 of 1,638 for the top); the rest of each die was not checked.
- No drop map of the first sign-off exists, since its voltage files were not
  kept; the maps of `signoff-2` are in `runs/`.
- Mutant survivors remain: seven in the top's draw and one (mutant 9, an
  engine's own reset lost) in the tile's. None is reachable by an input that
  the specification allows, and each is answered by a unit proof or a bound
  check outside the sign-off bench, so none counts in the sign-off's figures.

## Use

| Command | What it does |
|---|---|
| `make test` | the CI test: model, bench, both levels through detailed routing, early sign-off, equivalence and own checks, four parts at a time (16 to 24 minutes from a clean clone on 15 cores) |
| `make signoff` | both levels to GDS and views, the sign-off command at each level, and the own checks |
| `make views` | GDS, netlists, LEF, Liberty and SPEF of both levels (see the integration notes) |
| `make flat-timing` | flat timing of the top across both levels at SS and FF, in both modes |
| `make scan-shift` | gate-level shift through every scan chain of the routed netlists |
| `make checks` | floorplan, SLVT share, hold-buffer area, pin alignment and the bump pattern |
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
- [Release 1.0](doc/release.rst)
