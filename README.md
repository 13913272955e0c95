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

In run `signoff-7` ([runs/signoff-7.rst](runs/signoff-7.rst)) both tops
were laid out at commit a77053f, and the sign-off command gave SIGNOFF PASS at
`npml_lane` and `npml12_lane`. Their tiles, whose layouts and sign-off runs
(`signoff-6`, commit e6a0014) are unchanged, passed at `npml_tile` and
`npml12_tile`, and the tops' level check found those runs on the same GDS.
Every own check passed at both configurations, flat timing included (the
8-engine lane's power goal of 415 mW is met at 412.0 mW, the derivative's
latency goal of 196 cycles at 152). The levels ran one at a time in the
working checkout. At 8 engines, `make signoff ENGINES=8 RELEASE=1` from a
clean clone of 31c7895 then rebuilt the same layouts byte for byte and passed
at both levels with every own check (run `release-1.2`,
[runs/release-1.2.rst](runs/release-1.2.rst)).

The control block keeps the data of a configuration write that waits behind
a pending transfer when a core reset ends it, and sends it once the core
reset ends, as the interface document's access rules require. Releases 1.0
and 1.1 and release 1.2's first candidate b848793 lose that write. Release
1.1, the 8-engine lane at commit b7cd371, was signed off in runs `signoff-5`
and `release-1.1`. The 8-engine release run of b848793 is superseded. Release 1.2, which adds
the 12-engine derivative, is **not released yet**: its second candidate
31c7895 passed its release run at 8 engines, and the run at 12 engines at the
same commit has not been made. Releases are described in
[doc/release.rst](doc/release.rst).

## Targets and results

Figures come from run `signoff-7` at commit a77053f, recorded in
[runs/](runs/README.rst): the sign-off command at both tops, the tiles' runs
of `signoff-6` on the same tile layouts, and the own checks on the layouts of
`signoff-7`. Later commits change documents and records only. Figures that
rest on the SRAM's typical-only Liberty are estimates.

| Target | Required | 8 engines | 12 engines (derivative) |
|---|---|---|---|
| Throughput | 48 decisions a cycle | 48.0 | 48.0 |
| Latency | within 196 cycles (PCS budget) | 248 (not required at 8) | 152, locked goal at most 196 |
| Core clock, SS | 0.903 ns | tile +14.0 ps, top +72.2 ps | tile +4.3 ps, top +58.6 ps |
| Hold, FF | met, both modes | tile +5.7 ps, top +12.4 ps | tile +12.3 ps, top +13.4 ps |
| Tile-to-tile and tile-to-macro paths, flat | met at SS and FF, both modes | all met; worst hold +20.8 ps (tile to macro, FF) | all met; worst hold +28.1 ps (tile to macro, FF) |
| Registers clocked in both modes | every register | 85,634 of 85,634 | 107,266 of 107,266 |
| Skew, whole core domain | 120 ps | 35.1 ps at SS, 26.0 ps at FF | 44.1 ps at SS, 28.2 ps at FF |
| Insertion, whole core domain | 650 ps (620 ps target at 12) | 592.0 ps at SS | 619.0 ps at SS |
| Local skew | 30 ps | 6.7 ps between tiles; 16.1 ps to own macros (SS) | 6.4 ps between tiles; 18.0 ps to own macros (SS) |
| Power, lane at the workload | at most 415 mW at 8; none at 12 | 412.0 mW | tile 52.5 mW, lane 572.9 mW (535 to 565 expected) |
| Clock gating throughout | every load-enable group gated or listed | tile 2,715 flops behind 147 gates, top 7,007 behind 392 | tile 2,547 behind 151, top 6,647 behind 432 |
| Cells, as placed | about 310,000 | 519,878 (8 x 59,227 + 46,062) | 707,365 (8 x 82,657 + 46,109) |
| SLVT cells | at most 25% | tile 14.7%, top 6.0% | tile 16.1%, top 6.2% |
| Hold buffers | under 7% of cell area | tile 3.06%, top 5.67% | tile 2.46%, top 5.45% |
| Outline | strip about 5:1; goals 12,900 / 163,000 um2 at 8, 18,100 / 214,000 um2 at 12 | tile 12,345 um2; strip 156,369 um2, 4.87:1 | tile 17,263 um2; strip 205,161 um2, 4.98:1 |
| Tiles | 68% utilization, channels at most 10 um | 67.7% placed, 71% routed; 9.5 um | 67% placed, 69% routed; 9.5 um |
| Feedthrough pins | within one track | 449 of 449 on the partner's track | 449 of 449 |
| One tile layout | one tile cell at all eight positions, R0 | yes | yes |
| Macro power in sign-off | at least 2 mW each | 2.551 mW least of 32 | 3.035 mW least of 32 |
| Static IR drop | 3% (0.5% tile, 2.5% top) | tile 0.297%; top 1.04% | tile 0.265%; top 1.32% |
| Coverage | 90% lines and branches | top 98.9%, 97.3%; tile 100%, 97.9% | top 98.9%, 97.3%; tile 100%, 97.9% |
| Mutants | at the bars | top 26 of 30, 18 of 20; tile 29 of 30, 20 of 20 | top 26 of 30, 17 of 20; tile 28 of 30, 19 of 20 |
| Router markers | none unlisted | 0 at both levels | 0 at both levels |

