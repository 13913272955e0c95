mutants-survivors: survivors of the top's mutant check
======================================================

The top's mutant check draws 30 mutants over all modules and 20 in control
logic, and the bench must catch 26 and 14 of them. It catches 26 and 17. The
RTL and bench are unchanged since 47f9e3e, where the seven survivors were
first drawn, and the run below on the work tree over 406a17f draws the same
seven. Every survivor was traced to its unit, and none can be reached by an
input that the specification allows. Each is answered by a proof that its
unit's outputs do not change, or by a bound check of the invariant that makes
it harmless. No directed test was added, and the bench keeps its 12 runs, the
most that the sign-off bench accepts.

``signoff run signoff/npml_lane.toml -j 3 --only
lock,design,bench,coverage,mutants --out build/signoff/mut_all``, 26 min::

   PASS  coverage     3 of 3 items passed, 496 s
   PASS  bench        16 of 16 items passed, 499 s
   PASS  mutants      2 of 2 items passed, 1579 s
           note: survivors were not tried for differences that no output uses: the design is too large
           note: survivor 1 (all): rtl/npml_engine_acs.sv:28: bit 2 of 'x - y' stuck at 0 in 'difference < 0', in the logic of u_tile5.g_engine[2].u_engine.u_acs.g_new_state[1].high_pick (Yosys's $lt, pin A, bit 2 of 10)
           note: survivor 8 (all): rtl/npml_tile_schedule.sv:49: u_tile4.u_schedule.ahead_sum[1] stuck at 1 in 'ahead_sum >= (SLOT_BITS+1)'(PERIOD)', in the logic of u_tile4.u_schedule.ahead_next (Yosys's $ge, pin A, bit 1 of 9)
           note: survivor 20 (all): rtl/npml_feeder.sv:39: bit 3 of 'slot_next % SLOT_BITS'(WORDS)' stuck at 0 in '(slot_next % SLOT_BITS'(WORDS)) == '0', in the logic of u_feeder.block_start (Yosys's $logic_not, pin A, bit 3 of 8)
           note: survivor 21 (all): rtl/npml_tile.sv:94: u_tile3.engine_rst_n[0] stuck at 1
           note: survivor 90 (control): rtl/npml_engine.sv:55: 'phase != 3'd7' stuck at 1, in the logic of u_tile3.g_engine[2].u_engine.sample_valid
           note: survivor 92 (control): rtl/npml_traceback.sv:277: g_position[6].u_traceback.row_run stuck at 1 as the condition of 'if (row_run) begin', in the logic of g_position[6].u_traceback.map_engine
           note: survivor 105 (control): rtl/npml_survivor_writer.sv:120: u_tile2.u_survivor_writer.notice stuck at 1 as the condition of 'if (notice) begin', in the logic of u_tile2.u_survivor_writer.tb_word_valid

Causes
------

Three survivors sit in arithmetic whose changed bit never decides the result.
A signed compare with zero reads only the sign bit of the difference
(mutant 1). Every rotation period (96, 144 and 192 slots) is a multiple of 4,
so setting bit 1 of a sum below the period keeps it below the period
(mutant 8). A remainder by W of at most 3 never exceeds 2, so its bit 3 is
always zero (mutant 20).

Two survivors rely on the schedule. Every engine is fully loaded, so once it
runs, its next row arrives in exactly the cycle in which its phase reaches 7,
and the ``phase != 3'd7`` term never decides ``sample_valid`` (mutant 90).

An engine whose own reset is lost (mutant 21) keeps stepping on the rows that
are already in flight when the tile's reset starts. The window reader stops
its rows within 4 cycles of the tile's reset, and the step flags drain 11
cycles after the last row (8 steps and 3 pipeline stages). A core reset of the
specification's minimum length (64 cycles of ``clk``) therefore ends with
every flag low. The branch terms that such an engine loads during the drain
are loaded again at the first step of its next block, before any step that
writes a survivor row, and the notice fields that it leaves are read only with
``tb_valid``, which the survivor writer holds low in reset. A core reset of
12 cycles or less at the pin trips the bound check, and 13 cycles do not.

