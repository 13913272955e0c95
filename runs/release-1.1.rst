release-1.1: the release run of commit b7cd371
===============================================

A clean clone of commit b7cd371, beside the lock and with an empty build
folder, went once through ``make signoff`` (run ``signoff-5``) and then
through ``signoff run --release`` at each level, one level at a time (run
``release-1.1``). Both levels passed every check of the sign-off command and
its release bars, the lane's power goal of 415 mW among them, and every own
check passed. Thread counts were the Makefile's own: 4 for the layout
tools and ``-j 8`` for each level's sign-off.

An earlier start of the same run was cut off with the machine during the
top's sign-off, after the tile had passed with the figures below. It left no
result, and the run was started again from an empty build folder.

make signoff
------------

``make signoff`` ran from 23:15 to 01:49 (2 h 33 min): both levels from the
RTL to GDS and views in 18 min, the tile's sign-off in 41 min, the top's in
69 min and the own checks in 25 min. Both levels passed, with the power goal
met, and every own check passed::

   SIGNOFF PASS npml_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS npml_lane: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   signed off at both levels, own checks passed

The rebuilt layouts give the figures of ``signoff-4`` digit for digit, and
the record check found every recorded figure within its tolerance of
``runs/signoff.csv`` (18 in the tile, 19 at the top)::

   npml_tile: setup_slack_ns=0.014015 hold_slack_ns=0.005716 power_mw=37.177 cell_area_um2=8596.9 synth_cells=53228
   npml_lane: setup_slack_ns=0.11305 hold_slack_ns=0.004563 power_mw=411.39 die_area_um2=1.5637e+05 synth_cells=26652

===============================  ======================  ======================
Figure                           Tile                    Top
===============================  ======================  ======================
Setup slack, SS                  +14.0 ps                +113.1 ps
Hold slack, FF                   +5.7 ps                 +4.6 ps
Static drop, VDD and VSS         0.297% and 0.265%       0.971% and 1.032%
Power, typical workload          37.18 mW                411.39 mW (goal 415)
Placed cells                     59,227                  46,274
SLVT cells                       14.7%                   5.5%
Hold buffers, cell area          3.06%                   6.08%
===============================  ======================  ======================

The own checks, each with its last lines:

==================  ==========================================================================
Check               Result
==================  ==========================================================================
four-state          ``BENCH PASS``; fails without a reset, as it must
scan-shift          9 chains traced, 21,416 shifts, every chain passes; fails with one scan
                    enable held low and on a broken chain, as it must
flat-timing         PASS at SS and FF in func and shift, 85,634 of 85,634 registers clocked;
                    skew 45.4 ps (SS), insertion 600.9 ps (SS), local skew 14.6 ps to a
                    neighbour and 18.5 ps to an own macro (FF); fails with a late tile and
                    with unclocked gated flops, as it must
checks              floorplan of both levels, SLVT, hold buffers, 449 feedthrough pairs on
                    their partner's track, the bump pattern (100 VDD, 104 VSS), gating: tile
                    2,715 flops behind 147 gates, top 7,007 behind 380, every hold-mux group
                    listed; fails on a moved bump and on an unlisted group, as it must
macro-power         32 macros, least 2.547 mW; fails on a low macro, as it must
views-check         every view read back; the top's timing model within 0.5 ps of flat
                    timing at every port at SS and FF; fails on a truncated LEF and GDS
mutant-proofs       three survivors of the top's draw proved equal to their unit; fails on
                    mutants that change an output, as it must
bench-checks        12 runs of the bench with its bound checks, 0 errors; each check fails
                    on its bad input
==================  ==========================================================================

Release bars
------------

``signoff run --release`` then ran on the same layouts, each level with a
folder of its own (``--out build/release/LEVEL``), so that the tile's
sign-off folder of ``signoff-5`` stayed in place for the top's power and
level checks. Nothing was rebuilt. The tile ran with ``-j 12`` from 01:49 to
02:21 (32 min), and the top alone with ``-j 8`` from 02:21 to 03:28
(67 min). Both levels pass the release bars, with the power goal met and the
record check at 18 of 18 and 19 of 19 figures::

   SIGNOFF PASS npml_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS npml_lane: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  goals        3 of 3 items passed, 0 s
   npml_tile: setup_slack_ns=0.014015 hold_slack_ns=0.005716 power_mw=37.177
   npml_lane: setup_slack_ns=0.11305 hold_slack_ns=0.004563 power_mw=411.39

Their figures equal those of ``make signoff`` above.

Notes of the runs
-----------------

::

   drc      the deck ran on 36 of the die's 140 windows; --seed draws others
   drc      the deck ran on 317 of the die's 1584 windows; --seed draws others
   rtl      not a full proof: 243 of 29182 compare points rest on 20000 random cycles
   rtl      not a full proof: 79 of 39073 compare points rest on 20000 random cycles
   mutants  survivors were not tried for differences that no output uses: the design is too large
   power    activity comes from a run without cell delays, so glitch power is left out

The DRC deck ran on the sampled windows only, so the rest of each die is not
checked. The mutant survivors are those of ``signoff-4``: the tile's
survivor 10 and the top's 21 (``engine_rst_n[0]`` held, answered by the
bench assertion that an engine's reset drains its steps), the top's 2, 10 and 20 (proved equal by ``make mutant-proofs``)
and the top's control survivor 91 (answered by a bound bench check on the
bench's traces, not by a proof), as ``mutants-survivors.rst`` records.
``runs/signoff.csv`` was not written again, because the release run's
figures equal those it holds from ``signoff-4``.
