Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it. A second reading of the plan added the
cases S1 to S4, the change of the clock spine's layer when the top was
first routed was reviewed as case S5, and the register clock gating of
release 1.1 as cases G1 to G5. The 12-engine derivative of release 1.2 was
reviewed as cases H1 to H5, which have a section of their own. Each row gives
the failing case, its severity, the fix now in the specification and the test
or run that covers it. Bench runs are named by
their plusargs in the testbench ``tb/npml_lane_tb.sv``.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At 12 engines a tile finishes a block every 8 cycles with 9 survivor
       rows. A traceback of one row a cycle needs 9 cycles and falls one cycle
       behind with every block.
     - high
     - The traceback reads both survivor macros each cycle, two rows a cycle,
       so a block takes 5 of its 8 cycles (8 of 16 at 9 engines, 11 of 24 at
       8).
     - ``+test=workload`` (at least 2,000 blocks, prints
       ``FIGURE decisions_per_cycle``) and the traceback's assertion that
       every block is ready before its bus slot.
   * - R2
     - Engines started exactly 8 cycles apart cross row boundaries together
       and ask one window macro for six rows in a cycle.
     - medium
     - Engine e starts e div 2 cycles late, which gives each pair a cycle of
       its own modulo 8 and puts its two engines on opposite macros.
     - The tile's assertions of at most one read and one write per macro port
       and cycle and of no read before write, active in every run.
   * - R3
     - A tap latch loaded with the next block's first payload word changes the
       taps of the last steps of the block still running.
     - medium
     - The tap set is taken once per block and travels with the block through
       the engine pipeline.
     - ``+test=taps`` with STEP at 15, compared exactly with the model.
   * - R4
     - At 10 engines one output word comes from two blocks on two tiles.
     - medium
     - Only 8, 9 and 12 are supported.
     - The tile's elaboration assertion on ``ENGINES`` and the testbench's
       check of it.
   * - R5
     - A block that waited for its merge word broke the latency after a long
       gap, and the last word of a stream never left.
     - high
     - Every cycle is a slot, and an invalid slot is an erased word that
       leaves at the fixed latency with ``out_valid`` low.
     - ``+test=gaps`` (gaps of 1, 7 and 300 cycles and a stopped stream,
       exact latency).
   * - R6
     - A free-running 12-bit word count wraps at 4,096, which no rotation
       period divides, and gives a block to a busy engine.
     - high
     - The feeder numbers slots modulo the rotation period.
     - ``+test=workload`` past 4,096 slots, and the tile's assertion that no
       engine is given a block while it runs one.
   * - R7
     - After reset block 0's warm-up rows were never written, so unknown
       samples reach word 0, and a block -1 would emit a phantom word.
     - medium
     - Samples of erased words are zero, block 0's warm-up counts as erased,
       and no block whose payload precedes slot 0 runs.
     - The four-state simulator run from reset with no unknown on a control
       output, gate-level runs from random and all-ones starts, and
       ``+test=reset_core``.
   * - R8
     - With a branch-metric bound of 511 the four sums at one state can differ
       by 1,000, and a 10-bit modulo compare picks the larger.
     - medium
     - The branch metric is a square table of a difference clamped to 31,
       bounded by 240, so sums differ by at most 480.
     - ``+test=saturate`` with full-scale samples, and the engine's assertion
       on every compared difference.
   * - R9
     - After ``rst_n`` alone the feeder sent words before the first tap set
       came back, and the control side accepted transfers while the core was
       in reset.
     - medium
     - The feeder erases words until the first tap set arrives. Core-backed
       accesses end with ``pslverr`` during a core reset, and the held
       configuration is sent again after it.
     - ``+test=reset_core``, ``+test=reset_ctrl``, ``+test=reset_both`` and
       ``+test=reset_crossing``.
   * - R10
     - An engine needs at least 5,000 cells, so 12 engines give about 67,000
       cells a tile, and a squarer after the older decision's select leaves
       no room for wire.
     - high
     - The engine count comes from the first synthesis. After the older
       decision's select there is only a constant select, a subtraction, a
       clamp and a 32-entry table.
     - The first synthesis report per unit at 12 engines, and the placed
       tile's worst paths at the slow corner (runs/).
   * - R11
     - With the whole-domain skew on every tile boundary, stream and macro
       inputs need hold padding of 7 to 9% of cell area.
     - high
     - A local skew budget of 30 ps between neighbour tiles and between a
       tile and its macros, one spine tap per tile position, and tile port
       budgets derived from it.
     - Flat timing at FF after the first full pass, and the hold-buffer area
       script.
   * - R12
     - A 700 um trunk on M5 with the default wire estimate takes up to 500 ps,
       and the plan counted 32 macro clock pins where there are 64.
     - medium
     - The clock spine is a buffered tree of double-width wires on M6 and M7
       along the band, with one tap per tile position (case S5), and
       insertion is split as 320 ps top, 280 ps tile and 50 ps margin.
     - The skew and insertion script on the first clock tree, in flat timing.
   * - R13
     - Sign-off takes up to 6 mW a macro from the Liberty against the 2 mW
       that the grid plan assumed.
     - medium
     - Each macro port's clock is gated by its enable, and the band's straps
       are sized for 6 mW a macro.
     - Sign-off power and drop at the top, and the macro-power script.
   * - R14
     - M5 straps cross the macros' M4 rails but run parallel to M7, so the
       macros never reach M7 to M9.
     - medium
     - The band's grid adds M6 straps, bumps lie along the band at most 50 um
       apart, and the drop is shared as 0.5% tile and 2.5% top.
     - Sign-off grid and drop at both levels.
   * - R15
     - With ``scan_en`` constant in the flow, shift paths are never repaired
       for hold.
     - medium
     - The flow's constraints leave ``scan_en`` free, and the sign-off modes
       hold it by case analysis.
     - Sign-off slack in mode ``shift`` at FF, and the scan shift simulation.
   * - S1
     - The CDR stops ``clk`` while it holds ``rst_n``. No edge carries the
       reset east, so a tap read waits for a stopped domain and the APB hangs.
     - high
     - The control block synchronizes ``rst_n`` on ``pclk`` itself, shows it
       in STATUS.0 and ends core-backed accesses with ``pslverr`` while it is
       asserted.
     - ``+test=clock_stop``: a TAPS read with ``clk`` stopped and ``rst_n``
       low ends with ``pslverr``.
   * - S2
     - A reset synchronizer's asynchronous assertion reaches synchronous-reset
       registers, so part of a held configuration clears one cycle before the
       rest while the core samples it.
     - medium
     - Each reset synchronizer ends in two plain flip-flops, so its output is
       synchronous in both edges. The minimum reset lengths include them.
     - ``+test=reset_crossing`` (``presetn`` in each cycle of a transfer) and
       the sign-off crossings check.
   * - S3
     - Notices of engine 11 and of the next engine 0 come 3 cycles apart, and
       a traceback of 5 cycles a block loses one of them once a rotation.
     - high
     - Each traceback starts at a fixed offset from the block's nominal
       start, so starts are exactly 8W cycles apart.
     - ``+test=workload`` and the traceback's assertion that every block is
       ready before its bus slot.
   * - S4
     - At 9 engines a pair's engines start 16 cycles apart, two rows, so both
       need the same window macro in every shared cycle.
     - medium
     - At 9 engines the macros of odd engines are swapped in the window and
       survivor maps.
     - The tile's port assertions in the bench built at 8, 9 and 12 engines
       (``make test-sizes``).
   * - S5
     - A trunk along the strip on M7 runs against the kit's direction for
       that layer (vertical), which the router does not draw, and one
       unrepeated 880 um line of it reads about 90 ps from end to end, most
       of the local budget between neighbours.
     - medium
     - The spine runs along the strip on M6, whose resistance equals M7's,
       as a buffered binary tree from the middle of the strip to one tap per
       tile position, at double width and spacing. M7 takes the drops.
     - Flat timing of ``route-lane``: skew and insertion over the whole
       domain and the local budget by position (``make flat-timing``).
   * - G1
     - The first estimate of the saving counted every load-enable flop as
       stopped in every cycle. At 8 engines the window writer's ports load
       in 12 of 24 cycles and the traceback's stages in 11 or 12 of 24, and
       narrow groups stay ungated, so the lane lands near 411 to 415 mW, not
       405.
     - high
     - The saving is derived group by group as (1 - enable duty) times the
       flops' clock-pin power, with the duties read from the release 1.0
       workload, and the lane's target is 415 mW.
     - Sign-off power of both levels by class, before and after, beside the
       derivation in the specification (``runs/signoff-4.rst``).
   * - G2
     - In mode ``shift`` the timer passes no clock through a gate whose test
       enable is held at 1, so about 26,000 of the 85,644 core sinks would be
       unclocked and their shift hold unchecked.
     - high
     - The shift constraints hold ``scan_en`` at the scan flops' SE pins,
       found by query, and leave the gates' test enable free.
     - Sign-off slack in mode ``shift`` at FF at both levels, and flat
       timing's count of registers reached by a clock against all registers
       in both modes (``make flat-timing``, which also fails with one tile's
       survivor-term gates passing no clock).
   * - G3
     - The wrapper's x1 gate takes 93 ps at SS into 11.5 fF, which would
       put a gated tile flop near 675 ps of insertion and the domain's skew
       near 122 ps, and split a tile's port flops by about 41 ps against the
       30 ps local budget.
     - high
     - Before the tree is built each gate is copied on its own enable until
       no copy drives more than 24 flops, each copy stands among its flops
       and is sized for its load, and the tree takes the gates' clock pins as
       sinks ahead of the free flops by the gates' delay.
     - Flat timing's insertion, skew and local skew at SS and FF, and the
       table of gate loads and delays in ``runs/route-tile-3.rst``.
   * - G4
     - Three groups of the first list load every cycle: the engine's sample
       row, the ACS survivor assembly and the window reader's row registers.
       Gated by ``row_load`` or ``surv_valid``, they would whiten stale
       samples or write stale survivor bytes.
     - medium
     - The groups are taken from the release 1.0 netlist's load-enable
       registers, and registers that load every cycle stay on the free clock.
     - The release 1.0 testbench, unchanged, on the RTL and the netlists
       (sign-off bench and gatesim), and the specification's table of gated
       and ungated groups, which ``make checks`` holds the final netlists to.
   * - G5
     - Survivor terms and taps, loaded once a block, feed the engine's
       one-cycle candidate path. Launched about 93 ps late through an x1
       gate, that path would lose its margin, since the tile's worst setup
       slack was +9.8 ps.
     - medium
     - Gated flops arrive with the free ones (G3).
     - Sign-off setup at SS for the tile, and the worst paths launched from
       gated flops beside the free ones in ``runs/route-tile-3.rst``.