Two survivors load a register in more cycles than needed. The traceback takes
``map_engine`` only while ``map_run`` is high, which follows a cycle of
``row_run``, so loading it in every cycle changes nothing (mutant 92). The
traceback takes ``tb_word_valid`` only with ``tb_valid`` and a matching
``tb_engine``, so loading it between notices changes nothing at the top
(mutant 105). The change is seen at the tile's port, so only the traceback's
use of the field makes it harmless.

Answers
-------

The proofs (``make mutant-proofs``) apply each mutant by hand, from a sed
script in ``tests/cases``, to a copy of its unit under ``build/mutants``, and
prove the copy equal to the unit with Yosys (``equiv_make``, ``equiv_simple``
and ``equiv_induct``, in ``scripts/mutant_proof.tcl``), outputs and every
register and wire of the same name. For mutant 92, ``map_engine`` itself is
left out of the match, and its readers must still prove equal. A proof passes
on its exit status (``equiv_status -assert``, so an undecided cell fails) and
on its own log line.

The bound checks are in ``tb/npml_lane_checks.sv``. The sign-off bench takes
no bound module. A copy of the configuration with the file among the bench's
files fails the design check with "2 places where the bench reaches inside
the design: tb/npml_lane_checks.sv:61 bind npml_engine,
tb/npml_lane_checks.sv:62 bind npml_traceback". The checks are therefore
listed only in ``tb/npml_lane.f`` for the four-state run, and ``make
bench-checks`` builds the lane bench with them and runs all 12 bench runs.
They could not count in the sign-off's mutant check in any case, because its
mutated design (``mutants/mutated.v``) is one flat module that no bind
reaches.

========  ===============================  ===================================  =================================================  =========================
Mutant    Place                            Change                               Answer                                             Result
========  ===============================  ===================================  =================================================  =========================
1         ``npml_engine_acs``, line 28,    bit 2 of the difference stuck at 0   proof ``mutant_acs_difference_bit2``               equal, 1,046 cells
          ``u_tile5``, engine 2, state 1
8         ``npml_tile_schedule``, line 49  ``ahead_sum[1]`` stuck at 1 in the   proof ``mutant_schedule_sum_bit1``                 equal, 107 cells
          (``u_tile4``)                    compare with the period
20        ``npml_feeder``, line 39         bit 3 of the remainder stuck at 0    proof ``mutant_feeder_remainder_bit3``             equal, 452 cells
21        ``npml_tile``, line 94           ``engine_rst_n[0]`` of ``u_tile3``   assertion in ``npml_engine_checks``: a reset       passes in every run
                                           stuck at 1                           ends 11 or more cycles after the last row
90        ``npml_engine``, line 55         ``phase != 3'd7`` stuck at 1         assertion in ``npml_engine_checks``: a running     passes in every run
          (``u_tile3``, engine 2)                                               engine gets a row after step 7
92        ``npml_traceback``, line 277     ``map_engine`` loaded in every       proof ``mutant_traceback_map_engine``              equal, 1,128 cells
          (position 6)                     cycle                                (``POSITION`` 6)
105       ``npml_survivor_writer``,        ``tb_word_valid`` loaded in every    assertion in ``npml_traceback_checks``: word       passes in every run
          line 120 (``u_tile2``)           cycle                                valid bits change only with a notice
========  ===============================  ===================================  =================================================  =========================

Each answer fails on a bad input kept in ``tests/cases``:

==========================================  ==========================================  =================================================
Check                                       Bad input                                   Failure
==========================================  ==========================================  =================================================
proofs of combinational mutants             ``mutant_feeder_remainder_bit0.sed``        ``block_start`` unproven (451 of 452 cells
                                                                                        proven)
proof of mutant 92                          ``mutant_traceback_map_engine_held.sed``    ``block_end`` and ``block_valid`` unproven
                                            (``map_engine`` never loaded)               (5 of 1,116 cells)
