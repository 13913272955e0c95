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

The control block was mended at commit 61a0cc3: a configuration write that
waits behind a pending transfer and is ended by a core reset now keeps its
data, as the interface document's access rules require. In run `signoff-6`
([runs/signoff-6.rst](runs/signoff-6.rst)), at commit e6a0014, both tops
were laid out again from an empty build folder, and the sign-off command gave
SIGNOFF PASS at `npml_tile`, `npml_lane`, `npml12_tile` and `npml12_lane`
(the 8-engine lane's power goal of 415 mW met at 412.3 mW, the derivative's
latency goal of 196 cycles met at 152). Every own check passed at 8 engines.
At 12 engines flat timing fails on one figure, the local skew of 31.7 ps
between `u_tile7` and its macros against 30 ps, so the derivative is **not
signed off**, and the miss is listed in `signoff/pending`. The levels ran one
at a time, not as one `make signoff` from a clean clone, and no release run
has been made at a commit with the mend.

Release 1.1, the 8-engine lane at commit b7cd371, was signed off in runs
`signoff-5` and `release-1.1`. It carries the lost configuration write, as do
release 1.0 and release 1.2's first candidate b848793, whose 8-engine release
run passed (run `release-1.2`, [runs/release-1.2.rst](runs/release-1.2.rst))
but which is not released. Release 1.2, which adds the 12-engine derivative
and the mend, is **not released yet**: its release runs at both
configurations have not been made. Releases are described in
[doc/release.rst](doc/release.rst).

## Targets and results

Figures come from run `signoff-6` at commit e6a0014, recorded in
[runs/](runs/README.rst): the sign-off command at the four levels and the own
checks on the same layouts. Later commits change tests, documents and records
only. Figures that rest on the SRAM's typical-only Liberty are estimates.

| Target | Required | 8 engines | 12 engines (derivative) |
|---|---|---|---|
| Throughput | 48 decisions a cycle | 48.0 | 48.0 |
| Latency | within 196 cycles (PCS budget) | 248 (not required at 8) | 152, locked goal at most 196 |
| Core clock, SS | 0.903 ns | tile +14.0 ps, top +86.3 ps | tile +4.3 ps, top +92.1 ps |
| Hold, FF | met, both modes | tile +5.7 ps, top +13.1 ps | tile +12.3 ps, top +12.5 ps |
| Tile-to-tile and tile-to-macro paths, flat | met at SS and FF, both modes | all met; worst hold +29.8 ps (tile to macro, FF) | all met; worst hold +22.1 ps (tile to macro, FF) |
| Registers clocked in both modes | every register | 85,634 of 85,634 | 107,266 of 107,266 at SS and FF, func and shift |
| Skew, whole core domain | 120 ps | 36.2 ps at SS, 27.7 ps at FF | 62.2 ps at SS, 45.0 ps at FF |
| Insertion, whole core domain | 650 ps (620 ps target at 12) | 597.1 ps at SS | 618.6 ps at SS |
| Local skew | 30 ps | 5.5 ps between tiles; 18.1 ps to own macros (SS) | 8.8 ps between tiles; **31.7 ps** to own macros at u_tile7 (SS), missed and listed in `signoff/pending` |
| Power, lane at the workload | at most 415 mW at 8; none at 12 | 412.3 mW | tile 52.5 mW, lane 572.5 mW (535 to 565 expected) |
| Clock gating throughout | every load-enable group gated or listed | tile 2,715 flops behind 147 gates, top 7,007 behind 392 | tile 2,547 behind 151, top 6,647 behind 432 |
| Cells, as placed | about 310,000 | 520,265 (8 x 59,227 + 46,449) | 707,465 (8 x 82,657 + 46,209) |
| SLVT cells | at most 25% | tile 14.7%, top 5.9% | tile 16.1%, top 6.6% |
| Hold buffers | under 7% of cell area | tile 3.06%, top 6.32% | tile 2.46%, top 5.69% |
| Outline | strip about 5:1; goals 12,900 / 163,000 um2 at 8, 18,100 / 214,000 um2 at 12 | tile 12,345 um2; strip 156,369 um2, 4.87:1 | tile 17,263 um2; strip 205,161 um2, 4.98:1 |
| Tiles | 68% utilization, channels at most 10 um | 67.7% placed, 71% routed; 9.5 um | 67% placed, 69% routed; 9.5 um |
| Feedthrough pins | within one track | 449 of 449 on the partner's track | 449 of 449 |
| One tile layout | one tile cell at all eight positions, R0 | yes | yes |
| Macro power in sign-off | at least 2 mW each | 2.551 mW least of 32 | 3.035 mW least of 32 |
| Static IR drop | 3% (0.5% tile, 2.5% top) | tile 0.297%; top 1.03% | tile 0.265%; top 1.32% |
| Coverage | 90% lines and branches | top 98.9%, 97.3%; tile 100%, 97.9% | top 98.9%, 97.3%; tile 100%, 97.9% |
| Mutants | at the bars | top 26 of 30, 18 of 20; tile 29 of 30, 20 of 20 | top 26 of 30, 17 of 20; tile 28 of 30, 19 of 20 |
| Router markers | none unlisted | 0 at both levels | 0 at both levels |

