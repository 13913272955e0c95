release-1.2: the release runs of release 1.2's candidates
=========================================================

Release 1.2 is run one configuration a session, both at one commit, each
from a clean clone beside the lock with an empty build folder, through ``make
signoff ENGINES=N RELEASE=1``. That rebuilds the configuration from the RTL to
GDS and views, runs ``signoff run --release`` on its tile and then on its top
alone, and then runs its own checks. The release bars' record check holds
each level's main figures within 2% of ``runs/signoff.csv``. The sign-off
command refuses ``--record`` with the release bars, so the release runs leave
the file as it is. Memory is the resident memory of every process under the
run, summed every 10 s.

Candidate 31c7895
-----------------

The second candidate holds the control block that keeps a waiting write's
data across a core reset, and the top's clock trees built to 10 ps. Its
record figures were written by the ``--record`` runs of ``signoff-7`` (tops)
and ``signoff-6`` (tiles).

8 engines
~~~~~~~~~

``make signoff ENGINES=8 RELEASE=1`` ran from 13:32:32 to 14:56:43 (1 h 24
min) and passed at both levels, with the power goal met, every figure within
the record check's tolerance and every own check passed::

   13:56:54 SIGNOFF PASS npml_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   14:33:05 SIGNOFF PASS npml_lane: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   14:56:43 signed off at 2 levels (npml_tile npml_lane), own checks passed

=========================  ====================  ===========  ====  ============
Stage                      Start and end         Time         Jobs  Peak memory
=========================  ====================  ===========  ====  ============
Layouts and views          13:32:32 to 13:39:31  6 min 59 s   4     2.5 GB
``npml_tile``              13:39:31 to 13:56:54  17 min 23 s  8     19.5 GB
``npml_lane``              13:56:54 to 14:33:05  36 min 11 s  8     36.3 GB
Own checks                 14:33:05 to 14:56:43  23 min 38 s  4     3.5 GB
=========================  ====================  ===========  ====  ============

The synthesized netlists, the final netlists, the DEFs, the flow's SPEF, the
LEFs and the SS, FF and TT Liberty views of both levels are byte-equal to
those that ``signoff-7`` signed off, so every figure equals that run's (the
top) and ``signoff-6``'s (the tile): setup +14.0 and +72.2 ps at SS, hold
+5.7 and +12.4 ps at FF, 37.18 and 412.04 mW at the workload, static drop
0.297% and 1.043% at worst, coverage 100% and 98.9% of lines, mutants 29 of
30 and 26 of 30. Flat timing passed at SS and FF in both modes, the scan
shift passed through 9 chains in 21,416 shifts, and the top's timing model
agreed with flat timing within 0.9 ps at every port. The run's notes leave
the same parts unchecked as the first candidate's (below): the DRC deck on
36 of 140 and 317 of 1,584 windows, 243 and 80 compare points of the rtl
check on random cycles, no device extraction in LVS, and the SRAM's
typical-only Liberty under power, drop and the paths at the macros.

12 engines
~~~~~~~~~~

Not run yet. It is the next run of the release, at the same commit 31c7895.

Candidate b848793
-----------------

The first candidate loses a configuration write that a core reset ends while
it waits, and is superseded. Its record figures were written by the
``--record`` runs of ``signoff-4`` (8 engines) and ``signoff-12e`` (12
engines).

8 engines
~~~~~~~~~

``make signoff ENGINES=8 RELEASE=1`` ran from 13:50:55 to 16:13:11 (2 h 22 min) and passed at
both levels, with the power goal met, every figure within the record check's
tolerance (18 of 18 in the tile, 19 of 19 at the top) and every own check
passed::

   14:35:13 SIGNOFF PASS npml_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   15:39:15 SIGNOFF PASS npml_lane: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   16:13:11 signed off at 2 levels (npml_tile npml_lane), own checks passed

=========================  ====================  ===========  ====  ============
Stage                      Start and end         Time         Jobs  Peak memory
=========================  ====================  ===========  ====  ============
Layouts and views          13:50:55 to 14:03:45  12 min 50 s  4     2.5 GB
``npml_tile``              14:03:45 to 14:35:13  31 min 28 s  8     21.7 GB
``npml_lane``              14:35:13 to 15:39:15  64 min 2 s   8     31.5 GB
Own checks                 15:39:15 to 16:13:11  33 min 56 s  4     2.9 GB
=========================  ====================  ===========  ====  ============

