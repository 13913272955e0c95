Release 1.2, in preparation
===========================

Release 1.2 adds the 12-engine derivative, which meets the PCS's latency
budget (152 cycles against 196), beside the 8-engine configuration of release
1.1, from one RTL and one checkout. It also mends the control block. In
releases 1.0 and 1.1, a configuration write that waited behind a pending
transfer and was then ended by a core reset lost its data, although the
interface document's access rules say that it stays held and is sent when
the core reset ends.

Release 1.2 is not released yet. Its first candidate, commit b848793, carries
the fault. Its release run at 8 engines passed (``runs/release-1.2.rst``) but
is superseded, and the run at 12 engines was not made at it. With the mend,
both tops were laid out again, and the sign-off command gave SIGNOFF PASS at
all four levels (run ``signoff-6``, commit e6a0014). Both tops were then laid
out once more with their clock trees built to 10 ps, which holds every
tile's macros within the local skew budget at 12 engines, and the sign-off
command passed at both tops again (run ``signoff-7``, commit a77053f), with
every own check passed at both configurations. These runs were made in the
working checkout, one level at a time. The second candidate, commit 31c7895,
passed its release run at 8 engines from a clean clone, on layouts byte-equal
to those of ``signoff-7`` (``runs/release-1.2.rst``). Its release run at 12
engines is still to come. The README gives the state of each level and the runs that it rests
on.

========================  ===============================================================
Item                      Change against 1.1
========================  ===============================================================
RTL                       the engine count comes from the define ``NPML_ENGINES`` of the
                          build (8 without it); the held configuration takes a waiting
                          write's data when a core reset ends the write
Configurations            ``make ENGINES=12`` or ``make npml12-TARGET`` builds the
                          derivative in ``build/npml12``, signed off as
                          ``npml12_tile`` and ``npml12_lane``; ``make signoff`` rebuilds
                          and signs off all four levels, tiles first and each top alone,
                          or one configuration with ``ENGINES=8`` or ``ENGINES=12``;
                          ``RELEASE=1`` applies the release bars
Flow                      the derivative's tile outline (108.0 x 159.84 um) and strip
                          (1,010.448 x 203.04 um), its tile clock pin at 0.70 of the
                          width, and its spine on 0.16 um wires with repeaters 200 um
                          apart; both tops' clock trees built and evened out to a
                          10 ps skew limit; the 8-engine tile is unchanged, and the
                          8-engine top is placed and routed anew with the mend
Checks                    the gating check, the floorplan check and the bump check
                          judge one configuration and are seen to fail on the other's;
                          flat timing splits the insertion by segment; the top's hold
                          buffers are counted by path class
Sign-off                  the derivative's configurations with their locked limits, its
                          own allow list of constant read bits and its bump pattern
Bench checks              unit checks of the whitening, the window writer and the
                          engine's done output for the derivative's mutant survivors,
                          and of the held configuration for the mend's survivor, bound
                          in ``make bench-checks``
Testbench                 locked; ``clock_stop`` has a case of a write that waits behind
                          the reset configuration and is ended by a core reset
========================  ===============================================================

Running a release
-----------------

A release is run from a clean clone of the release commit, placed beside the
locked limits, with an empty build folder, one configuration a session, and
both configurations at the same commit:

.. code-block:: sh

   make signoff ENGINES=8 RELEASE=1
   make signoff ENGINES=12 RELEASE=1