## Closed and open

Closed in this checkout: both configurations from one RTL and one checkout,
the derivative's outline from its own synthesis, its clock taken from about
670 ps to 567.1 ps on the flow's extraction by wider spine wires, a longer
feed pitch and a moved tile clock pin
([runs/route-12e.rst](runs/route-12e.rst)), the register gates held within
60 um at the top, the own checks told which configuration they judge and
seen to fail on the other's tables, the insertion split by segment in flat
timing, the top's hold buffers by path class, the review's cases H1 to H5 in
[doc/design_review.rst](doc/design_review.rst) but for H4's local skew at 12
engines, `make signoff` for one configuration with the release bars, the
derivative top's sign-off memory measured by phase, its mutant survivors
answered, and the control block's lost configuration write mended, with both
tops laid out again, SIGNOFF PASS at all four levels and every own check
passed at 8 engines in run `signoff-6`.

Open, or not shown:
- At 12 engines flat timing on the sign-off parasitics fails on the local
  skew between `u_tile7` and its macros, 31.7 ps at SS against 30 ps (28.1
  ps at FF). The flow's tree-evening stage undid its only round on this
  layout, which left position 7's macro gates ahead of their tile, as the
  flow's extraction also shows (31.4 ps). Every flat path meets setup and
  hold. It is listed in `signoff/pending`. A trial with a 10 ps skew limit
  for the top's trees read 16.7 ps on the flow's extraction; that change,
  new top layouts and the sign-off again are the next work.
- No release run has been made at a commit with the mend, at either
  configuration. `signoff-6` ran the levels one at a time in the working
  checkout of e6a0014, from an empty build folder.
- The sign-off command refuses `--record` together with the release bars, so
  release runs are held to `runs/signoff.csv` by the record check and do not
  write it.
- Survivors 7 (12-engine tile), 8 and 92 (12-engine top) and 106 and 108
  (the mended condition in the two tops' draws) are answered by unit checks bound in `make
  bench-checks`, which count in neither mutant draw.
- The mend lets the held configuration change while a transfer is pending,
  once the control block sees the core reset. That the core's control unit
  is in reset by then is argued from the reset paths at the rated clocks, and
  no bench assertion checks it across the two clocks
  ([runs/signoff-6.rst](runs/signoff-6.rst)).
- The derivative tile's setup slack is +4.3 ps at SS, and the 8-engine
  tile's hold slack +5.7 ps at FF, the thinnest margins. The 8-engine top's
  hold buffers take 6.32% of its cell area against 7%.
- The engines of the 12-engine tile are placed by timing-driven placement
  without fences; the reason is in [doc/floorplan.rst](doc/floorplan.rst).
- The placed size is 520,265 cells at 8 engines and 707,465 at 12, against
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
| `make test` | the CI test: model, bench, all four levels through detailed routing, early sign-off, equivalence and own checks of both configurations, four parts at a time (2,021 s through `.ci/run` on a clean clone of 0ab7de6 with an empty HOME) |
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
