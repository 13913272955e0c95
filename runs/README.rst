Runs
====

One row per level and run. Slacks are in ps at the slow corner (SS, 0.63 V,
100 C) with 5% derates and the setup uncertainty of 27 ps, under ideal clocks
until a level has a clock tree. Hold is the worst hold slack that the flow saw
at either corner, before any clock tree in placement rows, so only routed rows
are near sign-off figures. Area is the placed cell area over the core, macros
and tiles included at the top. Cells are the placed standard cells without
taps, except in the 12-engine rows, which give the DEF's component count.
Overflow counts gcells over capacity after repair on the global routes, and
DRC the router's own markers.

==============  =====  ==================  =========  ========  ===  =====  ========  =====  ====================  ======
Run             Level  Commit              Stage      WNS       TNS  Hold   Overflow  DRC    Area (um2)            Cells
==============  =====  ==================  =========  ========  ===  =====  ========  =====  ====================  ======
synth-12e       tile   before 888f317      synthesis  +1 (est)  n/a  n/a    n/a       n/a    11,025 (synthesized)  83,243
place-12e       tile   before 888f317      placement  +27.2     0    -20.8  n/a       n/a    12,267, 64%           87,981
place-12e       lane   before 888f317      placement  +46.2     0    -5.9   n/a       n/a    170,949, 77%          59,930
synth-8e        tile   888f317, work tree  synthesis  +6 (est)  n/a  n/a    n/a       n/a    7,757 (synthesized)   58,532
synth-8e-first  lane   888f317, work tree  failed     n/a       n/a  n/a    n/a       n/a    n/a                   n/a
synth-8e        lane   888f317, work tree  synthesis  +3 (est)  n/a  n/a    n/a       n/a    5,402 (synthesized)   34,693
place-8e-first  tile   888f317, work tree  placement  +24.1     0    -20.8  n/a       n/a    8,669, 68%            n/a
place-8e-first  lane   888f317, work tree  placement  +58.7     0    -5.3   n/a       n/a    119,894, 75%          n/a
place-8e-spine  lane   888f317, work tree  placement  +32.8     0    -5.5   n/a       n/a    119,693, 75%          50,721
place-8e        tile   888f317, work tree  placement  +23.0     0    -20.8  n/a       n/a    8,666, 68%            60,182
place-8e        lane   888f317, work tree  placement  +60.4     0    -5.6   n/a       n/a    119,925, 75%          52,797
route-tile      tile   6f49a6a             routed     +15.0     0    +10.4  0         0      8,963, 71%            64,160
route-lane-1    lane   14723a3, work tree  routed     -3.1      -3   +15.0  2,898     19514  n/a                   n/a
route-lane-2    lane   14723a3, work tree  routed     n/a       n/a  n/a    5         4786   n/a                   n/a
route-lane      lane   14723a3, work tree  routed     +90.9     0    +11.6  3         64     120,176, 75%          54,027
route-lane-gap  lane   4fc8fb4, work tree  global     -6.3      -7   +11.4  39        n/a    n/a                   n/a
signoff-1       tile   4fc8fb4             sign-off   +15.0     0    +10.4  0         0      8,963, 71%            64,160
signoff-1       lane   4fc8fb4             sign-off   +100.7    0    +11.5  3         64     120,176, 75%          54,027
mutants         lane   406a17f, work tree  RTL        n/a       n/a  n/a    n/a       n/a    n/a                   n/a
eq-hold         lane   406a17f, work tree  sign-off   n/a       n/a  n/a    n/a       n/a    n/a                   n/a
route-tile-2    tile   bc33f45             routed     +8.5      0    +3.5   0         0      8,962, 70%            64,032
route-lane-3a   lane   before e2abf8c      global     +27.5     0    +12.0  597       n/a    n/a                   n/a
route-lane-3b   lane   before e2abf8c      global     +15.7     0    -7.7   709       n/a    n/a                   n/a
route-lane-3c   lane   before e2abf8c      global     +33.8     0    +7.2   169       n/a    n/a                   n/a
route-lane-3d   lane   before e2abf8c      failed     n/a       n/a  n/a    n/a       n/a    n/a                   n/a
route-lane-3e   lane   before e2abf8c      routed     +34.5     0    +0.6   0         298    n/a                   n/a
route-lane-3f   lane   before e2abf8c      global     +42.9     0    +9.7   18        n/a    n/a                   n/a
route-lane-3    lane   e2abf8c             routed     +101.4    0    +12.2  0         0      119,989, 74%          54,642
signoff-tile-2  tile   bc33f45             sign-off   +9.8      0    +6.9   0         0      8,962, 70%            64,032
signoff-lane-2  lane   e2abf8c             sign-off   +110.7    0    +12.5  0         0      119,989, 74%          54,642
signoff-2       tile   0300074             sign-off   +9.8      0    +6.9   0         0      8,962, 70%            64,032
signoff-2       lane   0300074             sign-off   +110.7    0    +12.5  0         0      119,989, 74%          54,642
views-readback  both   47f9e3e             views      n/a       n/a  n/a    n/a       n/a    n/a                   n/a
views-2         both   8d3c8c9, work tree  views      n/a       n/a  n/a    n/a       n/a    n/a                   n/a
release-1.0     tile   0300074             sign-off   +9.8      0    +6.9   0         0      8,962, 70%            64,032
release-1.0     lane   0300074             failed     n/a       n/a  n/a    n/a       n/a    n/a                   n/a
release-1.0     lane   0300074             sign-off   +110.7    0    +12.5  0         0      119,989, 74%          54,642
mutants-tile    tile   494c365             RTL        n/a       n/a  n/a    n/a       n/a    n/a                   n/a
signoff-3       tile   92bbbdc             sign-off   +9.8      0    +6.9   0         0      8,962, 70%            64,032
signoff-3       lane   92bbbdc             sign-off   +110.7    0    +12.5  0         0      119,989, 74%          54,642
route-tile-3a   tile   baefda9, work tree  global     +4.0      0    -0.9   3         n/a    n/a                   n/a
route-tile-3b   tile   baefda9, work tree  global     +1.3      0    -2.8   6         n/a    n/a                   n/a
route-tile-3c   tile   baefda9, work tree  global     +6.1      0    +6.6   1         n/a    n/a                   n/a
route-tile-3    tile   baefda9             routed     +2.0      0    +10.8  0         0      8,650, 71%            59,152
mutants-gated   lane   f749471, work tree  RTL        n/a       n/a  n/a    n/a       n/a    n/a                   n/a
route-lane-4a   lane   92dc6ea, work tree  routed     +31.1     0    +12.2  n/a       0      n/a                   n/a
route-lane-4    lane   3c3b967             routed     +106.6    0    +13.4  n/a       0      156,369, 74%          46,274
eq-gates        tile   921bdb0             proof      n/a       n/a  n/a    n/a       n/a    n/a                   n/a
signoff-4       tile   3c3b967, work tree  sign-off   +14.0     0    +5.7   0         0      8,597, 71%            59,227
signoff-4       lane   3c3b967, work tree  sign-off   +113.1    0    +4.6   n/a       0      156,369, 74%          46,274
eq-merged       tile   b7cd371             proof      n/a       n/a  n/a    n/a       n/a    n/a                   n/a
eq-merged       lane   b7cd371             proof      n/a       n/a  n/a    n/a       n/a    n/a                   n/a
signoff-5       tile   b7cd371             sign-off   +14.0     0    +5.7   0         0      8,597, 71%            59,227
signoff-5       lane   b7cd371             sign-off   +113.1    0    +4.6   n/a       0      156,369, 74%          46,274
release-1.1     tile   b7cd371             sign-off   +14.0     0    +5.7   0         0      8,597, 71%            59,227
release-1.1     lane   b7cd371             sign-off   +113.1    0    +4.6   n/a       0      156,369, 74%          46,274
route-12e-1     lane   69b0ae3, work tree  global     +40.9     0    +15.0  n/a       n/a    n/a                   n/a
route-12e-2     tile   69b0ae3, work tree  global     n/a       n/a  n/a    1         n/a    n/a                   n/a
route-12e       tile   7e3475e             routed     +10.6     0    +12.8  0         0      11,855, 69%           82,657
route-12e       lane   7e3475e             routed     +36.7     0    +12.8  0         0      205,161, 75%          47,017
route-12e-span  lane   5ef8e17             routed     +24.5     0    +13.4  0         0      205,161, 75%          46,315
signoff-12e     tile   7e3475e             sign-off   +4.3      0    +12.3  0         0      11,786, 69%           82,657
signoff-12e     lane   d683eb4, work tree  sign-off   +34.1     0    +10.2  0         0      205,161, 75%          46,315
mutants-12e     both   3dd3769, work tree  RTL        n/a       n/a  n/a    n/a       n/a    n/a                   n/a
memory-12e      lane   575c8e4             sign-off   n/a       n/a  n/a    n/a       n/a    n/a                   n/a
release-1.2     tile   b848793             sign-off   +14.0     0    +5.7   0         0      8,597, 71%            59,227
release-1.2     lane   b848793             sign-off   +113.1    0    +4.6   n/a       0      156,369, 74%          46,274
signoff-6a      lane   e6a0014             failed     +86.3     0    +13.1  0         0      156,369, 74%          46,449
signoff-6       tile   e6a0014             sign-off   +14.0     0    +5.7   0         0      8,597, 71%            59,227
signoff-6       lane   e6a0014             sign-off   +86.3     0    +13.1  0         0      156,369, 74%          46,449
signoff-6-12e   tile   e6a0014             sign-off   +4.3      0    +12.3  0         0      11,786, 69%           82,657
signoff-6-12e   lane   e6a0014             sign-off   +92.1     0    +12.5  0         0      205,161, 75%          46,209
signoff-7       lane   a77053f             sign-off   +72.2     0    +12.4  0         0      156,369, 74%          46,062
signoff-7-12e   lane   a77053f             sign-off   +58.6     0    +13.4  0         0      205,161, 75%          46,109
release-1.2     tile   31c7895             sign-off   +14.0     0    +5.7   0         0      8,597, 71%            59,227
release-1.2     lane   31c7895             sign-off   +72.2     0    +12.4  0         0      156,369, 74%          46,062
==============  =====  ==================  =========  ========  ===  =====  ========  =====  ====================  ======

