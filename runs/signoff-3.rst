signoff-3: both levels with the new gaps run, and the record renewed
======================================================================

The sign-off command ran at both levels on the work tree of commit 92bbbdc,
with ``--record``, tile first (``-j 12``, 07:35 to 08:03) and then the top
(``-j 10``, 08:03 to 08:49). The layouts were not rebuilt. They are those of
``signoff-2``, and their DEFs and netlists are byte for byte those of the
clean build of 0300074. What changed since ``signoff-2`` is the bench's gaps
run (494c365), so this run shows the whole sign-off with it, and writes
``signoff.csv`` afresh, where it had held the figures of ``signoff-1``::

   SIGNOFF PASS npml_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS npml_lane: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The record check is not applicable in a run that writes the record. Every
other check passed, with the lock compared.

=============================  ======================  ======================
Figure                         Tile                    Top
=============================  ======================  ======================
Setup slack, SS                +9.8 ps                 +110.7 ps
Hold slack, FF                 +6.9 ps                 +12.5 ps
Power, typical workload        41.2 mW                 451.9 mW
Coverage, lines and branches   100%, 98.4%             98.6%, 97.4%
Mutants, all and control       29 of 30, 20 of 20      26 of 30, 17 of 20
=============================  ======================  ======================

Against ``signoff-2`` only the tile's mutant count moved (28 of 30 before).
The top's draw keeps its seven survivors, each answered as
``mutants-survivors.rst`` says. Memory peaked at 40.6 GB of 47 GB, during the
top's run.

Not run
-------

The own checks were not run again as part of this run. ``make bench-checks``
ran on 494c365 and passed, and CI ran the model, four-state and bench
checks. The others read only the layouts and sign-off reports, which did not
change.
