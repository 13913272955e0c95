# SASSARI-NPML

SASSARI-NPML is the noise-predictive maximum-likelihood detector of one 112G
PAM4 receive lane, on ASAP7 at 1.107 GHz (0.903 ns). It takes 48 equalized
8-bit samples a cycle and delivers 48 Gray-coded decisions a cycle with no
back-pressure. Eight identical tiles of four-state trellis engines sit in one
row of a 5:1 strip, each beside four 128x64 two-port SRAMs, and the top level
around them feeds the stream, traces decisions back, adapts the two-tap noise
predictor by LMS and hosts an APB3 control port on its own clock.

![routed lane](runs/npml_lane_routed.png)

The same RTL is built in two configurations: the released lane at 8 engines
a tile (248 cycles of latency), and a derivative at 12 engines (152 cycles),
the only size that meets the PCS's latency budget of 196 cycles. A chip takes
one of them ([doc/integration.rst](doc/integration.rst)).

Release 1.1, the 8-engine lane, is **signed off** at commit b7cd371: one
`make signoff` from a clean checkout gave SIGNOFF PASS for the tile and for
the top, the lane's power goal of 415 mW met at 411.4 mW, with every own check
passed (run `signoff-5`), and `signoff run --release` passed at both levels
(run `release-1.1`, [runs/release-1.1.rst](runs/release-1.1.rst)). At
commit b848793, `make signoff ENGINES=8 RELEASE=1` from a clean clone gave
SIGNOFF PASS with the release bars at both 8-engine levels, with release
1.1's figures within the record check's tolerance and every own check passed
(run `release-1.2`, 8 engines, [runs/release-1.2.rst](runs/release-1.2.rst)).
Its netlists, DEFs and views equal release 1.1's byte for byte, and its GDS
holds the same layout.