The first 8-engine synthesis of the top stopped on the feeder and was run
again once the feeder's tap delay stages were gone. Synthesized areas and
cells of the top leave out its tiles and macros. The records:

- ``synth-12e.rst``: first synthesis at 12 engines, cells per unit.
- ``place-12e.rst``: first placement of both levels at the real clock.
- ``scan-en.rst``: scan enable left free in the flow's constraints.
- ``chain-order.rst``: core chains through the tiles from west to east.
- ``synth-8e.rst``: synthesis at 8 engines and the new outline.
- ``route-tile.rst``: the tile's clock tree, routing and views.
- ``place-8e.rst``: placement at 8 engines, the spine corridor and the stitch
  cleanup.
- ``route-lane.rst``: the top's spine, routing and views, the three layout
  faults met on the way, flat timing and the scan shift.
- ``signoff-1.rst``: the first whole sign-off runs of both levels, flat
  timing on their parasitics, and the ``route-lane-gap`` try.
- ``mutants-survivors.rst``: run ``mutants``, the seven survivors of the
  top's mutant check, answered by unit proofs and bound bench checks, and run
  ``mutants-tile``, the tile's two survivors and the erasure segment of the
  gaps run that now catches one of them.
- ``signoff-3.rst``: both levels signed off again with the new gaps run,
  and ``signoff.csv`` written afresh.
