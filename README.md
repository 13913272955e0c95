# SASSARI-NPML

SASSARI-NPML is the noise-predictive maximum-likelihood detector of one 112G
PAM4 receive lane, on ASAP7 at 1.107 GHz (0.903 ns). It takes 48 equalized
8-bit samples a cycle and delivers 48 Gray-coded decisions a cycle with no
back-pressure. Eight identical tiles of four-state trellis engines sit in one
row of a 5:1 strip, each beside four 128x64 two-port SRAMs, and the top level
around them feeds the stream, traces decisions back, adapts the two-tap noise
predictor by LMS and hosts an APB3 control port on its own clock.

![routed lane](runs/npml_lane_routed.png)

The design is **not signed off**. Both levels are routed to GDS with their
views, and the whole sign-off has run once at each level (run `signoff-1`).
The tile's sign-off is open only on static IR drop. The top's timing, clocks,
LVS and simulations pass, and its open items are listed below and in
`signoff/pending`.

## Targets and results

Figures come from the runs named, recorded in [runs/](runs/README.rst). Tile
figures are from commit 6f49a6a and its sign-off at 4fc8fb4, top figures from
the layout of commit a5f60f4 and its sign-off at 4fc8fb4. Figures that
rest on the SRAM's typical-only Liberty are estimates.

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput | 48 decisions a cycle | 48.0 | bench `test=workload` |
| Latency | within 196 cycles at 12 engines | 152 at 12, 248 at 8 (the built size) | bench, `make test-sizes` |
| Core clock, SS | 0.903 ns | tile +15.0 ps, top +100.7 ps (sign-off) | `signoff-1` |
| Hold, FF | met | tile +10.4 ps, top +11.5 ps (sign-off) | `signoff-1` |
| Tile-to-tile and tile-to-macro paths, flat | met at SS and FF | all met; worst hold +23.9 ps (tile to macro, FF) | `signoff-1` flat timing |
| Skew, whole core domain | 120 ps | 44.2 ps over 85,644 sinks | `signoff-1` flat timing |
| Insertion, whole core domain | 650 ps | 635.3 ps at SS | `signoff-1` flat timing |
| Local skew | 30 ps | 13.4 ps between tiles; 32.4 ps from u_tile0 to its macros at FF, open | `signoff-1` flat timing |
| Cells, as placed | about 310,000 | 567,307 (8 x 64,160 + 54,027) at 8 engines, routed | `route-tile`, `route-lane` |
| Engines per tile | 7 to 12 | 8 (nearest 310,000 of 8, 9, 12) | `synth-12e`, `synth-8e` |
| SLVT cells | at most 25% | tile 16.5%, top 4.3% | `route-tile`, `route-lane` |
| Hold buffers | under 7% of cell area | tile 2.4%, top 3.2% | `route-tile`, `route-lane` |
| Outline | strip about 5:1 | 903.3 x 177.1 um (5.1:1) | `route-lane` |
| Tiles | 68% utilization, channels at most 10 um | 70.7% routed; 9.5 um | `route-tile` |
| Feedthrough pins | within one track | 449 of 449 on the partner's track | `route-tile` LEF |
| Macro power in sign-off | at least 2 mW each | 2.544 mW least of 32 | `signoff-1`, `make macro-power` |
| Static IR drop | 3% (0.5% tile, 2.5% top) | tile 0.52% VDD, 0.89% VSS; top 15.5% VDD, 25.6% VSS; open | `signoff-1` |
| Coverage | 90% lines and branches | 98.6% and 97.4% | sign-off coverage |
| Mutants | at the bars | 26 of 30 main, 17 of 20 control | sign-off mutants |

## Closed and open

Closed: specification, interface, design review, reference model, the whole
RTL at full size, the testbench, constraints for both modes at both levels,
synthesis, placement, clock trees, routing, GDS and views of both levels,
equivalence of each level's last netlist with the RTL, flat timing of every
path class at SS and FF in both modes, the scan shift simulation through all
nine chains of the routed netlists, the four-state run, and the own checks
(floorplan and scan targets, SLVT share, hold-buffer area, pin alignment,
router markers, macro power). The tile's whole sign-off passes every check
but `ir`.

Open, each with its figure in `signoff/pending` and `runs/signoff-1.rst`:
- Static IR drop: the tile's 0.52% and 0.89% against 0.5%, and the top's
  15.5% and 25.6% against 2.5%, where the band above the tile row has no M8
  or M9 and its macros draw over M7 alone.
- The macros stand directly on the tile's north edge, so the wire to each
  one's lowest pin meets the tile's blockage (33 spacing markers, 14 bent M4
  wires, 32 router markers). One supply via array in the band breaks the V6
  spacing (24 markers).
- Local skew of 32.4 ps between `u_tile0` and its macros at FF.
- The sign-off command's equivalence compares the tile inputs that the scan
  stitch rewires (`u_tile*/scan_in`) and can't be told that they are
  inserted, so `equiv` and `rtl` fail at the top. The project's own proof
  (`make eq-lane`) stands in and passes.
- The placed size is 567,307 cells against the planned 310,000. The engine
  needs about 6,100 cells, so even 8 engines, the smallest supported count,
  give about 64,000 cells a tile. The planned size is corrected in the
  specification; nothing was padded or cut.

## Use

| Command | What it does |
|---|---|
| `make test` | the CI test: model, bench, both levels through detailed routing, early sign-off, equivalence and own checks |
| `make signoff` | both levels to GDS and views, the sign-off command at each level, and the own checks |
| `make views` | GDS, netlists, LEF, Liberty and SPEF of both levels (see the integration notes) |
| `make flat-timing` | flat timing of the top across both levels at SS and FF, in both modes |
| `make scan-shift` | gate-level shift through every scan chain of the routed netlists |
| `make checks` | floorplan, SLVT share, hold-buffer area and pin alignment |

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
