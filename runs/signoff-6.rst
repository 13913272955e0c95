signoff-6: both configurations after the control mend
======================================================

The lane testbench's ``clock_stop`` run gained a case in which a write of
ALPHA waits behind the reset configuration with ``clk`` stopped and is then
ended by ``rst_n``. The access ended with ``pslverr`` as it should, but a
later read of ALPHA gave 0x000 instead of 0x0C3, and the core ran with alpha
0 after the reset::

   write behind the reset configuration: read of 008 gave 00000000 pslverr 0, expected 000000c3 pslverr 0

The held registers of the control block (FREEZE, and ALPHA and STEP behind
their clock gates) loaded only when a transfer started. In the state in which
a write waits for a pending transfer, a core reset finishes the access with an
error and starts no transfer, so the data was dropped. A write whose own
transfer had started was held correctly. Releases 1.0 and 1.1 and release
1.2's first candidate b848793 all have the fault.

The held registers now also load in the cycle in which a core reset ends a
waiting write (commit 61a0cc3). The request is forced from the same cycle
until the core reset ends, so the core takes the value after it. With the
mend, ``clock_stop`` passes at 8 and 12 engines, with latencies of 248 and
152 cycles.

The held registers can now change while a transfer is pending, which the
crossing otherwise forbids, because the core samples the held data without a
synchronizer. They change at the third ``pclk`` edge after ``rst_n`` falls,
more than 20 ns later, because the control block sees the core reset through
its synchronizer at the second. The core's control unit takes the reset that
travels east on the stream at the 16th ``clk`` edge after the fall, within
14.5 ns at the rated clock, so it no longer takes a transfer when the data
changes. With ``clk`` stopped it takes nothing, and after the core reset it
takes the new value through the forced request. This timing is argued from
the specification's reset paths and holds at the rated clocks. No bench
assertion checks it across the two clocks.

Layouts
-------

The change is in the top level, so both tops were laid out again with the
flow as it stands, from an empty build folder at commit e6a0014, with
``make ENGINES=8 layouts`` and ``make ENGINES=12 layouts`` side by side at 4
threads. The tiles were built again on the way. Their sign-off figures equal
release 1.1's and ``signoff-12e``'s digit for digit, and their layout
pictures are byte-equal to the committed ones. No ECO script or metal patch
was written for the mend, and none is left in the tree.

Both tops routed with no router marker, and ``make eq-lane`` proved both
final netlists equal to the RTL (24 s and 31 s). The flow's own figures of
the routed tops:

==================  ======================  ======================
Figure              8 engines               12 engines
==================  ======================  ======================
Setup, SS           +83.3 ps                +81.8 ps
Hold                +13.7 ps                +12.3 ps
Overflow            0                       0
Router markers      0                       0
Core utilization    74%                     75%
==================  ======================  ======================

Sign-off
--------

Each level ran alone, tiles before their tops, except that own checks that
need no sign-off output ran beside them. Memory is the resident memory of
every process under the sign-off command, summed every 10 s.

=========================  ====================  ===========  ====  ============
Stage                      Start and end         Time         Jobs  Peak memory
=========================  ====================  ===========  ====  ============
Layouts, 8 engines         03:53:58 to 03:59:36  5 min 38 s   4     not sampled
Layouts, 12 engines        03:53:58 to 04:10:41  16 min 43 s  4     not sampled
``npml_lane``, first       03:59:39 to 04:39:01  39 min 22 s  8     37.5 GB
``npml_tile``              04:44:36 to 05:09:38  25 min 2 s   8     17.0 GB
``npml_lane``              05:09:38 to 05:51:53  42 min 15 s  8     36.4 GB
``npml12_tile``            05:51:53 to 06:18:57  27 min 4 s   8     27.8 GB
``npml12_lane``            06:18:57 to 07:55:19  96 min 22 s  4     40.2 GB
=========================  ====================  ===========  ====  ============

