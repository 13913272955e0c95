signoff-12e: sign-off of the 12-engine derivative
=================================================

The sign-off command ran on the layouts of run ``route-12e``, in the working
checkout, one level at a time and with nothing else on the machine but the
jobs named below. Peak memory is the machine's used memory, sampled every 15
s over the run.

Tile
----

The first run (``-j 8``, 05:24 to 06:13, 49 min) passed every check but the
record, since ``runs/signoff.csv``
had no rows for the new level::

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for npml12_tile: run once with --record, and commit it
   SIGNOFF FAIL npml12_tile (not signed off): 27 passed; failed: record; ...

It ran again with ``--record`` and ``-j 10``, from 06:16 to 06:58 (42 min), and
passed, with the figures of the first run digit for digit. A start at 04:59
on the tile with its clock pin at 0.92 was stopped when the pin moved
(``route-12e``). Its peak was 47.9
GB of 47 GB, while a bench and mutant run of the derivative's top (``-j 6``)
shared the machine, which must not be repeated. Alone, the first run peaked
at 30.6 GB::

   SIGNOFF PASS npml12_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

=============================  ======================  ======================
Figure                         8 engines (signoff-5)   12 engines
=============================  ======================  ======================
Setup slack, SS                +14.0 ps                +4.3 ps
Hold slack, FF                 +5.7 ps                 +12.3 ps
Latency (bench)                248 cycles              152 cycles
Static drop, worst rail        0.297%                  0.265%
Power, typical workload        37.18 mW                52.54 mW
Synthesized cells              53,228                  75,967
Placed cells                   59,227                  82,657
Cell area                      8,596.9 um2             11,785.8 um2
Tile outline                   12,345 um2              17,262.7 um2 (goal 18,100)
Coverage, lines and branches   100%, 97.9%             100%, 97.9%
Mutants, main and control      29 of 30, 20 of 20      28 of 30, 19 of 20
=============================  ======================  ======================

Power by class at the workload, typical corner (mW):

=================  ===========  ===========  ======
Class              8 engines    12 engines   Ratio
=================  ===========  ===========  ======
Sequential         15.19        21.45        1.41
Clock              4.60         6.49         1.41
Combinational      17.40        24.61        1.41
Leakage            0.12         0.18         1.47
Total              37.18        52.54        1.41
=================  ===========  ===========  ======

The tile comes within 1% of the specification's expected 53 mW. Its setup
slack is the thinnest figure: +4.3 ps at SS against +10.6 ps in the flow's own
timer, on the recursion of one engine.

Top
---

The first run (``-j 6 --record``, from 06:58) on the top of ``route-12e``
failed the clock check at TT and was stopped at 08:02, during its DRC, once
the cause was known::

   FAIL  clocks       14 of 16 items passed, 1585 s
           fail slew/func/TT: 73.339 ps (at most 60), g_position[0].u_traceback.held_word[81]$_DFF_P_/CLK; 7 of 9538 pins over

Every other check that it reached passed, power and drop among them. After
the register gates' span rule (run ``route-12e-span``), ``signoff run --only
clocks,slack,electrical`` passed, and the whole run (``-j 6 --record``, 09:13
to 11:00, 107 min, alone on the machine) passed. Its peak was 48.0 GB of 47
GB at 09:36, during the layout checks, with no process killed, so ``make
signoff`` now runs this level at 4 jobs. The 8-engine top peaked at 43 GB at
``-j 8`` in release 1.1::

   PASS  drc          3 of 3 items passed, 6386 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS npml12_lane: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=============================  ======================  ======================
Figure                         8 engines (signoff-5)   12 engines
=============================  ======================  ======================
Setup slack, SS                +113.1 ps               +34.1 ps
Hold slack, FF                 +4.6 ps                 +10.2 ps
Latency (bench, goal 196)      248 cycles              152 cycles
Static drop, VDD and VSS       0.971%, 1.032%          1.06%, 1.32%
Power, lane at the workload    411.39 mW               571.99 mW
Macro power, least of 32       2.547 mW                3.035 mW
Placed cells, top              46,274                  46,315
Strip                          156,369 um2             205,161 um2 (goal 214,000)
Coverage, lines and branches   98.6%, 96.9%            98.6%, 96.9%
Mutants, main and control      26 of 30, 19 of 20      26 of 30, 18 of 20
=============================  ======================  ======================

Power by class of the top's own logic at the workload, typical corner (mW),
the lane less the tiles at their own run's figure and the 32 SRAMs:

=================  ===========  ===========
Class              8 engines    12 engines
=================  ===========  ===========
Sequential         9.38         10.49
Clock              6.43         7.25
Combinational      9.00         11.54
Total, own logic   24.81        29.28
=================  ===========  ===========

The lane comes to 572.0 mW: eight tiles at 52.54 mW (420.4 mW), the 32 macros
at 122.4 mW and the top's own logic. The specification expected 536 to 574
mW, near 565 mW, with the macros' access rate 1.42 times that at 8 engines.
The flat timing own check on the sign-off outputs (``make
npml12-flat-timing``) was not run in this session; the derivative's flat
figures are those of the flow's extraction in ``route-12e``.