engine reset drain                          ``bench_checks_short_reset.args``           "engine reset ends 9 cycles after its last row"
                                            (a core reset of 8 cycles)
running engine fed                          ``bench_checks_idle_engine.sed`` (window    "running engine gets no row after step 7"
                                            reader gives each block one row)
notice fields taken with ``tb_valid``       ``bench_checks_notice_ignored.sed``         "word valid bits of engine 0 change without a
                                            (every engine takes every notice)           notice"
==========================================  ==========================================  =================================================

Runs
----

The record was written before its targets had run. Both ran as they stood and
passed. The proof target then got two changes: each proof's log line is
checked on its own, where one ``grep`` over all logs had passed if any of them
held the line, and ``THREADS`` and ``FLOW_HOME`` have defaults, so that the
file also runs alone (``make -f scripts/mutants.mk``). The figures below are
from the runs after the change.

=====================================  ======================================================  ==========
Run                                    Result                                                  Time
=====================================  ======================================================  ==========
``make mutant-proofs THREADS=4``       4 proofs pass, both bad copies fail                     37 s
``make bench-checks THREADS=4``        12 runs pass with the checks, all 3 bad inputs fail     10 min 49 s
bound checks at 9 and 12 engines       24 runs pass                                            8 min 41 s
``make four-state THREADS=4``          ``BENCH PASS`` with the checks bound, fails without a   23 s
                                       reset
sign-off bench, ``-j 4``               ``PASS bench 16 of 16 items passed``                    1 min 48 s
sign-off mutants, ``-j 3``             26 of 30 and 17 of 20 caught                            26 min 24 s
=====================================  ======================================================  ==========

The runs at 9 and 12 engines were made by hand, with the sizing package
copied as ``scripts/bench_at_size.sh`` does and ``tb/npml_lane_checks.sv``
added to the bench's files. The four-state run with the idle-engine window
reader in place of the unit fails on "running engine gets no row after step
7", so the four-state simulator does elaborate the binds. The sign-off's
mutant check ran at three jobs, because the first proof run went beside it on
a fourth thread.

======================  ==========================  ==========
Draw                    47f9e3e, first draw         This run
======================  ==========================  ==========
All modules (bar 26)    26/30                       26/30
Control logic (bar 14)  17/20                       17/20
======================  ==========================  ==========

The counts do not move, because the answers add nothing that the sign-off
bench runs. The sign-off's own proof, which would replace such mutants, does
not finish on the flat top.

Not checked
-----------

The proofs were run at 8 engines only, the committed size. The arguments for
mutants 1, 8 and 20 hold at 9 and 12 engines as well (W of 2 and 1, periods of
144 and 96 slots). The bound checks have not been run on netlists, and the
tile's sign-off was not run again, because its bench runs are unchanged.

The tile's draw
---------------

The tile's own mutant check draws its 30 and 20 mutants inside ``npml_tile``
and runs them through the lane bench, so every tile carries the mutant. In
``signoff-2`` and ``release-1.0`` it caught 28 of 30 and 20 of 20, with two
survivors that the record above had not answered::

   note: survivor 9 (all): rtl/npml_tile.sv:94: engine_rst_n[0] stuck at 1
   note: survivor 13 (all): rtl/npml_engine_acs.sv:108: g_engine[0].u_engine.branch_erased stuck at 0 as the condition of 'pick[a] <= '0;', in the logic of g_engine[0].u_engine.u_acs.pick

Mutant 9 is mutant 21 of the top's draw in every tile at once, and the same
reset-drain assertion answers it.

Mutant 13 was a gap in the bench. An erased step must add no branch metric.
With the mutant, one state's paths in engine 0 get the branch metric of a zero
sample at every erased step, so the last decision before an erased word moves
wherever that state was best by a smaller margin. The mutant touches one of
the four ``pick`` registers only. To find which states the gaps run missed,
a copy of the unit took the state from a plusarg, and a copy of the bench
forced it on in engine 0 of every tile. The gaps run as it stood caught states
0 and 2 (2 errors each) and missed states 1 and 3. Tries of one more erasure
segment, 70% valid, gave these error counts:

=====  =====  =====  ============  ============
Alpha  Noise  Slots  State 1       State 3
=====  =====  =====  ============  ============
0.25   6      900    0             0
0.25   16     900    1             0
0.5    16     900    1             0
0.5    24     900    1             0
0.75   24     2000   0             4
0.9    16     2000   1             1
0.1    16     2000   150           2
=====  =====  =====  ============  ============

Once a decision differs, the taps adapt on it and the later words differ too,
which gives the 150. The gaps run now ends with 2,000 slots of random
erasures at alpha 0.1 and noise 16 (commit 494c365). The tile's mutant check
on that bench, ``signoff run signoff/npml_tile.toml -j 8 --only
lock,design,bench,mutants`` (run ``mutants-tile``, 5 min), catches mutant 13
in ``test=gaps``::

   PASS  mutants      2 of 2 items passed, 278 s
           note: survivor 9 (all): rtl/npml_tile.sv:94: engine_rst_n[0] stuck at 1

======================  ============================  ==============
Tile draw               ``signoff-2``, 0300074        ``mutants-tile``
======================  ============================  ==============
All modules (bar 26)    28/30                         29/30
Control logic (bar 14)  20/20                         20/20
======================  ============================  ==============

``make bench-checks`` builds two more copies of the unit, with the erased
pick left on for state 1 and for state 3 in every engine, and needs the gaps
run to fail on each ("1 of 48 decisions differ" and "3 of 48 decisions
differ"). Every engine carries these copies, so the part of the run from
before the change already fails on them. Only ``mutants-tile`` shows the new
segment at work on one engine.

Register clock gating
---------------------

With the load-enable registers behind clock gates the RTL changed in most
units, so the top's draw changed too. On the gated RTL (commits up to
f749471), ``signoff run signoff/npml_lane.toml -j 6 --only
lock,design,bench,coverage,mutants --out build/signoff/lane_mut1`` (run
``mutants-gated``, 24 min)::

   PASS  mutants      2 of 2 items passed, 1144 s
           note: survivor 2 (all): rtl/npml_engine_acs.sv:28: bit 2 of 'x - y' stuck at 0 in 'difference < 0', ...
           note: survivor 10 (all): rtl/npml_tile_schedule.sv:49: u_tile4.u_schedule.ahead_sum[1] stuck at 1 in 'ahead_sum >= (SLOT_BITS+1)'(PERIOD)', ...
           note: survivor 20 (all): rtl/npml_feeder.sv:39: bit 3 of 'slot_next % SLOT_BITS'(WORDS)' stuck at 0 in '(slot_next % SLOT_BITS'(WORDS)) == '0', ...
           note: survivor 21 (all): rtl/npml_tile.sv:94: u_tile3.engine_rst_n[0] stuck at 1
           note: survivor 91 (control): rtl/npml_engine.sv:56: 'phase != 3'd7' stuck at 1, in the logic of u_tile3.g_engine[2].u_engine.sample_valid

======================  ============================  ==================
Top draw                ``signoff-3``, 92bbbdc        ``mutants-gated``
======================  ============================  ==================
All modules (bar 26)    26/30                         26/30
Control logic (bar 14)  17/20                         19/20
======================  ============================  ==================

Survivors 2, 10, 20 and 21 are those of release 1.0, answered as above. No
survivor lies in a gated group or in a gate's enable.

Survivor 91 is new to the draw. It keeps ``sample_valid`` set once the
engine's first row has loaded. At 8 engines every engine is fully loaded, so a
new row loads exactly in the cycle after phase 7 and ``sample_valid`` never
falls while the engine runs, and a core reset clears it. The mutant's next
``sample_valid`` differs from the RTL's only in a cycle with the engine out of
reset, ``sample_valid`` set, ``phase`` at 7 and no row loading. The bound
check "running engine gets no row after step 7" in ``tb/npml_lane_checks.sv``
fails in exactly that cycle, and ``make bench-checks`` runs every bench run
with it bound to every engine and needs it to fail on a copy of the window
reader that skips a row (``bench_checks_idle_engine``). So on every bench run
the mutant is equal to the RTL from cycle 32 on, where the check starts. The
first 32 cycles, in which the first reset wave passes the tiles, are not
judged. This answers it on the bench's own traces, not by a proof over all
inputs: the unit proof steps
every flop on one clock and can't read the engine, whose registers now stand
behind clock gates.

The traceback's proofs of release 1.0 (map_engine loaded in every cycle, and
never) left ``make mutant-proofs``. Their survivor is not in the new draw, and
the proof can't read the traceback's clock gates. With an exact gate model in
a trial (a latch and an AND, every flop stepped from its own clock by Yosys's
``clk2fflogic``), the moved case was unproven at ``block_end``,
``block_valid``, ``pair_end`` and one bit of ``chunk``. Whether that mutant
would change an output of the gated traceback is not known.