- ``views-readback.rst``: runs ``views-readback`` and ``views-2``, every
  hand-off view read back and the top's timing model against flat timing.
- ``signoff-2.rst``: the release sign-off of both levels from a clean
  checkout, SIGNOFF PASS at both, and every own check.
- ``eq-hold.rst``: the top's equivalence with the tiles' scan inputs held.
- ``route-tile-2.rst``: the tile's grid derived from its current, its ECO
  stage, and the partial sign-off ``signoff-tile-2``.
- ``route-lane-3.rst``: the top's grid, band and spine taps, the six tries
  ``route-lane-3a`` to ``route-lane-3f``, the partial sign-off
  ``signoff-lane-2`` and flat timing ``flat-2``.
- ``release-1.0.rst``: the release bars of the sign-off command at both
  levels on the layouts of ``signoff-2``, and the first top run that ran out
  of memory.
- ``route-tile-3.rst``: the gated tile's outline derived again, its gate
  copies and clock tree, the global-route tries ``route-tile-3a`` to
  ``route-tile-3c`` and the routed tile.
- ``route-lane-4.rst``: the top rebuilt around the gated tile, with its trees
  evened out in a stage of their own (``route-lane-4a`` before it).
- ``eq-gates.rst``: the proofs of the gated levels, with no answer on the
  layout's gate copies (``eq-gates``) and equivalent once the copies are
  merged for the proof (``eq-merged``).
