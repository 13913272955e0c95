release-1.0: the release bars at both levels
============================================

``signoff run --release`` ran once at each level on the layouts of
``signoff-2``, in a clean clone of commit 0300074 (release 1.0) beside the
locked limits, each with a folder of its own (``--out build/release/LEVEL``),
so that the tile's sign-off folder of ``signoff-2`` stayed in place for the
top's power and level checks. Nothing was rebuilt. The tile ran with ``-j 6``
from 04:05 to 04:56, and the top with ``-j 8`` from 05:11 to 06:19.

Both levels pass the release bars::

   SIGNOFF PASS npml_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS npml_lane: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The figures equal those of ``signoff-2``, and the record check passed at
both levels (18 and 19 figures within 2% of ``signoff.csv``)::

   npml_tile: setup_slack_ns=0.009842 hold_slack_ns=0.006936 power_mw=41.241 cell_area_um2=8961.6
   npml_lane: setup_slack_ns=0.11066 hold_slack_ns=0.012494 power_mw=451.88 die_area_um2=1.6195e+05

Against ``signoff-2`` the lock check now passes (2 of 2 locked files
unchanged), where ``signoff-2`` had no lock beside its clone, so both levels
count one check more.

First attempt of the top
------------------------

The first top run started at 04:05 beside the tile's. At 04:28 the kernel
ended it for want of memory (``Out of memory: Killed process 17554
(python3)``, 10.6 GB resident), with the tile's run, the top's mutant proofs
and two timing sessions all resident at once. Its log stops after the
crossings check, with no verdict. The top was started again alone once the
tile had finished. Alone, the top's run peaked at 43.1 GB used of the
machine's 47 GB, at 05:32, so the two levels' release runs must not run side
by side here.

Notes of the runs
-----------------

::

   drc    the deck ran on 36 of the die's 140 windows; --seed draws others
   drc    the deck ran on 328 of the die's 1638 windows; --seed draws others
   rtl    not a full proof: 241 of 29182 compare points rest on 20000 random cycles
   rtl    not a full proof: 83 of 39073 compare points rest on 20000 random cycles
   mutants  survivors were not tried for equivalence: yosys had not finished after 15 minutes

The release bars draw the same DRC windows as an ordinary run, so the rest
of each die is still unchecked. The mutant survivors are the seven of
``signoff-2`` (two in the tile, seven in the top's draw with two shared), each
answered by a unit proof or a bench check (``mutants-survivors.rst``).