12-engine derivative
--------------------

The derivative's sign-off (run ``signoff-12e``) draws its mutants from the same
RTL elaborated at 12 engines, so its draws are new. The tile's check caught 28
of 30 and 19 of 20, and the top's 26 of 30 and 18 of 20. Neither level
replaced a survivor by proof, and the top's proofs had not finished after 15
minutes. The notes of the two reports::

   npml12_tile
           note: survivor 7 (all): rtl/npml_engine_whiten.sv:61: bit 0 of a constant inverted in '19'(scaled_sample) - prediction', in the logic of g_engine[8].u_engine.u_whiten.prediction_sum (Yosys's $sub, pin A, bit 0 of 17)
           note: survivor 10 (all): rtl/npml_tile.sv:94: engine_rst_n[0] stuck at 1
           note: survivor 109 (control): rtl/npml_engine.sv:56: 'phase != 3'd7' stuck at 1, in the logic of g_engine[8].u_engine.sample_valid
   npml12_lane
           note: survivor 8 (all): rtl/npml_window_writer.sv:79: 'next_phase == PHASE_BITS'(word)' stuck at 0, in the logic of u_tile4.u_window_writer.capture
           note: survivor 9 (all): rtl/npml_tile_schedule.sv:49: u_tile4.u_schedule.ahead_sum[1] stuck at 1 in 'ahead_sum >= (SLOT_BITS+1)'(PERIOD)', ...
           note: survivor 21 (all): rtl/npml_tile.sv:94: u_tile3.engine_rst_n[0] stuck at 1
           note: survivor 25 (all): rtl/npml_engine_acs.sv:28: bit 2 of 'x - y' stuck at 0 in 'difference < 0', ...
           note: survivor 91 (control): rtl/npml_engine.sv:56: 'phase != 3'd7' stuck at 1, in the logic of u_tile3.g_engine[2].u_engine.sample_valid
           note: survivor 92 (control): rtl/npml_engine.sv:82: 'phase == 3'd7' stuck at 1, in the logic of u_tile2.g_engine[10].u_engine.sample_last

Six survivors lie where release 1.1's did, and their answers hold at 12
engines. The rotation period of 96 slots is a multiple of 4, and the ACS
compare still reads only the sign of the difference, so both proofs pass
(113 and 1,046 cells). Every engine is still fully loaded and drains as
before, so the reset-drain and running-engine assertions pass in all 12 runs
at 12 engines and still fail on their bad inputs.

The other three are new, and each changes its unit's outputs. The bench does
not show them because the change is rare or is absorbed further down the
chain, so each is answered by a check of its unit against the specification,
bound in ``make bench-checks`` from ``tests/npml_unit_checks.sv``, which passes
in every run and fails on a copy of the unit with the mutant in every
instance. Their answers therefore count in neither draw, as for release 1.1's
bound checks.

