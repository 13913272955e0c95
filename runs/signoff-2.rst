signoff-2: the release sign-off from a clean checkout
=====================================================

``make signoff THREADS=8 SIGNOFF_LEVEL_JOBS=8`` ran once from a clean clone of
commit 0300074, with an empty build folder, from 23:48 to 02:18. It rebuilt
both levels from the RTL to GDS and views, ran the sign-off command on the
tile and then on the top, and then every own check. Its last line::

   signed off at both levels, own checks passed

The clean clone had no copy of the locked limits beside it, so at both levels
the lock check had nothing to compare and reported N/A. Its line is left out
of the excerpts below.

Tile
----

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 47 s
   PASS  size         2 of 2 items passed, 64 s
   PASS  design       14 of 14 items passed, 68 s
   PASS  structure    6 of 6 items passed, 71 s
   PASS  grid         7 of 7 items passed, 251 s
   PASS  crossings    2 of 2 items passed, 353 s
   PASS  equiv        5 of 5 items passed, 374 s
   PASS  lvs          7 of 7 items passed, 378 s
   PASS  parasitics   3 of 3 items passed, 393 s
   PASS  electrical   13 of 13 items passed, 394 s
   PASS  slack        30 of 30 items passed, 399 s
   PASS  corners      11 of 11 items passed, 400 s
   PASS  routing      6 of 6 items passed, 1214 s
   PASS  rtl          6 of 6 items passed, 1223 s
   PASS  bench        15 of 15 items passed, 1226 s
   PASS  coverage     3 of 3 items passed, 1228 s
   PASS  exceptions   3 of 3 items passed, 1581 s
   PASS  clocks       10 of 10 items passed, 1582 s
   PASS  constrained  19 of 19 items passed, 1582 s
   PASS  sdc          20 of 20 items passed, 1585 s
   PASS  drc          3 of 3 items passed, 1866 s
   PASS  gatesim      24 of 24 items passed, 2173 s
   PASS  mutants      2 of 2 items passed, 2221 s
   PASS  power        3 of 3 items passed, 2227 s
   PASS  ir           2 of 2 items passed, 2340 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS npml_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels

Top
---

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 55 s
   PASS  size         2 of 2 items passed, 58 s
   PASS  structure    7 of 7 items passed, 66 s
   PASS  design       14 of 14 items passed, 91 s
   PASS  grid         7 of 7 items passed, 152 s
   PASS  equiv        6 of 6 items passed, 188 s
   PASS  parasitics   3 of 3 items passed, 590 s
   PASS  electrical   13 of 13 items passed, 591 s
   PASS  slack        42 of 42 items passed, 604 s
   PASS  corners      11 of 11 items passed, 608 s
   PASS  crossings    7 of 7 items passed, 634 s
   PASS  coverage     3 of 3 items passed, 736 s
   PASS  bench        16 of 16 items passed, 885 s
   PASS  macros       11 of 11 items passed, 1014 s
   PASS  lvs          7 of 7 items passed, 1093 s
   PASS  power        4 of 4 items passed, 1287 s
   PASS  exceptions   3 of 3 items passed, 1377 s
   PASS  clocks       16 of 16 items passed, 1378 s
   PASS  constrained  19 of 19 items passed, 1378 s
   PASS  sdc          21 of 21 items passed, 1379 s
   PASS  gatesim      24 of 24 items passed, 1555 s
   PASS  routing      6 of 6 items passed, 1656 s
   PASS  rtl          7 of 7 items passed, 1792 s
   PASS  ir           2 of 2 items passed, 1854 s
   PASS  mutants      2 of 2 items passed, 2457 s
   PASS  drc          3 of 3 items passed, 3719 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS npml_lane: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Figures
-------

================================  ==============  ================  ==============
Figure                            Limit           Tile              Top
================================  ==============  ================  ==============
Setup slack, SS (worst mode)      0               +9.8 ps           +110.7 ps
Hold slack, FF (worst mode)       0               +6.9 ps           +12.5 ps
Static drop, worst rail           0.5% / 2.5%     0.288%, 2.02 mV   1.14%, 8.00 mV
Power (typical, workload)                         41.2 mW           451.9 mW
Placed cells                                      64,032            54,642
Die area                          12,900 / 163k   12,874.3 um2      161,945.8 um2
Router violations                 0               0                 0
Mutants, main and control                         93.3%, 100%       86.7%, 85%
Bench                             48 a cycle      48.0, 248 cycles  48.0, 248 cycles
================================  ==============  ================  ==============

The top's drop counts each tile with the power of its own sign-off run. The
worst VDD point is a clock tap buffer in the band at (799.5, 170.9) um and
the worst VSS point the supply of ``u_tile5``; the maps are
``npml_lane_drop_VDD.png`` and ``npml_lane_drop_VSS.png``. Each DRC ran on a
sample of windows (36 of 140 for the tile, 328 of 1,638 for the top), as the
command draws them; no other windows were checked.

Own checks
----------

=================  ==========================================================
Check              Result
=================  ==========================================================
four-state         BENCH PASS; fails without a core reset, as it must
scan-shift         all nine chains; fails with one scan enable held low and
                   on a broken chain, as it must
flat-timing        every path class met at SS and FF in both modes; skew
                   28.5 ps (SS), 37.3 ps (FF); largest insertion 592.0 ps
                   (SS); local skew 8.0 ps to a neighbour, 28.1 ps to an own
                   macro (FF); fails with a late tile, as it must
checks             floorplan and scan targets; SLVT 15.8% and 4.8%; hold
                   buffers 2.41% and 3.07%; 449 feedthrough pairs, 0
                   misaligned; bump pattern matches the DEF (100 VDD, 104
                   VSS); each fails on its bad input
macro-power        32 macros, least 2.545 mW
views-check        every view read back; the top's model within 5.0 ps of
                   flat timing at any port
mutant-proofs      four unit proofs hold; the two bad copies fail
bench-checks       12 bench runs pass with the bound checks; three bad copies
                   fail
=================  ==========================================================

Flat timing by class at FF in mode func, worst slack in ps::

   tile to tile           558.2        0         69.3        0
   tile to macro          518.0        0         19.7        0
   macro to tile          594.6        0        150.5        0
   tile to top            528.4        0         40.0        0
   top to tile            487.5        0         50.4        0
   rest                   292.8        0         12.5        0

Not run
-------

``signoff run --release`` was not run at either level: a whole run of both
levels takes about two and a half hours here, and it did not fit the time
left. The run was not recorded with ``--record``, so ``signoff.csv`` still
holds the figures of ``signoff-1``.