## Closed and open

Closed in this checkout: both configurations from one RTL and one checkout,
the derivative's outline from its own synthesis, its clock taken from about
670 ps to 567.1 ps on the flow's extraction by wider spine wires, a longer
feed pitch and a moved tile clock pin
([runs/route-12e.rst](runs/route-12e.rst)), the register gates held within
60 um at the top, the top's clock trees built and evened out to 10 ps so that
every tap's macros stay with their tile, the own checks told which
configuration they judge and seen to fail on the other's tables, the
insertion split by segment in flat timing, the top's hold buffers by path
class, the review's cases H1 to H5 in
[doc/design_review.rst](doc/design_review.rst), `make signoff` for one
configuration with the release bars, the derivative top's sign-off memory
measured by phase, its mutant survivors answered, and SIGNOFF PASS at all
four levels with every own check passed at both configurations (runs
`signoff-6` and `signoff-7`), and the 8-engine release run of 31c7895 from a
clean clone (`release-1.2`). `signoff/pending` lists nothing.

Open, or not shown:
- The 12-engine release run (`make signoff ENGINES=12 RELEASE=1` from a
  clean clone of 31c7895) has not been made, so the derivative's levels rest
  on `signoff-6` (tile) and `signoff-7` (top), built in the working checkout
  from committed files and signed off one level at a time.
- The sign-off command refuses `--record` together with the release bars, so
  release runs are held to `runs/signoff.csv` by the record check and do not
  write it.
- Survivors 7 (12-engine tile), 8 and 92 (12-engine top) and 106 and 108
  (the held configuration's load condition in the two tops' draws) are
  answered by unit checks bound in `make bench-checks`, which count in
  neither mutant draw.
- The held configuration may change while a transfer is pending, once the
  control block sees the core reset. That the core's control unit is in
  reset by then is argued from the reset paths at the rated clocks, and no
  bench assertion checks it across the two clocks
  ([runs/signoff-6.rst](runs/signoff-6.rst)).
- The derivative tile's setup slack is +4.3 ps at SS, and the 8-engine
  tile's hold slack +5.7 ps at FF, the thinnest margins. The derivative's
  insertion is 619.0 ps at SS, within its 620 ps target and the 650 ps limit.
- The engines of the 12-engine tile are placed by timing-driven placement
  without fences; the reason is in [doc/floorplan.rst](doc/floorplan.rst).
- The placed size is 519,878 cells at 8 engines and 707,365 at 12, against
  the planned 310,000. Nothing was padded or cut.
- DRC runs on the windows that the sign-off command draws; the rest of each
  die was not checked.
- The SRAM macro has a typical Liberty only, so paths and local skew at the
  macros are estimates.
- Carried from release 1.1: control survivor 91 is answered by a bound bench
  check, not a proof, and the 1.0 unit proof of the traceback's map_engine
  mutant no longer runs ([runs/mutants-survivors.rst](runs/mutants-survivors.rst)).
- No ECO script or metal patch serves either top; none is left from an
  earlier layout.

## Use

| Command | What it does |
|---|---|
| `make test` | the CI test: model, bench, all four levels through detailed routing, early sign-off, equivalence and own checks of both configurations, four parts at a time (1,966 s through `.ci/run` on a clean clone of 5e9f830 with an empty HOME) |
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