=====  ======  ===========================  ======================  ======================================  ==================
Level  Mutant  Place                        Change                  Answer                                  Result
=====  ======  ===========================  ======================  ======================================  ==================
tile   7       ``npml_engine_whiten``,      bit 0 of the scaled     assertion in ``npml_whiten_checks``:    passes in every
               line 61, engine 8            sample set              state terms follow the specification's  run, fails on the
                                                                    z                                       copy
tile   10      ``npml_tile``, line 94       ``engine_rst_n[0]``     reset-drain assertion in                passes in every
                                            stuck at 1              ``npml_engine_checks``                  run
tile   109     ``npml_engine``, line 56,    ``phase != 3'd7``       running-engine assertion in             passes in every
               engine 8                     stuck at 1              ``npml_engine_checks``                  run
top    8       ``npml_window_writer``,      last window row never   assertion in                            passes in every
               line 79, ``u_tile4``         staged                  ``npml_window_writer_checks``: each     run, fails on the
                                                                    row written holds its block's samples   copy
top    9       ``npml_tile_schedule``,      ``ahead_sum[1]`` stuck  proof ``mutant_schedule_sum_bit1``      equal, 113 cells
               line 49, ``u_tile4``         at 1
top    21      ``npml_tile``, line 94,      ``engine_rst_n[0]``     reset-drain assertion                   passes in every
               ``u_tile3``                  stuck at 1                                                      run
top    25      ``npml_engine_acs``, line    bit 2 of the            proof ``mutant_acs_difference_bit2``    equal, 1,046 cells
               28, ``u_tile5``, engine 2,   difference stuck at 0
               state 1
top    91      ``npml_engine``, line 56,    ``phase != 3'd7``       running-engine assertion                passes in every
               ``u_tile3``, engine 2        stuck at 1                                                      run
top    92      ``npml_engine``, line 82,    ``phase == 3'd7``       assertion in                            passes in every
               ``u_tile2``, engine 10       stuck at 1 in           ``npml_engine_done_checks``: done       run, fails on the
                                            ``sample_last``         comes B + 3 cycles after the block      copy
                                                                    start and in no other cycle
=====  ======  ===========================  ======================  ======================================  ==================

Whitening (tile mutant 7)
~~~~~~~~~~~~~~~~~~~~~~~~~

The scaled sample 512 y has nine zero bits at the bottom, and the mutant sets
bit 0, which adds 1 to the whitening sum. z = rnd((512 y - P) / 128) then
moves by one quarter-LSB where the prediction P = p1 y(n-1) + p2 y(n-2) is 65
modulo 128, and a branch metric moves only where that step also lies on a
rounding edge of E / 8. The unit proof of the copy leaves 31 of 250 cells
unproven, on ``prediction_sum`` and ``z_offset``. In the draw the mutant sits
in engine 8 of each tile, and all 12 runs passed. With the copy in every
engine and assertions off, 4 of the 12 runs fail on decisions at 12 engines
and 3 at 8 (table below), so the change is reached, only too seldom for one
engine in twelve.

``npml_whiten_checks`` forms z from the unit's own samples and taps by the
specification's formula, with both older samples zero at the block start, and
compares z + 68 - c1 lambda(s) with each of the four state terms. On the copy
it fails at 6,940 ns in the workload run, with every term one above the
specification's (152, 88, 24 and 8,152 against 151, 87, 23 and 8,151).

Window writer (top mutant 8)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The window writer writes a block's rows in pairs, one pair a cycle from its
warm-up word on, and rows whose pair comes after their word has passed wait
in staging registers. The mutant never stages the block's last row (row
6W + 5, merge samples 16 to 23), so that row is written from the staging
register that last held row 5 (payload samples 16 to 23 of the same block).
Every block of ``u_tile4`` then runs its last 8 merge steps on the wrong
samples. Its end state and last survivor row change, but the traceback
follows 16 merge steps on the right samples before it reaches the payload,
and in the bench's traffic the survivors have merged by then. With the copy
in all eight tiles and assertions off, all 12 runs still pass, at both sizes.

