signoff-4: sign-off of both gated levels
========================================

The whole sign-off command ran on each level of the working tree, tile first
(``signoff run signoff/npml_tile.toml -j 6 --record``, 47 min) and then the
top (``-j 10 --record``, 57 min), on the layouts built at 921bdb0 with the
top's trees evened out at 3c3b967. Both gave SIGNOFF PASS, and
``runs/signoff.csv`` holds their figures. This is not the release run: no
clean checkout was taken through ``make signoff``, and ``signoff run
--release`` has not run on these layouts. The release run later rebuilt both
layouts from a clean checkout of b7cd371 with equal figures
(``release-1.1.rst``).

::

   SIGNOFF PASS npml_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS npml_lane: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  goals        3 of 3 items passed, 0 s     (top: power_mw 411.39, at most 415)

Figures
-------

===============================  ======================  ======================
Figure                           Tile                    Top
===============================  ======================  ======================
Setup slack, SS, func            +14.0 ps (+9.8)         +113.1 ps (+110.7)
Setup slack, SS, shift           +14.0 ps                +4,812.7 ps
Hold slack, FF, func and shift   +5.7 ps (+6.9)          +4.6 ps (+12.5)
Static drop, worst rail          0.297% (0.288%)         1.03% (1.14%)
Power, typical workload          37.18 mW (41.24)        411.39 mW (451.88)
Placed cells                     59,227 (64,032)         46,274 (54,642)
Die                              90.72 x 136.08 um       872.208 x 179.28 um
Coverage, lines and branches     100% and 97.9%          98.6% and 96.9%
Mutants, all and control         29/30 and 20/20         26/30 and 19/20
===============================  ======================  ======================

Release 1.0's figures (run ``signoff-3``) are in brackets. The top's hold
slack of +4.6 ps at FF is a path of the top's own logic (class "rest" in flat
timing). In mode ``shift`` it equals mode ``func``, since the shift paths are
now clocked through every gate.

Power by class
--------------

Sign-off's classes at the workload, typical corner (mW). The top's own logic
is the lane less its macros, which hold the eight tiles at their own run's
figure and the 32 SRAMs.

==================  ===========  ===========  ==================  ==================
Class               Tile 1.0     Tile 1.1     Top's own, 1.0      Top's own, 1.1
==================  ===========  ===========  ==================  ==================
Sequential          18.37        15.19        15.75               9.38
Clock               5.32         4.60         7.82                6.43
Combinational       17.55        17.40        9.30                9.00
Leakage             0.13         0.12         (in the macros)     (in the macros)
Total               41.24        37.18        32.88               24.81
==================  ===========  ===========  ==================  ==================

The lane went from 451.88 to 411.39 mW: 8 x 4.06 mW in the tiles and 8.07 mW
in the top's own logic. The specification's derivation from the release 1.0
activity gave 2.93 mW a tile and 6.07 mW at the top from the flops' clock pins
alone, and about 7.7 mW more from the leaf clock nets, so about 415 mW for the
lane. The measured saving is 0.8 mW a tile and 2.0 mW at the top above the
clock-pin figure, inside the leaf-net estimate.

Flat timing
-----------

``make flat-timing`` on the parasitics of this run, every path class met at SS
and FF in both modes, and every one of the 85,634 registers reached by a
clock in each (the count fails with one tile's survivor-term gates stopped,
96 registers without a clock).

==========  ======  ============  ==========  ==========  ===============
Corner      Mode    Skew (ps)     Insertion   Neighbour   Own macro (ps)
==========  ======  ============  ==========  ==========  ===============
SS          func    45.4          600.9       14.6        16.3
SS          shift   45.4          600.9       14.6        16.3
FF          func    40.3          439.2       13.0        18.5
FF          shift   40.3          439.2       13.0        18.5
==========  ======  ============  ==========  ==========  ===============

Release 1.0 had 37.3 ps of skew at FF, 592.0 ps of insertion at SS and
28.1 ps of local skew to an own macro. The worst flat hold is the top's own
+4.6 ps; tile to macro is +23.3 ps and tile to tile +72.9 ps at FF.

Not run here
------------

The prover's equivalence of each routed level against its RTL gives no answer
(runs/eq-gates.rst, listed in ``signoff/pending``); the same record shows it
closed later, with the layout's gate copies merged for the proof. DRC ran on the windows
that the command draws, not on the whole die.
