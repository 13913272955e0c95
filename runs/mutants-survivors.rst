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