``npml_window_writer_checks`` keeps each block word as it passes the writer
and compares every row written with the block's samples, at the macro and
address that the window map gives. Rows whose word passed before a core reset
are not judged. On the copy it fails at the first judged write of the last
row (row 11 at 12 engines, row 23 at 8).

Engine done (top mutant 92)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the mutant, ``sample_last`` no longer waits for step 7, so the engine's
done output is high in all 8 steps of the block's last row. The survivor
writer's row counter steps only with ``surv_valid``, which still comes at
step 7 alone, so the survivor rows do not change, but the block-done notice
goes out in 8 cycles. The traceback keeps the fields of the latest notice of
each engine and takes them from N + B + 19, after the last of the 8 (N + B +
11 for engine 10), so the first 7 are overwritten unused. No other engine of
``u_tile2`` finishes in those 7 cycles (engine 9 finishes 9 cycles earlier
and engine 11 8 cycles later), so no notice fields are ORed together in the
survivor writer. The RTL's own assertions do see the mutant ("engine 10 is
done without its last row" in the survivor writer, and the traceback's
assertion that no notice comes for a pending engine), but the sign-off's
mutated design carries no assertions.

The change is harmless only where no other engine finishes in the 7 cycles
before the engine's own notice. That holds for every engine at 8 engines, and
for every engine but engine 0 at 12, where engine 11 finishes 3 cycles before
engine 0 of the next rotation. The copy in every engine shows this with
assertions off: at 12 engines the gaps run fails with erased words of engine
11's blocks sent valid ("slot 569 (block 569, word 0): out_valid 1 expected
0"), because engine 0's valid bits are ORed into engine 11's notice, and at 8
engines all 12 runs pass.

``npml_engine_done_checks`` holds the unit's done output to the cycle in which
its block ends, B + 3 cycles after the block start, and to no other cycle. On
the copy it fails in the first step of a block's last row, in the same cycle
as the survivor writer's assertion, so that run goes on past the first error
(``+verilator+error+limit+20``).

Bad inputs and runs
~~~~~~~~~~~~~~~~~~~

