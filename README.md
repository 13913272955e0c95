# SASSARI-NPML

SASSARI-NPML is the noise-predictive maximum-likelihood detector of one 112G
PAM4 receive lane, on ASAP7 at 1.107 GHz (0.903 ns). It takes 48 equalized
8-bit samples a cycle and delivers 48 Gray-coded decisions a cycle with no
back-pressure. Eight identical tiles of four-state trellis engines sit in one
row of a 5:1 strip, each beside four 128x64 two-port SRAMs, and the top level
around them feeds the stream, traces decisions back, adapts the two-tap noise
predictor by LMS and hosts an APB3 control port on its own clock.

![placed lane](runs/npml_lane_placed.png)

The design is **not signed off**. The tile is routed and meets timing at SS and
FF; the top is placed at the real clock, and its clock tree, routing and the
whole sign-off of both levels are the next work.

## Targets and results

Figures come from the runs named, recorded in [runs/](runs/README.rst), at
commit 6f49a6a unless marked. Placement slacks use ideal clocks. Figures that
rest on the SRAM's typical-only Liberty are estimates.

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput | 48 decisions a cycle | 48.0 | bench `test=workload` |
| Latency | within 196 cycles at 12 engines | 152 at 12, 248 at 8 (the built size) | bench, `make test-sizes` |
| Core clock, SS | 0.903 ns | tile routed +15.0 ps; lane placed +60.4 ps | `route-tile`, `place-8e` |
| Hold, FF | met | tile routed +10.4 ps; lane not routed | `route-tile` |
| Cells, as placed | about 310,000 | 534,253 (8 x 60,182 + 52,797) at 8 engines | `place-8e` |
| Engines per tile | 7 to 12 | 8 (nearest 310,000 of 8, 9, 12) | `synth-12e`, `synth-8e` |
| SLVT cells | at most 25% | tile 16.5% routed, lane 3.5% placed | `route-tile`, `place-8e` |
| Hold buffers | under 7% of cell area | tile 2.4% | `route-tile` |
| Tile skew and insertion | 30 ps local, 280 ps tile share | 8.5 ps, 176 ps mean | `route-tile` |
| Outline | strip about 5:1 | 903.3 x 177.1 um (5.1:1) | `place-8e` |
| Tiles | 68% utilization, channels at most 10 um | 67.5% placed, 70.7% routed; 9.5 um | `place-8e`, `route-tile` |
| Feedthrough pins | within one track | 449 of 449 aligned | `route-tile` LEF |
| Coverage | 90% lines and branches | passed | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 control | passed | sign-off mutants |
| Skew and insertion, whole domain | 120 ps, 650 ps | not measured | |
| Static IR drop | 3% (0.5% tile, 2.5% top) | not measured | |

## Closed and open

Closed: specification, interface, design review, reference model, the whole
RTL at full size, the testbench (all sixteen bench items, coverage and mutants
pass in sign-off), constraints for both modes at both levels, synthesis and
placement of both levels at 0.903 ns, equivalence of the last netlist of each
level with the RTL, the tile's clock tree, routing, GDS and views, and the own
checks (floorplan and scan targets, SLVT share, hold-buffer area, pin
alignment).

Open:
- The top's clock tree (with the M7 spine), routing, GDS merge and views.
- Whole sign-off runs of both levels: DRC, LVS, power, IR drop, gate-level
  simulation, crossings and structure on routed layouts.
- Flat timing of the top with the tile's parasitics, the whole-domain skew and
  insertion, and the scan shift simulation through every chain.
- The placed size is 534,253 cells against the planned 310,000. The engine
  needs about 6,100 cells (64 candidates, recursion, whitening), so even 8
  engines, the smallest supported count, give about 60,000 cells a tile. The
  planned size is corrected in the specification; nothing was padded or cut.

## Use

| Command | What it does |
|---|---|
| `make test` | the CI test: model, bench, flow at full size as far as it goes, early sign-off, equivalence and own checks |
| `make model` | the reference model on its own |
| `make place-tile place-lane` | synthesis, floorplan and placement of each level |
| `make checks` | own checks: floorplan, SLVT share, hold-buffer area, pin alignment |

The project needs the installed sign-off command `signoff`, and the synthesis,
layout, simulation and equivalence tools named in [tools/](tools/README.rst),
with OpenROAD, Yosys, Verilator and KLayout. `build/` holds every result and
is rebuilt by make from committed files.

## Documents

- [Specification](doc/spec.rst)
- [Interface](doc/interface.rst)
- [Floorplan and clocking](doc/floorplan.rst)
- [Design review](doc/design_review.rst)
- [Runs](runs/README.rst)