The first run of ``npml_lane`` started before its tile had a run of its own
and failed the levels check. Without the tile's run the power check counted
the eight tiles at nothing, so the lane read 114.84 mW, the goals check
passed on that figure and ``--record`` wrote it to ``runs/signoff.csv``::

   FAIL  levels       0 of 1 items passed, 0 s
           fail npml_tile: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL npml_lane (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

The file was restored, the derivative's top run that had followed was
stopped after 5 minutes, and the levels ran again tiles first, as ``make
signoff`` orders them. Every level then passed::

   SIGNOFF PASS npml_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS npml_lane: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  goals        3 of 3 items passed, 0 s     (npml_lane: power_mw 412.26, at most 415)
   SIGNOFF PASS npml12_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS npml12_lane: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  goals        3 of 3 items passed, 0 s     (npml12_lane: bench_latency_cycles 152, at most 196)

``runs/signoff.csv`` holds the two tops' new figures. The tiles' rows did not
change.

8 engines
---------

The tile's figures equal those of ``signoff-5``. The top's change with its new
layout:

===============================  ======================  ======================
Figure                           ``signoff-5``           This run
===============================  ======================  ======================
Setup slack, SS                  +113.1 ps               +86.3 ps
Hold slack, FF                   +4.6 ps                 +13.1 ps
Power, lane at the workload      411.39 mW               412.26 mW (goal 415)
Static drop, VDD and VSS         0.971%, 1.032%          0.896%, 1.032%
Macro power, least of 32         2.547 mW                2.551 mW
Synthesized cells, top           26,652                  26,658
Placed cells, top                46,274                  46,449
Cell area, top                   7,205.0 um2             7,221.9 um2
Wire length, top                 597,250 um              626,915 um
SLVT cells, top                  5.5%                    5.9%
Hold buffers, top cell area      6.08%                   6.32%
Register gates after copying     380                     392
Skew, whole core domain          45.4 ps SS, 40.3 FF     36.2 ps SS, 27.7 FF
Largest insertion, SS            600.9 ps                597.1 ps
Local skew, worst                14.6 ps to a            5.5 ps to a neighbour,
                                 neighbour, 18.5 ps to   18.1 ps to an own macro
                                 an own macro (FF)       (SS)
Flat hold, tile and macro paths  +23.3 ps (FF)           +29.8 ps (FF, tile to
                                                         macro)
Coverage, lines and branches     98.6%, 96.9%            98.9%, 97.3%
Mutants, main and control        26 of 30, 19 of 20      26 of 30, 18 of 20
===============================  ======================  ======================

The worst setup path now runs from the core's alpha register at the east
end to the adaptation's p2 product (+86.3 ps), and the worst hold at FF lies
between two traceback registers on a scan path (+13.1 ps). The top was placed
anew, so its wire length and hold buffers moved with the placement rather
than with the few gates that the mend adds.

12 engines
----------

The tile's figures equal those of ``signoff-12e``. The top's change with its
new layout:

===============================  ======================  ======================
Figure                           ``signoff-12e``         This run
===============================  ======================  ======================
Setup slack, SS                  +34.1 ps                +92.1 ps
Hold slack, FF                   +10.2 ps                +12.5 ps
Latency, bench                   152 cycles              152 cycles (goal 196)
Power, lane at the workload      571.99 mW               572.47 mW
Static drop, VDD and VSS         1.06%, 1.32%            1.24%, 1.32%
Macro power, least of 32         3.035 mW                3.035 mW
Synthesized cells, top           26,195                  26,200
Placed cells, top                46,315                  46,209
Cell area, top                   7,154.7 um2             7,138.5 um2
Wire length, top                 654,461 um              645,837 um
SLVT cells, top                  6.1%                    6.6%
Hold buffers, top cell area      5.60%                   5.69%
Coverage, lines and branches     98.6%, 96.9%            98.9%, 97.3%
Mutants, main and control        26 of 30, 18 of 20      26 of 30, 17 of 20
===============================  ======================  ======================

The worst setup path is now an input port's (+92.1 ps at SS), and the worst
hold at FF lies between two traceback registers on a scan path (+12.5 ps).

Flat timing of the derivative ran on the sign-off outputs for the first time
(``make npml12-flat-timing``, 07:55 to 08:00), and failed on one figure::

   flat timing SS func: FAIL (local skew to own macros at u_tile7 (worst 31.7 ps))
   flat timing SS shift: FAIL (local skew to own macros at u_tile7 (worst 31.7 ps))
   flat timing FF func: PASS
   flat timing FF shift: PASS

================================  ==================  ==================  =====
Figure (ps)                       SS                  FF                  Limit
================================  ==================  ==================  =====
Largest insertion                 618.6               453.6               650
Skew over 107,276 sinks           62.2                45.0                120
Local skew, tile to neighbour     8.8                 6.2                 30
Local skew, tile to its macros    31.7 (``u_tile7``)  28.1 (``u_tile7``)  30
Worst hold, tile and macro paths  +106.2              +22.1 (tile to
                                                      macro)
================================  ==================  ==================  =====

Every register is clocked (107,266 of 107,266), and every path class meets
setup and hold at both corners in both modes. The four macros of position 7
arrive 25.8 to 31.7 ps before the tile's mean at SS, and those of position 3
20.4 to 23.1 ps after it. Flat timing on the flow's own extraction of the same
layout reads 31.4 ps at ``u_tile7`` (``FLAT_INPUTS=layout``), so the offset
comes from the new layout's tree, not from the extraction. On the earlier
layout (``route-12e-span``) the worst was 19.9 ps at SS. The tap of position
7 also clocks the east end (the adaptation, the output stage and the core's
control unit), whose register gates and copies the flow's separate stage
evens out (``flow/lane_tree_even.tcl``), and the macro gates of that position
again lead their tile. The miss is listed in
``signoff/pending`` as ``npml12_flat_timing``.

The evening stage did nothing on this layout. Its one round brought the
estimated skew from 70.9 to 56.1 ps but left hold at -1.8 ps, so the tool
undid it, while at 8 engines both rounds were kept::

   [INFO CTS-0905] Round 1 undone: skew of clk 56.1 ps, slew 50.7 ps, setup slack 13.6 ps, hold slack -1.8 ps, 0 pins over a limit.
   [WARNING CTS-0929] The skew of clk is 70.9 ps (70.9 before), over -max_skew.

A trial from the same placement, outside the build folder and not
committed, set the skew limit of the top's tree builder and of the evening
stage to 10 ps instead of 20 ps, at 8 threads instead of 4. Two evening
rounds were kept (skew 71.2 to 58.3 ps, hold +7.2 ps), the top routed with no
router marker, and flat timing on the flow's extraction passed at SS and FF:

================================  ==================  ==================
Figure, flow's extraction (ps)    This run            Trial, 10 ps limit
================================  ==================  ==================
Local skew, tile to its macros    31.4 SS, 27.2 FF    16.7 SS, 11.0 FF
Skew, whole domain                59.4 SS, 42.0 FF    42.1 SS, 26.4 FF
Largest insertion, SS             571.9               571.2
Flow's setup and hold, final      +81.8, +12.3        +50.6, +8.9
================================  ==================  ==================

Making that change in the flow, with new layouts of the tops and the
sign-off again, is the next work. Both configurations' tops share the
setting, so the 8-engine top would be rebuilt too.

Own checks
----------

Every own check ran on the layouts and sign-off outputs of this run. All
passed at 8 engines. At 12 engines all passed but flat timing.

==================  ====================================  ====================================
Check               8 engines                             12 engines
==================  ====================================  ====================================
four-state          passes; fails without a reset         passes; fails without a reset
scan-shift          9 chains, 21,416 shifts, pass         9 chains, 26,810 shifts, pass
flat-timing         passes at SS and FF, func and shift   fails at SS: local skew 31.7 ps to
                                                          an own macro at ``u_tile7``
checks              pass; top SLVT 5.9%, hold buffers     pass; top SLVT 6.6%, hold buffers
                    6.32%, 7,007 flops behind 392 gates   5.69%, 6,647 flops behind 432 gates
macro-power         32 macros, least 2.551 mW             32 macros, least 3.035 mW
views-check         every view read back; the timing      every view read back; the timing
                    model within 0.9 ps of flat timing    model within 0.8 ps of flat timing
mutant-proofs       3 proofs pass, both bad copies fail   3 proofs pass, the bad copy fails
bench-checks        12 runs pass, 9 bad inputs fail       12 runs pass, 9 bad inputs fail
==================  ====================================  ====================================

Each check also failed on its bad inputs, as it must. ``four-state``,
``scan-shift``, ``checks`` and ``mutant-proofs`` ran beside the first top
runs, and ``bench-checks`` ran again after the hold check of the held
configuration was added (commit b8a0e56).

Mutants
-------

The top's draw at 8 engines has one new survivor, in the mended condition
itself::

   survivor 106 (control): rtl/npml_control.sv:271: u_control.core_in_reset inverted in 'state == CONFIG_BLOCKED && core_in_reset', in the logic of u_control.config_take

The copy loads a waiting write while the earlier transfer is pending and the
core is out of reset. Its last value is the one that the mend gives, so no
bench output differs, but the core could take a value that changes under it.
``npml_control_hold_checks`` in ``tests/npml_unit_checks.sv``, bound in
``make bench-checks``, asserts that the held registers change only in control
reset, with no transfer pending, or once the control block sees the core
reset. It passes in the 12 bench runs at both configurations and fails in
``clock_stop`` on a copy with the mutant, which is survivor 108 in the draw at
12 engines::

   %Error: npml_unit_checks.sv:174: Assertion failed in npml_lane_tb.dut.u_control.u_hold_checks: held configuration changes while a transfer is pending, out of core reset

Like the earlier bound checks, it counts in neither draw. The other survivors
are those of release 1.1 (``mutants-survivors.rst``).