Before this change ``make npml12-mutant-proofs`` failed on its own bad copy:
with W = 1 the feeder's remainder is always zero, so clearing its bit 0
changes nothing, and the copy was proven equal ("proof passed a mutant that
changes the feeder"). That copy now runs at 8 engines only, and a copy with
bit 0 set, whose feeder never starts a block, is the bad copy at both sizes.
Every answer fails on a bad input kept in ``tests/cases``:

====================  ==========================================  ========================================  ======================
Check                 Bad input                                   Failure at 12 engines                     At 8 engines
====================  ==========================================  ========================================  ======================
proofs                ``mutant_feeder_remainder_bit0_high.sed``   ``block_start`` unproven (451 of 452      the same, and as
                      (no block ever starts)                      cells proven)                             before with bit 0
                                                                                                            cleared
engine reset drain    ``bench_checks_short_reset.args``           "engine reset ends 9 cycles after its     the same
                                                                  last row"
running engine fed    ``bench_checks_idle_engine.sed``            "running engine gets no row after step    the same
                                                                  7"
notice fields taken   ``bench_checks_notice_ignored.sed``         "word valid bits of engine 0 change       the same
with ``tb_valid``                                                 without a notice"
erased step, states   ``bench_gaps_erased_state1.sed`` and        "1 of 48 decisions differ" in both        "1 of 48" and "3 of 48
1 and 3               ``_state3.sed``                                                                       decisions differ"
whitening             ``bench_checks_whiten_sample_bit0.sed``     "state terms fec00600b0098 differ from    "state terms
                      (mutant 7 in every engine)                  the specification's whitening,            fa37e23f9400c differ
                                                                  feb805c0ae097"                            ..."
window rows           ``bench_checks_window_last_row.sed``        "window row 11 of engine 10 differs from  "window row 23 of
                      (mutant 8 in every tile)                    its block's samples or address"           engine 7 differs ..."
engine done           ``bench_checks_done_last_row.sed`` (mutant  "engine done is 1 where its block end is  the same
                      92 in every engine)                         0"
====================  ==========================================  ========================================  ======================

The copies of the new mutants, run with their assertions off, give these bench
results:

==========================  ==================================  ==============================
Copy, every instance        12 engines                          8 engines
==========================  ==================================  ==============================
whitening (mutant 7)        workload 4, gaps 6, taps 1 and      workload 7, gaps 6 and
                            saturate 3 errors, 8 runs pass      saturate 2 errors, 9 runs pass
window writer (mutant 8)    all 12 runs pass                    all 12 runs pass
engine done (mutant 92)     gaps 2,790, saturate 6 and          all 12 runs pass
                            reset_both 12 errors, 9 runs pass
==========================  ==================================  ==============================

The runs, on the work tree over 575c8e4 with other jobs on the machine:

==========================================  ====================================  ================
Run                                         Result                                Time
==========================================  ====================================  ================
``make npml12-mutant-proofs``               3 proofs pass, the bad copy fails     3 s
``make mutant-proofs``                      3 proofs pass, both bad copies fail   4 s
``make npml12-bench-checks THREADS=4``      12 runs pass with every check, all 8  32 min 21 s
                                            bad inputs fail
``make bench-checks THREADS=3``             12 runs pass with every check, all 8  28 min 4 s
                                            bad inputs fail
unit proof of the whitening copy, by hand   31 of 250 cells unproven              1 s
unit proof of the feeder copy with bit 0    equal, 452 cells                      1 s
cleared, 12 engines, by hand
copies of mutants 7, 8 and 92, 12 runs      as in the table above                 4 min 16 s (12),
each with ``+verilator+noassert``                                                 1 min 49 s (8)
==========================================  ====================================  ================

What was not checked
~~~~~~~~~~~~~~~~~~~~

The sign-off was not run again. The answers add nothing that the sign-off
bench runs, so both draws keep their counts (28 of 30 and 19 of 20, 26 of 30
and 18 of 20). Mutants 7 and 8 were simulated only as copies in every
instance, not in the one instance that the draw mutated. That mutant 92 in
engine 10 alone changes no output rests on the schedule above and on the
sign-off's 12 runs, not on a proof. The unit checks are not in the four-state
run, whose file list is part of the locked testbench, and they have not run
on netlists or at 9 engines.

Control mend
------------

The mend of the held configuration (run ``signoff-6``) brought a new
survivor into the control draw of both tops: ``core_in_reset`` inverted in
the new load condition, ``state == CONFIG_BLOCKED && core_in_reset``. The
copy loads a waiting write while the earlier transfer is still pending, so
the core could take a value that changes under it, but the last value is the
same and no bench output differs. It is answered like the derivative's new
survivors, by a bound unit check that counts in neither draw.

=====  ======  ===========================  ======================  ======================================  ==================
Level  Mutant  Place                        Change                  Answer                                  Result
=====  ======  ===========================  ======================  ======================================  ==================
top    106     ``npml_control``, line 271   ``core_in_reset``       assertion in                            passes in every
                                            inverted in the load    ``npml_control_hold_checks``: the held  run, fails in
                                            of a waiting write      registers change only in control        ``clock_stop`` on
                                                                    reset, with no transfer pending, or     the copy
                                                                    once the core reset is seen
=====  ======  ===========================  ======================  ======================================  ==================

``make bench-checks`` passed at 8 engines (05:19 to 05:40) and at 12 (05:40
to 06:02) with the check, all 12 runs and all 9 bad inputs, while the
sign-off ran beside it. The mutant is survivor
106 in the draw at 8 engines and 108 at 12, where the draws keep 26 of 30 and
take 18 and 17 of 20 (19 and 18 before).