The 8-engine top peaked at 43 GB of used memory in release 1.1 with the same
8 jobs, sampled as used memory every 15 s; the mutant check's two proofs of
the flat top, which set the peak, are smaller at 8 engines (8.3 GB each at
15:05) than at 12.

The rebuilt layouts equal release 1.1's. The synthesized netlists, the final
netlists, the DEFs, the flow's SPEF, the LEF and the SS, FF and TT Liberty
views of both levels are byte-equal to those of the release 1.1 run, and both GDS files, whose
headers carry the date they were written, hold the same layout (KLayout's
layout compare: 226 cells in the tile, 500 at the top, no difference). The
figures therefore equal those of ``signoff-5`` and ``release-1.1``:

===============================  ======================  ======================
Figure                           Tile                    Top
===============================  ======================  ======================
Setup slack, SS                  +14.0 ps                +113.1 ps
Hold slack, FF                   +5.7 ps                 +4.6 ps
Power, typical workload          37.18 mW                411.39 mW (goal 415)
Latency, bench                   248 cycles              248 cycles
Placed cells                     59,227                  46,274
SLVT cells                       14.7%                   5.5%
Hold buffers, cell area          3.06%                   6.08%
Skew, whole core domain                                  45.4 ps (SS), 40.3 ps (FF)
Largest insertion                                        600.9 ps (SS), 439.2 ps (FF)
Local skew, worst                                        14.6 ps to a neighbour (SS),
                                                         18.5 ps to an own macro (FF)
===============================  ======================  ======================

The own checks at 8 engines:

==================  ==========================================================================
Check               Result
==================  ==========================================================================
four-state          ``BENCH PASS``; fails without a reset, as it must
scan-shift          9 chains traced, 21,416 shifts, every chain passes; fails with one scan
                    enable held low and on a broken chain, as it must
flat-timing         PASS at SS and FF in func and shift, 85,634 of 85,634 registers clocked,
                    figures as above; fails with a late tile, with unclocked gated flops and
                    with an unknown buffer in the feed, as it must
checks              floorplan of both levels (and fails on the 12-engine tile's outline),
                    SLVT, hold buffers and their classes, 449 feedthrough pairs on their
                    partner's track, the bump pattern (100 VDD, 104 VSS), gating: tile 2,715
                    flops behind 147 gates, top 7,007 behind 380; fails on a moved bump, on the
                    12-engine bump pattern, on an unlisted group and on the 12-engine counts,
                    as it must
macro-power         32 macros, least 2.547 mW; fails on a low macro, as it must
views-check         every view read back; the top's timing model within 0.5 ps of flat
                    timing at every port at SS and FF; fails on a truncated LEF and GDS
mutant-proofs       three survivors of the top's draw proved equal to their unit; fails on
                    mutants that change an output, as it must
bench-checks        12 runs of the bench with the bound checks and the unit checks, 0 errors;
                    each of the 8 checks fails on its bad input, as it must
==================  ==========================================================================

Notes of the runs, and what they leave unchecked::

   drc      the deck ran on 36 of the die's 140 windows; --seed draws others
   drc      the deck ran on 317 of the die's 1584 windows; --seed draws others
   drc      21163 markers lie in 11 rules that stock blocks break too, and are not judged
   drc      316107 markers lie in 16 rules that stock blocks break too, and are not judged
   lvs      asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   rtl      not a full proof: 243 of 29182 compare points rest on 20000 random cycles
   rtl      not a full proof: 79 of 39073 compare points rest on 20000 random cycles
   equiv    compared only with scan_en = 0, u_tile*/scan_in* = 0
   mutants  survivors were not tried for differences that no output uses: the design is too large
   power    activity comes from a run without cell delays, so glitch power is left out
   power    the power of fakeregfile_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   slack    paths that touch fakeregfile_128x64 are estimates: the timing views are typical only

The DRC deck ran on the sampled windows only, so the rest of each die was not
checked. LVS traced metal and vias to the cells' pins without device
extraction. The equivalence checks compare a few hundred points by random
simulation and compare the design in functional mode only, with the scan
chains left to ``make scan-shift``. The SRAM's typical-only Liberty makes
its paths, the drop and the power estimates. The top's mutant survivors (2,
10, 20 and 21 over all modules, 91 in control logic) lie at the places that
``mutants-survivors.rst`` answers: the proofs of the ACS difference bit, the
schedule sum bit and the feeder remainder, the engine-reset drain assertion
and the running-engine assertion. The tile's survivor 10 is the engine reset
again.

12 engines
~~~~~~~~~~

Not run at this candidate.
