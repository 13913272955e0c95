signoff-7: both tops with their clock trees built to 10 ps
==========================================================

In run ``signoff-6`` flat timing of the 12-engine top on sign-off parasitics
failed on one figure, the local skew between ``u_tile7`` and its own macros
(31.7 ps at SS against 30 ps). The tree-evening stage
(``flow/lane_tree_even.tcl``) had undone its only round on that layout,
because the round left hold at -1.8 ps, so the trees stayed as the tree
builder made them. With a 20 ps limit the builder leaves the taps that also
clock the east end with their macro gates ahead of their tile, and the
evening stage is there to pull them back.

The top's tree builder and the evening stage now take a limit of 10 ps
(commit a77053f, with the hook in b5bd81b). Trees built that close leave the
evening stage rounds that keep hold, and both tops kept them::

   8 engines:  [INFO CTS-0904] Round 3 kept: skew of clk 53.3 ps, slew 66.0 ps, setup slack 42.9 ps, hold slack 7.4 ps, 0 pins over a limit.
   12 engines: [INFO CTS-0904] Round 2 kept: skew of clk 58.3 ps, slew 51.2 ps, setup slack 47.6 ps, hold slack 7.2 ps, 0 pins over a limit.

The tiles are unchanged.

Layouts
-------

Both tops were laid out again from their placements of ``signoff-6`` (the
placement scripts and their inputs are unchanged), with ``make ENGINES=8
layouts`` and ``make ENGINES=12 layouts`` side by side at 4 threads, in the
working checkout at a77053f. The 12-engine layout repeats the trial of
``signoff-6``, which ran at 8 threads, to the tenth of a picosecond. No ECO
script or metal patch serves either top, before or after this change.

==================  ======================  ======================
Figure, flow        8 engines               12 engines
==================  ======================  ======================
Time                5 min 12 s              6 min 56 s
Setup, SS           +58.8 ps (+83.3)        +50.6 ps (+81.8)
Hold                +13.4 ps (+13.7)        +8.9 ps (+12.3)
Overflow            0                       0
Router markers      0                       0
Core utilization    74%                     75%
==================  ======================  ======================

Figures of ``signoff-6`` are in parentheses. ``make eq-lane`` proved both
final netlists equal to their RTL, and ``make route-clean-lane`` passed at
both.

Sign-off
--------

The tiles keep their layouts and GDS of ``signoff-6``, so their runs of that
record stand, and the tops' levels check found them on the same GDS. Each top
ran alone with ``--record``. The own checks that need no sign-off output ran
beside the first top run, and the rest after each top's run. Memory is the
resident memory of every process under the sign-off command, summed every
10 s.

=========================  ====================  ===========  ====  ============
Stage                      Start and end         Time         Jobs  Peak memory
=========================  ====================  ===========  ====  ============
Layouts, both tops         10:40:03 to 10:47:00  6 min 57 s   4     not sampled
``npml_lane``              10:52:54 to 11:28:09  35 min 15 s  8     33.5 GB
``npml12_lane``            11:28:09 to 12:52:26  84 min 17 s  4     41.6 GB
=========================  ====================  ===========  ====  ============

::

   SIGNOFF PASS npml_lane: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  goals        3 of 3 items passed, 0 s     (power_mw 412.04, at most 415)
   SIGNOFF PASS npml12_lane: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  goals        3 of 3 items passed, 0 s     (bench_latency_cycles 152, at most 196)

``runs/signoff.csv`` holds the two tops' new figures.

===============================  ======================  ======================
Figure, 8-engine top             ``signoff-6``           This run
===============================  ======================  ======================
Setup slack, SS                  +86.3 ps                +72.2 ps
Hold slack, FF                   +13.1 ps                +12.4 ps
Power, lane at the workload      412.26 mW               412.04 mW (goal 415)
Static drop, VDD and VSS         0.896%, 1.032%          1.043%, 1.032%
Placed cells, top                46,449                  46,062
Cell area, top                   7,221.9 um2             7,156.6 um2
Wire length, top                 626,915 um              616,364 um
SLVT cells, top                  5.9%                    6.0%
Hold buffers, top cell area      6.32%                   5.67%
Skew, whole core domain          36.2 ps SS, 27.7 FF     35.1 ps SS, 26.0 FF
Largest insertion, SS            597.1 ps                592.0 ps
Local skew, worst                5.5 ps to a             6.7 ps to a
                                 neighbour, 18.1 ps to   neighbour, 16.1 ps to
                                 an own macro (SS)       an own macro (SS)