12-engine derivative
--------------------

The derivative builds the same RTL at 12 engines, signed off as
``npml12_tile`` and ``npml12_lane``. Its section of the plan was reviewed
against the requirements, the rest of the plan and the run records of
releases 1.0 and 1.1. The checks of H3 and H5, the trials and flat timing of
H4 on the flow's extraction, and CI with all four flows have run (runs
``route-12e``, ``route-12e-span`` and ``signoff-12e``). A run of all four
levels takes longer than a session, so the release commit is run one
configuration at a time with ``make signoff ENGINES=N``, and ``make signoff``
without an engine count still rebuilds all four. The 8-engine run of the first
candidate passed (``release-1.2``), but that commit loses a configuration
write that a core reset ends while it waits. The release runs of H2 are
therefore made again at the second candidate 31c7895, whose 8-engine run
passed and whose 12-engine run has not been made yet. All four levels gave
SIGNOFF PASS with the current control block in the working checkout
(``signoff-6``), and both tops again with their clock trees built to 10 ps
(``signoff-7``). Flat timing of H4 on the derivative's sign-off parasitics
then read 619.0 ps of insertion, 44.1 ps of skew and at most 18.0 ps of local
skew at SS.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The plan let a register stage into the window reader, survivor writer
       or traceback, since the budget of 196 cycles leaves 44 to spare. The
       specification, the model and the testbench fix the latency at exactly
       152 cycles at 12 engines (the tap loop at latency + 20, decisions
       checked at slot + latency), so a stage that moves it fails every bench
       run on the RTL, the netlists and the mutants.
     - high
     - The latency stays 152 cycles. A stage goes only where the block
       schedule has margin, and the specification derives every margin at 8
       and 12 engines with the stages that each path can still take. At 12
       engines the last survivor row of a block is written in N + 107 and read
       in N + 116.
     - The testbench, unchanged, at 12 engines on the RTL and both netlists
       in the ``npml12_lane`` sign-off, with its figure ``latency_cycles``
       held to the goal of at most 196, and the specification's schedule
       margins.
   * - H2
     - With ``make signoff`` building only the 8-engine lane and the
       derivative on targets of its own, no one ``make signoff`` run rebuilt
       every level, and CI ran the flow of two of the four levels, so the
       derivative could never count as signed off.
     - high
     - ``make signoff`` rebuilds and signs off all four levels from a clean
       checkout, the two tiles first and each top alone, and CI runs the flow
       of all four levels through detailed routing.
     - A clean ``make signoff`` that rebuilds all four levels and gives
       SIGNOFF PASS at ``npml_tile``, ``npml_lane``, ``npml12_tile`` and
       ``npml12_lane``, and CI running all four flows through detailed
       routing.
   * - H3
     - The own checks and documents held 8-engine counts. At 12 engines the
       hold-mux groups of the gating table change (window reader ``running``
       8 to 12 flops and ``word_valid`` 40 to 36, traceback ``end_state`` 128
       to 192, ``word_valid`` 192 to 96 and ``pending`` 64 to 96), and the
       identification value makes ``prdata[10]`` toggle, against the lane's
       allow list and the integration notes.
     - medium
     - Every figure that depends on the engine count is given for each
       configuration or as a formula of ``ENGINES`` and W, and each check is
       told which configuration it judges.
     - ``make checks`` and the other configuration-dependent checks on both
       configurations, each seen to fail on the other configuration's table,
       and the derivative's own allow list of constant read bits, taken from
       the interface's register map.
   * - H4
     - The insertion estimate of 600.9 ps and 40 ps for the longer spine left
       out the wider tile's longer tap wire and tree reach (about 7 ps) and a
       possible extra tree level for 39% more sinks. It lay within 5 ps of the
       650 ps limit, while two routes of one strip in release 1.0 differed by
       43 ps.
     - medium
     - A trial spine in the derivative's strip and a trial tree of the
       12-engine tile are measured before the outline is frozen, against a
       target of 620 ps at SS. The means are, in order, wider spine wires and
       repeater size and pitch, the tile's clock pin and tree depth, and an
       aspect nearer 4.5:1 within the locked area.
     - The split of release 1.1's insertion into feed, branches, tap and tile
       tree from its flat timing, the trial spine and tile tree figures, and
       flat timing of the derivative at SS and FF.
   * - H5
     - Hold buffers take 6.08% of the top's cell area at 8 engines, against
       the limit of 7%. At 12 engines the top has about 1,800 fewer flops
       while its hold padding at the tile ports stays, so the share rises and
       can pass 7%.
     - medium
     - The share is estimated again before the first tree, and the top's
       trees are evened out without growing hold repair, which grew from
       3.07% to 6.08% in release 1.1.
     - The hold-buffer area check at the derivative's top, with the hold
       buffers counted by path class in the run record.