Each rebuilds one configuration from the RTL to GDS and views, runs the
sign-off command on its tile and then on its top alone, and then runs that
configuration's own checks. ``RELEASE=1`` runs each level's sign-off once,
as ``signoff run --release``. Its record check holds the run's main figures
within 2% of ``runs/signoff.csv``, so the figures must have been recorded with
``--record`` on the same layouts before the release commit. The sign-off
command refuses ``--record`` together with the release bars ("CI and
releases compare figures with the record; write it in a run of your own").
``make signoff`` without an engine count rebuilds and signs off all four
levels, which takes longer than one session.

The tiles and the 8-engine top are signed off at 8 jobs and the derivative's
top at ``SIGNOFF_DERIVATIVE_TOP_JOBS`` (4). The sign-off of a top holds about
10 GB in the sign-off command itself, and its mutant check starts two proofs
of the flat top that grow to about 12 GB each, beside the timing, routing and
simulation jobs. Run records give each level's job count and peak memory.

Release 1.1
===========

Release 1.1 of SASSARI-NPML is commit b7cd371. It clocks every load-enable
register group of release 1.0 through a register clock gate, so the lane's
sign-off power at the workload falls from 451.9 mW to 411.4 mW, against the
goal of 415 mW. A clean clone of the commit, with an empty build folder, went
once through ``make signoff`` (run ``signoff-5``). Both levels were rebuilt
from the RTL to GDS and views, the sign-off command gave SIGNOFF PASS for
``npml_tile`` (28 checks) and for ``npml_lane`` (30 checks, the power goal
among them), and every own check of the project passed. ``signoff run
--release`` then gave SIGNOFF PASS at both levels on the same layouts (run
``release-1.1``). Later commits add documents and run records only.

Changes against 1.0
-------------------

========================  ===============================================================
Item                      Change
========================  ===============================================================
RTL                       every load-enable group behind a clock gate on its load
                          condition or reset, with ``scan_en`` as test enable; groups
                          below the break-even and the crossing receivers listed in the
                          specification; staged rows and tap sets as packed arrays
Constraints               mode ``shift`` holds ``scan_en`` at the scan flops' SE pins and
                          leaves the gates free
Flow                      the tile's outline derived again (90.72 um wide) and the strip
                          with it (872.208 um); register gates copied among their flops
                          before each tree; the top's trees evened out in a stage of
                          their own
Checks                    the gating check in ``make checks``; flat timing counts the
                          registers that a clock reaches; the proof of each routed
                          level reads the netlist with each copy of a register gate
                          merged back into its gate
Sign-off                  the top's power goal of 415 mW; the bump pattern written again
Testbench                 unchanged from release 1.0
========================  ===============================================================

Figures
-------

===============================  ======================  ======================
Figure                           Tile                    Top
===============================  ======================  ======================
Setup slack, SS                  +14.0 ps                +113.1 ps
Hold slack, FF                   +5.7 ps                 +4.6 ps
Static drop, worst rail          0.297%                  1.03%
Power, typical workload          37.2 mW                 411.4 mW
Placed cells                     59,227                  46,274
Die                              90.72 x 136.08 um       872.208 x 179.28 um
Skew, whole core domain                                  45.4 ps (SS)
Largest insertion                                        600.9 ps (SS)
Local skew, tile to own macros                           18.5 ps (FF)
===============================  ======================  ======================

The figures are those of ``signoff-5`` and equal those of ``signoff-4``,
where they were first recorded. Paths that touch the SRAM macro rest on its
typical-only Liberty with a derate, so their figures, the local skew to the
macros and the top's Liberty views are estimates.

Open items
----------

``signoff/pending`` is empty. These remain:

- The placed size is 520,090 cells against the planned 310,000, at 8
  engines, the smallest supported count.
- The DRC of each level ran on the windows that the sign-off command draws,
  not on the whole die.
- Hold margins at FF are thin: +5.7 ps in the tile and +4.6 ps at the top,
  and the top's hold buffers take 6.08% of its cell area against 7%.
- The top's control mutant 91 is answered by a bound bench check on the
  bench's traces, not by a proof, and the unit proof of release 1.0 for the
  traceback's ``map_engine`` mutant no longer runs on the gated unit.
- A configuration write that waits behind a pending transfer and is ended by
  a core reset loses its data, against the interface document's access
  rules. Release 1.2 mends it.

Release 1.0
===========

Release 1.0 of SASSARI-NPML is commit 0300074. A clean clone of that commit,
with an empty build folder, was taken through ``make signoff`` once (run
``signoff-2``): both levels were rebuilt from the RTL to GDS and views, the
sign-off command gave SIGNOFF PASS for ``npml_tile`` and for ``npml_lane``,
and every own check of the project passed. ``signoff run --release`` then
gave SIGNOFF PASS at both levels on the same layouts (run ``release-1.0``),
with 28 checks passed for the tile and 30 for the top and nothing open.
Later commits leave the RTL, constraints and flow as they are. They add
documents, run records and pictures, run the parts of ``make test`` side by
side, and add an erasure segment to the bench's gaps run, which catches the
tile's mutant 13 (``runs/mutants-survivors.rst``).

Contents
--------

========================  ===============================================================
Item                      Content
========================  ===============================================================
RTL                       the detector at 8 engines a tile, with the testbench and the
                          reference model
Constraints               func and shift at both levels
Flow                      synthesis, scan, floorplan, grids, placement, clock trees,
                          routing and the tile's ECO stage, driven by make
Sign-off                  ``signoff/`` for both levels, with an empty pending list
Views                     ``make views``: GDS, netlists with scan, LEF, Liberty (SS, FF
                          and TT), SPEF per corner and SDC per mode, for both levels
Documents                 specification, interface, design review, floorplan and
                          clocking, integration notes
========================  ===============================================================

Figures
-------

===============================  ======================  ======================
Figure                           Tile                    Top
===============================  ======================  ======================
Setup slack, SS                  +9.8 ps                 +110.7 ps
Hold slack, FF                   +6.9 ps                 +12.5 ps
Static drop, worst rail          0.288%                  1.14%
Power, typical workload          41.2 mW                 451.9 mW
Placed cells                     64,032                  54,642
Die                              94.608 x 136.08 um      903.312 x 179.28 um
Skew, whole core domain                                  37.3 ps (FF)
Largest insertion                                        592.0 ps (SS)
Local skew, tile to own macros                           28.1 ps (FF)
===============================  ======================  ======================

The figures are those of ``signoff-2``. Paths that touch the SRAM macro rest
on its typical-only Liberty with a derate, so their figures, the local skew
to the macros and the top's Liberty views are estimates.

Open items
----------

``signoff/pending`` is empty. These remain:

- The placed size is 566,898 cells against the planned 310,000, at 8
  engines, the smallest supported count.
- The DRC of each level ran on the windows that the sign-off command draws,
  not on the whole die.
- A configuration write that waits behind a pending transfer and is ended by
  a core reset loses its data, against the interface document's access
  rules. Release 1.2 mends it.