Release 1.2, which adds the 12-engine derivative, is **not released yet**. Its
tile gave SIGNOFF PASS (`npml12_tile`, run `signoff-12e`), and its top gave
SIGNOFF PASS (`npml12_lane`, 29 checks, the latency goal among them), both on
the working checkout's layouts. Its release run at 12 engines, `make signoff
ENGINES=12 RELEASE=1` from a clean clone of b848793, has not been made.
Releases are described in [doc/release.rst](doc/release.rst).

## Targets and results

Figures come from the runs named, recorded in [runs/](runs/README.rst). The
8-engine column is that of the release run `release-1.2` at 8 engines (commit
b848793), whose figures equal those of `signoff-5` (commit b7cd371). The
12-engine column is that of the derivative's sign-off runs `signoff-12e`, on
the layouts of `route-12e` (tile, commit 7e3475e) and `route-12e-span` (top,
commit 5ef8e17), and of the own checks on the same layouts. Figures that rest on the SRAM's typical-only Liberty are
estimates.

| Target | Required | 8 engines (release 1.1) | 12 engines (derivative) |
|---|---|---|---|
| Throughput | 48 decisions a cycle | 48.0 | 48.0 |
| Latency | within 196 cycles (PCS budget) | 248 (not required at 8) | 152, locked goal at most 196 |
| Core clock, SS | 0.903 ns | tile +14.0 ps, top +113.1 ps | tile +4.3 ps, top +34.1 ps |
| Hold, FF | met, both modes | tile +5.7 ps, top +4.6 ps | tile +12.3 ps, top +10.2 ps |
| Tile-to-tile and tile-to-macro paths, flat | met at SS and FF, both modes | all met; worst hold +23.3 ps (tile to macro, FF) | all met on the flow's extraction; worst hold +23.5 ps (tile to macro, FF) |
| Registers clocked in both modes | every register | 85,634 of 85,634 | 107,266 of 107,266 at SS and FF, func and shift |
| Skew, whole core domain | 120 ps | 45.4 ps at SS, 40.3 ps at FF | 42.5 ps at SS, 28.2 ps at FF (flow's extraction) |
| Insertion, whole core domain | 650 ps (620 ps target at 12) | 600.9 ps at SS | 573.7 ps at SS (flow's extraction; 600.9 read 18.4 ps more than it at 8) |
| Local skew | 30 ps | 14.6 ps between tiles; 18.5 ps to own macros (FF) | 5.8 ps between tiles; 20.5 ps to own macros (FF), flow's extraction |
| Power, lane at the workload | at most 415 mW at 8; none at 12 | 411.4 mW | tile 52.5 mW, lane 572.0 mW (535 to 565 expected) |
| Clock gating throughout | every load-enable group gated or listed | tile 2,715 flops behind 147 gates, top 7,007 behind 380 | tile 2,547 behind 151, top 6,647 behind 464 |
| Cells, as placed | about 310,000 | 520,090 (8 x 59,227 + 46,274) | 707,571 (8 x 82,657 + 46,315) |
| SLVT cells | at most 25% | tile 14.7%, top 5.5% | tile 16.1%, top 6.1% |
| Hold buffers | under 7% of cell area | tile 3.06%, top 6.08% | tile 2.46%, top 5.60% |
| Outline | strip about 5:1; goals 12,900 / 163,000 um2 at 8, 18,100 / 214,000 um2 at 12 | tile 12,345 um2; strip 156,369 um2, 4.87:1 | tile 17,263 um2; strip 205,161 um2, 4.98:1 |
| Tiles | 68% utilization, channels at most 10 um | 67.7% placed, 71% routed; 9.5 um | 67% placed, 69% routed; 9.5 um |
| Feedthrough pins | within one track | 449 of 449 on the partner's track | 449 of 449 |
| One tile layout | one tile cell at all eight positions, R0 | yes | yes |
| Macro power in sign-off | at least 2 mW each | 2.547 mW least of 32 | 3.035 mW least of 32 |
| Static IR drop | 3% (0.5% tile, 2.5% top) | tile 0.297%; top 1.03% | tile 0.265%; top 1.32% |
| Coverage | 90% lines and branches | top 98.6%, 96.9%; tile 100%, 97.9% | top 98.6%, 96.9%; tile 100%, 97.9% |
| Mutants | at the bars | top 26 of 30, 19 of 20; tile 29 of 30, 20 of 20 | top 26 of 30, 18 of 20; tile 28 of 30, 19 of 20 |
| Router markers | none unlisted | 0 at both levels | 0 at both levels |

## Closed and open

Closed in this checkout: both configurations from one RTL and one checkout,
the 8-engine layouts rebuilt byte for byte, the derivative's outline from its
own synthesis, its clock taken from about 670 ps to 567.1 ps on the flow's
extraction by wider spine wires, a longer feed pitch and a moved tile clock
pin ([runs/route-12e.rst](runs/route-12e.rst)), the derivative's tile signed
off, its top signed off with the register gates held within 60 um at the top, the own checks told which configuration they judge and
seen to fail on the other's tables, the insertion split by segment in flat
timing, the top's hold buffers by path class, and the review's cases H1 to H5
in [doc/design_review.rst](doc/design_review.rst), `make signoff` for one
configuration with the release bars, the derivative top's sign-off memory
measured by phase (39.7 GB at 4 jobs), its mutant survivors answered, and the
8-engine release run of release 1.2.

Open, or not shown:
- Release 1.2's run at 12 engines has not been made, so the derivative's
  column rests on the working checkout's sign-off and on flat timing of the
  flow's extraction. Its estimate is 4 h 21 min ([runs/memory-12e.rst](runs/memory-12e.rst)).
- The sign-off command refuses `--record` together with the release bars, so
  release runs are held to `runs/signoff.csv` by the record check and do not
  write it.
- The derivative's survivors 7 (tile), 8 and 92 (top) are answered by unit
  checks bound in `make bench-checks`, which count in neither mutant draw.
- The derivative tile's setup slack is +4.3 ps at SS, its thinnest margin.
- The engines of the 12-engine tile are placed by timing-driven placement
  without fences; the reason is in [doc/floorplan.rst](doc/floorplan.rst).
- The placed size is 520,090 cells at 8 engines and 707,571 at 12, against
  the planned 310,000. Nothing was padded or cut.
- DRC runs on the windows that the sign-off command draws; the rest of each
  die was not checked.
- The SRAM macro has a typical Liberty only, so paths and local skew at the
  macros are estimates.
- Carried from release 1.1: control survivor 91 is answered by a bound bench
  check, not a proof, and the 1.0 unit proof of the traceback's map_engine
  mutant no longer runs ([runs/mutants-survivors.rst](runs/mutants-survivors.rst)).

## Use

| Command | What it does |
|---|---|
| `make test` | the CI test: model, bench, all four levels through detailed routing, early sign-off, equivalence and own checks of both configurations, four parts at a time (2,138 s through `.ci/run` on a clean clone of 92163ee with an empty HOME) |
| `make signoff` | all four levels to GDS and views, the sign-off command at each level (tiles first, each top alone), and the own checks of both configurations; `ENGINES=8` or `ENGINES=12` takes one configuration, and `RELEASE=1` applies the release bars |
| `make npml12-TARGET` | any target below at 12 engines, in `build/npml12` (`make ENGINES=12 TARGET` is the same) |
| `make views` | GDS, netlists, LEF, Liberty and SPEF of both levels (see the integration notes) |
| `make flat-timing` | flat timing of the top across both levels at SS and FF, in both modes, with the insertion split by segment |
| `make scan-shift` | gate-level shift through every scan chain of the routed netlists |
| `make checks` | floorplan, SLVT share, hold-buffer area and classes, pin alignment, the bump pattern and clock gating throughout, each also against the other configuration |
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