- ``signoff-4.rst``: the whole sign-off of both gated levels, power by class
  against release 1.0, flat timing and the gate loads.
- ``release-1.1.rst``: the release run of release 1.1, ``make signoff`` from a
  clean checkout of b7cd371 (``signoff-5``) and the release bars of the
  sign-off command at both levels (``release-1.1``).
- ``route-12e.rst``: the 12-engine derivative through the flow, the clock
  trials ``route-12e-1`` and ``route-12e-2``, the routed levels with their
  flat timing on the flow's extraction, and the top built again with the
  register gates' span rule (``route-12e-span``).
- ``signoff-12e.rst``: sign-off of the derivative's levels, with peak memory,
  job counts and power by class beside the 8-engine figures.
- ``mutants-survivors.rst``, section "12-engine derivative": run
  ``mutants-12e``, the nine survivors of the derivative's draws, six answered
  as in release 1.1 and three by unit checks bound in ``make bench-checks``.
- ``memory-12e.rst``: the memory of the derivative top's sign-off by phase
  and process at 4 jobs, and the estimate of its release run.
- ``release-1.2.rst``: the release runs of release 1.2, ``make signoff
  ENGINES=8 RELEASE=1`` at the first candidate b848793 (superseded) and at
  the second candidate 31c7895.
- ``signoff-6.rst``: both tops laid out again with the control block's held
  configuration loaded when a core reset ends a waiting write, SIGNOFF PASS at
  all four levels, and the 12-engine top's local skew miss at ``u_tile7``.
- ``signoff-7.rst``: both tops laid out again with their clock trees built to
  10 ps, SIGNOFF PASS at both tops, and every own check passed at both
  configurations.

``npml_tile_placed.png``, ``npml_tile_routed.png`` and ``npml_lane_placed.png``
show the 8-engine levels, and ``npml12_tile_placed.png``,
``npml12_tile_routed.png`` and ``npml12_lane_placed.png`` the derivative's,
as ``make pictures`` and ``make npml12-pictures`` draw them from the build of
``signoff-6`` (the tiles and placements that ``signoff-7`` keeps).
``npml_lane_routed.png`` and ``npml12_lane_routed.png`` show the routed tops
of ``signoff-7``, drawn without their M8 and M9 mesh.
``npml_lane_drop_VDD.png`` and ``npml_lane_drop_VSS.png`` map the 8-engine
top's static drop in ``signoff-7`` (``make drop-maps``).

The first two lane rows stopped at extraction or carried the faults that their
record describes, so their slack is from the global routes or missing. Log
excerpts of the tools are kept in ``tools/logs.rst``.