Flat hold, tile and macro paths  +29.8 ps (FF, tile to   +20.8 ps (FF, tile to
                                 macro)                  macro)
===============================  ======================  ======================

===============================  ======================  ======================
Figure, 12-engine top            ``signoff-6``           This run
===============================  ======================  ======================
Setup slack, SS                  +92.1 ps                +58.6 ps
Hold slack, FF                   +12.5 ps                +13.4 ps
Latency, bench                   152 cycles              152 cycles (goal 196)
Power, lane at the workload      572.47 mW               572.86 mW
Static drop, VDD and VSS         1.24%, 1.32%            1.12%, 1.32%
Placed cells, top                46,209                  46,109
Cell area, top                   7,138.5 um2             7,151.0 um2
Wire length, top                 645,837 um              660,075 um
SLVT cells, top                  6.6%                    6.2%
Hold buffers, top cell area      5.69%                   5.45%
Skew, whole core domain          62.2 ps SS, 45.0 FF     44.1 ps SS, 28.2 FF
Largest insertion, SS            618.6 ps                619.0 ps
Local skew, worst                8.8 ps to a             6.4 ps to a
                                 neighbour, 31.7 ps to   neighbour, 18.0 ps to
                                 an own macro (SS)       an own macro (SS)
Flat hold, tile and macro paths  +22.1 ps (FF, tile to   +28.1 ps (FF, tile to
                                 macro)                  macro)
===============================  ======================  ======================

Placed cells are the top's standard cells without taps and fill, from the
flow's final cell report. The worst setup paths now lie in the adaptation at
both sizes (``whitened`` to ``gradient1_high`` at 8 engines, ``p2`` to
``predict2`` at 12), and the worst hold at FF between two traceback registers
on a scan path. Coverage (98.9% of lines, 97.3% of branches) and the mutant
draws (26 of 30 and 18 of 20 at 8 engines, 26 of 30 and 17 of 20 at 12) are
those of ``signoff-6``, with the same survivors.

The tighter trees cost the tops setup slack in the flow (about 25 ps at 8
engines and 31 ps at 12), since the tree builder no longer spends skew on
setup. Hold repair did not grow: the tops' hold buffers fell from 6.32% to
5.67% and from 5.69% to 5.45% of their cell area.

Flat timing
-----------

``make flat-timing`` and ``make npml12-flat-timing`` on the sign-off outputs
passed at SS and FF in both modes. Every register is clocked (85,634 and
107,266), and every path class meets setup and hold.

================================  ==================  ==================  =====
Figure, 12 engines (ps)           SS                  FF                  Limit
================================  ==================  ==================  =====
Largest insertion                 619.0               453.0               650
Skew over 107,276 sinks           44.1                28.2                120
Local skew, tile to neighbour     6.4                 5.0                 30
Local skew, tile to its macros    18.0                11.9                30
Worst hold, tile and macro paths  +113.9              +28.1 (tile to
                                                      macro)
================================  ==================  ==================  =====

The local skew to own macros at ``u_tile7``, 31.7 ps in ``signoff-6``, is now
at most 14.2 ps on the flow's extraction, and no position exceeds 18.0 ps on
sign-off parasitics. ``npml12_flat_timing`` is gone from ``signoff/pending``,
which lists nothing.

Own checks
----------

Every own check ran on the layouts and sign-off outputs of this run, and
passed at both configurations. Each also failed on its bad inputs, as it
must.

==================  ====================================  ====================================
Check               8 engines                             12 engines
==================  ====================================  ====================================
four-state          passes; fails without a reset         passes; fails without a reset
scan-shift          9 chains, 21,416 shifts, pass         9 chains, 26,810 shifts, pass
flat-timing         passes at SS and FF, func and shift   passes at SS and FF, func and shift
checks              pass; top SLVT 6.0%, hold buffers     pass; top SLVT 6.2%, hold buffers
                    5.67%, 7,007 flops behind 392 gates   5.45%, 6,647 flops behind 432 gates
macro-power         32 macros, least 2.551 mW             32 macros, least 3.035 mW
views-check         every view read back; the timing      every view read back; the timing
                    model within 0.9 ps of flat timing    model within 0.9 ps of flat timing
mutant-proofs       3 proofs pass, both bad copies fail   3 proofs pass, the bad copy fails
bench-checks        12 runs pass, 9 bad inputs fail       12 runs pass, 9 bad inputs fail
==================  ====================================  ====================================

Not run
-------

No release run was made. The levels were signed off one at a time in the
working checkout, not as one ``make signoff`` from a clean clone, so the
release runs of both configurations at a commit with the current control
block are still to come.
