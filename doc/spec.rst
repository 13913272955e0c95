SASSARI-NPML specification
==========================

SASSARI-NPML is the noise-predictive maximum-likelihood (NPML) detector of one
112G PAM4 receive lane. It takes 48 equalized samples in every cycle of the
core clock and delivers 48 Gray-coded decisions in every cycle, with no
back-pressure. The sample stream is cut into overlapping blocks, and each block
is detected by one four-state trellis engine at one step per cycle. Eight
identical tiles of engines sit in one row. The top level around them registers
the input, feeds the stream, traces the decisions back, adapts the predictor
and hosts the control port.

This document is the reference for the RTL, the reference model and the
testbench. The ports and registers, as seen from outside, are specified in the
interface document. The floorplan and clocking are given in the floorplan
document.

Levels and names
----------------

============================  =================================================
Item                          Name
============================  =================================================
Top level                     module ``npml_lane``
Hardened partition            module ``npml_tile``, instances ``u_tile0`` (west)
                              to ``u_tile7`` (east), all R0
Sizing parameter              ``ENGINES`` in package ``npml_pkg``
Core clock                    ``clk``, 0.903 ns in mode ``func``
Control clock                 ``pclk``, 10 ns, asynchronous to ``clk``
Resets                        ``rst_n`` (core), ``presetn`` (control), active low
Modes                         ``func``, and ``shift`` (``scan_en`` high, both
                              clocks at 10 ns)
SRAM                          ``fakeregfile_128x64`` behind ``sram_1r1w_128x64``
============================  =================================================

The tile is instantiated without parameter overrides. Its position is given by
the input ``tile_id``, which the top ties to the instance number.

Sizing
------

``ENGINES`` is the number of engines in a tile, and the supported values are 8,
9 and 12. Any other value stops elaboration. With N = 8 x ``ENGINES`` engines
in the lane, a block carries L = 2304 / (N - 48) payload symbols, so that the
engines are exactly fully loaded.

=========  ===  ============  =======  ==========  =============  =============
ENGINES    N    Payload L     W        Block B     Window rows    Survivor rows
=========  ===  ============  =======  ==========  =============  =============
12         96   48            1        96          12             9
9          72   96            2        144         18             15
8          64   144           3        192         24             21
=========  ===  ============  =======  ==========  =============  =============

W = L / 48 is the payload in words, B = L + 48 is the block length in symbols,
and the rotation period is P = 8 x ``ENGINES`` x W slots, which equals B.

``ENGINES`` is set at build time by the define ``NPML_ENGINES`` and is 8
without it. The lane is released at 8 engines, the supported value whose
placed size comes nearest the planned 310,000 cells, and the planned size of
that lane is corrected to its placed 520,090 cells. The derivative is built
from the same RTL at 12 engines, the only supported value whose latency meets
the budget of 196 cycles (see Latency), and is signed off as ``npml12_tile``
and ``npml12_lane``.

.. table:: Cells of each configuration

   ===================  ============================  ============================
   Figure               8 engines (release 1.1)       12 engines
   ===================  ============================  ============================
   Tile, synthesized    53,228 cells, 7,339.7 um2     75,967 cells, 10,243.4 um2
   Tile, placed         59,227 cells                  82,657 cells
   Top, placed          46,274 cells                  46,315 cells
   Lane, placed         520,090 cells                 707,571 cells
   ===================  ============================  ============================

The 8-engine figures are those of the release 1.1 sign-off, and the 12-engine
placed figures those of the derivative's routed layouts (runs ``route-12e``
and ``route-12e-span``).
The 12-engine tile was synthesized with its register clock gates (``make
ENGINES=12 synth-tile``), and 12,216 of its cells are registers. The planned
figures were about 77,000 cells and 10,400 um2, scaled from the ungated
synthesis at 12 engines (83,243 cells, 11,025 um2) by what the gates saved at
8. The four extra engines cost 22,739 cells, about 5,700 an engine with its
share of the window reader and survivor writer, and the tile stays below the
110,000 synthesized cells that one level's sign-off fits on this machine. The
tile places at 1.09 times its synthesized cells (1.11 at 8 engines), and the
top at 1.77 times its own 26,235, so the planned size of the derivative is
corrected from about 735,000 placed cells to 707,571.

Ten engines would need one and a half words of payload, and eleven give no
whole payload. Seven need 336 samples of window for each engine, which exceeds
the 2,048 samples that a tile's two window macros hold.

Data formats
------------

=====================  =====================================================
Quantity               Format
=====================  =====================================================
Sample ``y``           8-bit two's complement, one LSB per code
Symbol level           index i in 0..3 stands for level 2i - 3, so
                       {-3, -1, +1, +3}; the ideal cursor is 16 LSB a level
Decision               Gray code of the index: 0 -> ``00``, 1 -> ``01``,
                       2 -> ``11``, 3 -> ``10``
alpha, ``p1``, ``p2``  10-bit two's complement, 9 fraction bits
                       (-1 to +511/512)
``Q1`` to ``Q3``       11-bit two's complement, 9 fraction bits
``c1`` to ``c3``       9-bit two's complement, in quarter-LSB units
Whitened sample ``z``  12-bit two's complement, quarter-LSB units
Branch metric          8-bit unsigned, 0 to 240
Path metric            10-bit unsigned, modulo 1024
=====================  =====================================================

Rounding is always half up: ``rnd(a / 2^k)`` is ``(a + 2^(k-1)) >>> k`` with
an arithmetic shift. Saturation to n bits clamps to the n-bit two's complement
range. Sums are formed exactly before each rounding, so their order is free.

Word slots and erasures
-----------------------

A word is 48 samples, and every core cycle after reset is a word slot.
``in_sample`` holds sample i at bits 8i+7 to 8i, sample 0 first in time. A slot
whose ``in_valid`` is low carries an erased word. The feeder forces the samples
of an erased word to zero, its steps have zero branch metrics, and its
decisions leave with ``out_valid`` low and ``out_decision`` zero.

The feeder numbers slots modulo P. The first slot after a core reset is slot 0
(see Resets). Slot numbers travel with the stream on ``sin_slot``, so every
tile and every traceback takes its schedule from the stream it sees.

Blocks
------

Block j of a rotation (j = 0 .. 8 x ``ENGINES`` - 1) starts its payload at
slot jW and runs on tile j mod 8, engine j div 8. Its B samples are, in order:

1. 24 warm-up samples: samples 24 to 47 of slot jW - 1 (modulo P);
2. L payload samples: all of slots jW to jW + W - 1;
3. 24 merge samples: samples 0 to 23 of slot jW + W.

Block sample n is trellis step n. The window rows of a block are its samples
in groups of eight: rows 0 to 2 are the warm-up, rows 3 to 6W + 2 the payload,
and rows 6W + 3 to 6W + 5 the merge. The survivor rows are the steps from 24 on
in groups of eight: row r holds steps 24 + 8r to 24 + 8r + 7, for
r = 0 .. 6W + 2.

A block sees one tap set, the one carried by the stream with its first payload
word (slot jW). A word's valid bit is taken from the stream with the word, and
the block keeps the valid bits of its W + 2 words.

After a core reset the engines are idle, and an engine starts only a block
whose first payload slot comes at or after slot 0. Block 0's warm-up slot was
never presented, so it counts as erased.

Engine
------

The engine runs the four-state trellis of the 1+alpha D target with a two-tap
noise predictor folded into the branch metrics. State s is the previous symbol
x(n-1). The transition from state s to symbol a at step n needs the two older
symbols u = x(n-2) and v = x(n-3) of the survivor that ends in s.

Whitening
~~~~~~~~~

::

   z(n) = rnd( (512 y(n) - p1 y(n-1) - p2 y(n-2)) / 128 )

Samples of erased words enter as zero. At steps 0 and 1 of a block, the samples
before the block enter as zero.

Branch metrics
~~~~~~~~~~~~~~

With lambda(i) = 2i - 3::

   E(a, s, u, v) = z(n) - 64 lambda(a) - c1 lambda(s) - c2 lambda(u) - c3 lambda(v)
   d             = clamp( rnd(E / 8), -31, +31 )
   BM            = floor( d^2 / 4 )

At a step whose sample belongs to an erased word, every branch metric is zero.
E fits 13 bits (``|z| <= 1536``, ``|c| <= 128``). d is in units of 2 LSB, and BM lies
in 0 to 240.

The bound matters to the add-compare-select. All four states can be reached
from any state in one step, so after any step the path metrics of the four
states lie within one branch-metric bound of each other (each is at most the
best metric plus one branch). The four sums that compete at one state can
therefore differ by at most 2 x 240 = 480, which is below 512, and a 10-bit
modulo compare orders them exactly.

Survivor symbols
~~~~~~~~~~~~~~~~

``pred(n, a)`` is the predecessor state chosen for state a at step n. The
survivor into state s at step n + 1 has u = pred(n, s) and
v = pred(n - 1, u). At the start of a block, ``pred(-1, *)`` and
``pred(-2, *)`` are taken as index 1 (level -1), and every path metric is 0.

Because v depends only on the decision of the step before, the engine forms 64
candidates BM(a, s, u) one cycle ahead with v = pred(n - 1, u), and the
add-compare-select picks among them by u = pred(n, s). After the older
decision's select the candidate path holds one four-way select of a constant,
one subtraction, a clamp and a 32-entry square table, and no multiplier.

Add-compare-select
~~~~~~~~~~~~~~~~~~

For each new state a the four sums are S(s) = PM(s) + BM(s -> a) modulo 1024.
``x < y`` means that the 10-bit difference x - y, read as two's complement, is
negative. The winner is found by this exact tournament::

   w01 = (S(1) < S(0)) ? 1 : 0
   w23 = (S(3) < S(2)) ? 3 : 2
   w   = (S(w23) < S(w01)) ? w23 : w01

The new path metric of a is S(w), and pred(n, a) = w. After step B - 1 the end
state is chosen from the four path metrics by the same tournament.

Survivor row format
~~~~~~~~~~~~~~~~~~~

Bits 8q + 2a + 1 to 8q + 2a of survivor row r hold pred(24 + 8r + q, a), for
q = 0 .. 7 and a = 0 .. 3.

Decisions
~~~~~~~~~

Tracing back from the end state e: x(B - 1) = e and x(n - 1) = pred(n, x(n)).
Payload symbol k of the block (k = 0 .. L - 1) is x(24 + k). It is symbol
k mod 48 of slot jW + k div 48.

Memories
--------

Each tile uses four ``sram_1r1w_128x64`` at the top level beside it. Two hold
sample windows and belong to the tile on both ports. Two hold survivor rows:
the tile owns their write ports and the top's traceback for that position owns
their read ports. A read returns the row in the cycle after the read address is
taken. Every write is a whole row.

Window map
~~~~~~~~~~

Window row i of the block on engine e is held in macro
``(i + e x [W even]) mod 2`` at address ``e x (3W + 3) + i div 2``. Row i holds
block samples 8i to 8i + 7, sample 8i + k at bits 8k + 7 to 8k. Each engine has
its own region, so no ring is needed: a block's rows are read by step
B - 8, and the next block's rows of that engine are written only from its own
warm-up slot on, which is later (see Schedule).

=========  ==========================  ===================
ENGINES    Addresses used per macro    Rows used of 256
=========  ==========================  ===================
12         72                          144
9          81                          162
8          96                          192
=========  ==========================  ===================

Survivor map
~~~~~~~~~~~~

Survivor row r of the block on engine e is held in macro
``(r + e x [W even]) mod 2`` at address ``e x (3W + 2) + r div 2``. A block
holds 6W + 3 rows, one region for each engine, and the traceback reads every
row of a block before the next block of that engine writes its row 0.

Macro ports
~~~~~~~~~~~

The term ``[W even]`` swaps the macros of odd engines at 9 engines. The pairs
of engines 2m and 2m + 1 share a stagger (see Schedule) and so address the
window and survivor macros in the same cycles. Their row numbers in a shared
cycle differ by W, and the swap keeps the two on opposite macros when W is
even. No macro port is asked for two rows in one cycle, at any supported
value, and a row is never read in the cycle in which it is written.

Schedule
--------

Times below are in cycles of a tile's local time, which is the slot number seen
on ``sin_slot`` (unwrapped). The stream reaches tile k one cycle after tile
k - 1.

================================  ==============================================
Event of block j on engine e      Local cycle
================================  ==============================================
Warm-up word on ``sin_``          jW - 1
First payload word on ``sin_``    jW
Nominal start N                   jW + 3
Engine start A (stagger)          N + e div 2
Window row i write presented      N + i div 2 - 2 (rows 2p and 2p + 1 together)
Window row i read address held    A + 8i (read data in the next cycle)
Window row i at the engine        A + 8i + 2
Survivor row r write presented    A + 8r + 38
Block-done notice on ``tb_``      A + B + 6, with the last survivor row's write
Latest notice that the traceback  N + B + 18 (it decides the read start in
takes                             N + B + 19)
Traceback read address of row r   N + B + 3W + 21 - r div 2, so from N + B + 20
                                  (row 6W + 2 alone) down to rows 1 and 0, two
                                  rows a cycle
Word 0 of the block held in the   from N + B + 3W + 26
traceback
Word w inserted on the bus        N + B + 43 + w
================================  ==============================================

A macro port takes the address held in cycle c at the edge that ends c. A
write is stored at that edge, and a read returns its row in cycle c + 1, so a
read sees a write only from the cycle after the write. A read in the cycle of
a write to the same row would return the old row, and the schedule never lets
the two meet.

The tile starts block j from its first payload word, so block 0 after a reset
starts although its warm-up word was never seen, and that word counts as
erased. The stagger e div 2 puts each pair of engines on its own cycle modulo 8, and
the two engines of a pair on opposite macros. The traceback starts each block
at a fixed offset from its nominal start, so its reads of successive blocks of
a tile are exactly 8W cycles apart, and each block takes ceil((6W + 3) / 2)
cycles (5, 8 or 11) of them.

Schedule margins
~~~~~~~~~~~~~~~~

The margin of two ordered events is the number of cycles by which the earlier
one can move later, with the later one in place, before a result changes. It
is the number of register stages that the earlier event's path can still take.
In the formulas e is the engine, i the window row and r the survivor row, and
the least value is that of the worst row and engine.

.. table:: Margins of the block schedule

   =====================================  =================================  ==================  ====  ====  ====
   Earlier event, then later event        Margin (cycles)                    Least at            12    9     8
   =====================================  =================================  ==================  ====  ====  ====
   window row i written, then read        8i - i div 2 + e div 2 + 1         row 0, engines 0    1     1     1
                                                                             and 1
   window row i read, then written for    B - 8i + i div 2 - e div 2 - 3     row 6W + 5, last    5     9     13
   the engine's next block                                                   pair of engines
   survivor row r written, then read by   B + 3W - 18 - 8r - r div 2         row 6W + 2, last    8     9     10
   the traceback                          - e div 2                          pair of engines
   block-done notice, then taken by the   12 - e div 2                       last pair of        7     8     9
   traceback (N + B + 18)                                                    engines
   survivor row r read, then written for  8r + r div 2 + e div 2 + 16 - 3W   row 0, engines 0    13    10    7
   the engine's next block                                                   and 1
   word 0 held in the traceback, then     17 - 3W                            every block         14    11    8
   inserted on the bus
   =====================================  =================================  ==================  ====  ====  ====

Every margin is derived from the RTL. The event cycles of the schedule table,
and the least value of each margin, were also seen in the workload run of the
lane testbench at 8, 9 and 12 engines, built with probes in a copy of the
RTL outside the repository. Every probed event fell in the cycle that the table
gives. At 12 engines the last survivor row of a block on engine 10 or 11 is
written in N + 107 and read in N + 116, and its notice is presented in N + 107,
7 cycles before the latest cycle that the traceback takes.

A register stage leaves the latency unchanged only on the paths below, and
only while every margin that it moves stays at zero or above. A stage moves
every event after it on its path, so stages on one path add up, and the
window read address, the engine side and the survivor writer share the
notice's margin.

.. table:: Register stages that a path can take

   ===============================================  ====  ====  ====  =========================================
   Path                                             12    9     8     Limited by
   ===============================================  ====  ====  ====  =========================================
   window writer, from staging to the write port    1     1     1     window row written, then read
   window read address, ahead of the macros         5     8     9     window reuse at 12, the notice at 9 and 8
   window read data, the rows into an engine with   7     8     9     the notice
   their flags and taps, and the survivor writer
   traceback, ahead of its survivor read address    13    10    7     survivor reuse
   traceback, from survivor read data to the held   14    11    8     word 0 held, then inserted
   words
   ===============================================  ====  ====  ====  =========================================

No stage can go into the add-compare-select recursion or between the
candidates and the recursion, because the candidates are formed one step ahead
of it. A stage elsewhere on a word's path moves the latency (see Latency).
After any stage is added, the margins are derived again, and the RTL's assertions of no read
before write and of every block ready before its bus slot are run in the
testbench at 8 and 12 engines.

Traceback and decision bus
--------------------------

There is one traceback for each tile position. It reads both survivor macros of
its tile each cycle, builds each row's eight-step state map (for each of the
four states at the row's end, the state at its start and the eight symbols
between), and resolves the maps from the block's end state. It then places the
block's W payload words on the decision bus, each in the slot that leads to
its fixed output cycle.

A block's words stay in the traceback from its first resolved pair until its
last word is inserted, which can overlap the next blocks of the position. The
traceback holds the words of as many blocks as that overlap needs, rounded up
to a divisor of ``ENGINES``, and the block of engine e uses entry e mod that
number.

=========  ===============
ENGINES    Blocks held
=========  ===============
12         3
9          3
8          1
=========  ===============

The decision bus is 96 bits plus a valid bit, registered at every tile
position and carried east to ``out_decision``. A word's decisions travel east
as fast as its samples did, so the latency does not depend on where its block
ran.

Latency
-------

The word sampled at ``in_sample`` at clock edge t has its decisions and its
valid bit driven on ``out_decision`` and ``out_valid`` from edge t + LAT.

=========  ===============
ENGINES    LAT (cycles)
=========  ===============
12         152
9          200
8          248
=========  ===============

LAT = B + 56, so the latency is exactly 152 cycles at 12 engines, within the
budget of 196 cycles, and 248 at 8. A word sampled at edge t is on the first
tile's stream input from edge t + 1, through the input stage and the feeder,
and on tile k's k cycles later. In tile k's local time its decisions are
inserted on the decision bus B + 46 cycles after the word arrived there
(N + B + 43 + w for word w of a block, see Schedule). The decision stages of
positions k to 7 then take 8 - k cycles and the output stage 1, and the sum
1 + k + (B + 46) + (8 - k) + 1 is B + 56 at every position.

The insertion slot is fixed by the slot number on the stream, not by the time
at which an engine or the traceback finishes. A register stage in the window
writer, window reader, engines, survivor writer or traceback therefore leaves
the latency unchanged, as long as it keeps within the schedule margins (see
Schedule margins). A stage in the input stage, feeder, stream hops, decision
stages or output stage adds a cycle to it.

Adaptation
----------

The predictor taps p1 and p2 adapt by decision-directed LMS on one symbol group
in every eighth slot. For each slot s with s mod 8 = 0 whose word was valid,
and while FREEZE is clear, the adaptation takes samples y(45), y(46), y(47)
and decisions x(44) to x(47) of that word (levels in {-3, -1, +1, +3})::

   e(m)  = 4 y(m) - 64 x(m) - rnd( alpha x(m-1) / 8 )          m = 45, 46, 47
   w     = e(47) - rnd( (p1 e(46) + p2 e(45)) / 512 )
   p1'   = sat10( p1 + rnd( w e(46) / 2^(20 - STEP) ) )
   p2'   = sat10( p2 + rnd( w e(45) / 2^(20 - STEP) ) )

Updates are applied in slot order, each to the taps left by the one before.
From the taps and alpha the tap set is formed::

   Q1 = alpha - p1
   Q2 = -rnd( alpha p1 / 512 ) - p2
   Q3 = -rnd( alpha p2 / 512 )
   ci = rnd( Qi / 8 )                                          i = 1, 2, 3

The tap set on the stream is ``{c3, c2, c1, p2, p1}`` (47 bits, ``p1`` at bits
9 to 0). An update made from slot s is part of the tap set that the feeder
attaches to slot s + LAT + 20 and every later slot. New taps therefore apply at
a block boundary, since each block takes its tap set with its first payload
word.

The adaptation takes the decisions of slot s from the output register, and
its tap set carries the update exactly 12 cycles after those decisions leave.
The eight tap return stages take the remaining 8 cycles. A change of alpha
in the core reaches the tap set 3 cycles later. An update reads alpha first,
FREEZE a cycle later and STEP six cycles after that, so a configuration that
the core takes during an update applies to its later reads only.

After a core reset, p1 and p2 are zero. The adaptation sends its first tap set
once the configuration has crossed from the control block, and the feeder
erases every word until that tap set has reached it.

Control
-------

The control block is an APB3 slave on ``pclk``. It holds alpha, STEP and FREEZE
in ``pclk`` registers and sends them to the core as held data with a
synchronized request. Tap read-back crosses the other way as a snapshot of p1
and p2 with a synchronized handshake. The register map and access rules are in
the interface document.

``pclk`` may stop while no APB access is under way, and the core runs on. A
core reset that ends while ``pclk`` is stopped is seen when ``pclk`` runs
again, and the bound on the first accepted word then counts from the first
``pclk`` edge after the restart.

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

====================  ================  =====================================
Crossing              Scheme            Rule
====================  ================  =====================================
Configuration         held data,        the ``pclk`` side holds the data
(pclk to clk)         request toggle    stable while its request differs from
                      and acknowledge   the acknowledge, until it sees a core
                      toggle            reset; the core loads it while the
                                        synchronized request differs from its
                                        acknowledge, then copies the request
                                        into the acknowledge
Tap snapshot          held data,        the core captures p1 and p2 into the
(clk to pclk)         request toggle    snapshot register while the
                      and acknowledge   synchronized request differs from its
                      toggle            acknowledge; the ``pclk`` side reads
                                        the snapshot once the synchronized
                                        acknowledge equals its request
Core reset to         reset             ``rst_n`` itself is synchronized on
control                                 ``pclk`` (assertion asynchronous,
                                        release synchronous, two more plain
                                        stages), so the control block sees a
                                        core reset even when ``clk`` stops
====================  ================  =====================================

Each toggle is compared as a level, not as an edge, so a side that leaves reset
with its toggle cleared resumes correctly whatever the other side holds.

A configuration write that a core reset ends while it waits behind a pending
transfer is loaded into the held registers at the third ``pclk`` edge after
``rst_n`` falls, more than 20 ns later. The core's control unit takes the
reset at the 16th ``clk`` edge after the fall, within 14.5 ns at the rated
clock, so it never loads held data that is changing.

Resets
------

Both resets are asynchronous at the pins. Each passes through a reset
synchronizer: assertion is asynchronous in its first two stages, and two more
plain flip-flops make the result synchronous in both edges. Every other
register uses a synchronous reset. A synchronizer's output feeds no register
that could see the assertion in one cycle and miss it in the next.

=========  =========================  =========================================
Reset      Minimum length             What it does
=========  =========================  =========================================
rst_n      64 cycles of ``clk`` and   clears the input stage, feeder, tiles,
           40 ns                      tracebacks, decision bus, tap return and
                                      adaptation; ends every core-backed APB
                                      access with ``pslverr``
presetn    4 cycles of ``pclk``       clears the control block, whose
                                      registers return to their reset values
                                      and are sent to the core again
=========  =========================  =========================================

The core reset travels east on the stream, so each tile and each traceback
leaves reset in step with the first word that reaches it. After ``rst_n``
falls, ``out_valid`` and ``out_decision`` carry the same decisions as without
the reset through the 15th rising edge of ``clk``, and are low and zero from
the 16th.

After ``rst_n`` ends:

- The word sampled at the sixth rising edge of ``clk`` after the edge at which
  ``rst_n`` is first seen high is slot 0.
- ``out_valid`` is low and ``out_decision`` is zero until the decisions of
  slot 0 leave.
- Words are erased until the configuration has crossed and the first tap set
  has reached the feeder, and the first word accepted is the first payload
  word of a block (a slot that is a multiple of W) after that, so that no
  block takes its tap set from an erased word. This takes at most 64 cycles of
  ``clk`` and 6 cycles of ``pclk`` from slot 0, plus W - 1 cycles. A word
  presented later is accepted.
- A core-backed APB access that starts in the first ``pclk`` cycle after the
  control block sees the core reset end completes normally.

``presetn`` reaches the control block at the second rising edge of ``pclk``
after it falls, through the two plain stages of its synchronizer, and its
registers take the reset at the third. An access that completes at or before
the second edge completes normally, and the reset then
returns its register to the reset value. After ``presetn`` ends, the APB port waits (``pready`` low) until the control
block has left reset, so an access that starts in the first cycle completes
normally. The core keeps running throughout. The control block sends its reset
configuration (alpha 0, STEP 0, FREEZE 0), and the core takes it within 6
cycles of ``pclk`` and 4 cycles of ``clk``.

When both resets are asserted together, each does what it does alone. While
``presetn`` is held, the core takes the reset configuration, so after a core
reset it accepts words as it would with ``presetn`` high.

Scan and clock gating
---------------------

Full scan covers every register except the synchronizers. Chains stay within
one clock domain. Core chains 0 to 7 enter at the west end and run east
through the eight tiles. Each top-level core register joins its chain just
before the nearest tile east of it, and the registers east of ``u_tile7`` end
the chains at the east end, so no chain runs back west. Chain 8 holds the
``pclk`` registers. ASAP7's scan flip-flop has only an inverted output, so the
chains invert at each flip-flop.

Each macro port's clock is gated by its enable through the clock-gate
wrapper, whose test enable is ``scan_en``.

Register clock gating
~~~~~~~~~~~~~~~~~~~~~

Every register that keeps its value between loads is clocked through the
clock-gate wrapper, one gate for each group of registers that share a load
condition, and has no hold term on its D input. A gated register loads on
every edge that its gate passes, so the enable alone decides what it holds.
The enable is the load condition, or the register's own synchronous reset
where it has one, so a gated register still takes its reset. The test enable
is ``scan_en``, so every gated flop shifts. Gate instances are named
``u_gate_`` and the group that they serve. Registers that load in every cycle
stay on the free clock whatever their RTL looks like: the engine's sample row,
the ACS survivor assembly, the survivor writer's data, the window reader's
read row, the trellis metrics and candidates, the stream hops and the input,
feeder and output stages.

The groups were taken from the registers that synthesis of release 1.0 built
with an enable. Flops and duty are given at 8 and at 12 engines a tile, and
each flop count is that of the configuration's own synthesis. Duty is the
share of cycles in which the group loads. At 8 engines it follows the block
schedule, as the workload run of release 1.0 confirmed (see Power of register
clock gating). At 12 engines it is derived from the schedule alone. With
W = 1 a tile starts a block every 8 cycles and an engine every 96, a block
has 12 window rows and 9 survivor rows, and the twelve engines read 12 window
rows every 8 cycles on the two read ports.

.. table:: Gated groups of the tile

   ===============  ==============================================  ==========  ===========  ===========================  =========  ==========
   Unit             Registers                                       Flops at 8  Flops at 12  Enable                       Duty at 8  Duty at 12
   ===============  ==============================================  ==========  ===========  ===========================  =========  ==========
   window writer    ``stage`` (6W rows, one gate each)                   1,152          384  ``capture`` of the row       1 or 2/24  1 or 2/8
   window writer    ``swin0_waddr``, ``swin0_wdata``                        71           71  ``pair_valid``               12/24      6/8
   window writer    ``swin1_waddr``, ``swin1_wdata``                        71           71  ``pair_valid``               12/24      6/8
   window reader    ``row`` (one gate an engine)                            40           48  ``active`` of the engine     1/8        1/8
   window reader    ``payload_valid`` (one gate an engine)                  24           12  last row of a block          1/192      1/96
   window reader    ``swin0_raddr``, ``swin1_raddr``                        14           14  ``read_enable`` of the port  1/2        3/4
   window reader    ``tap`` (two sets)                                      94           94  ``word_capture[1]`` by set   1/48       1/16
   engine           ``row_index``, ``sample_erased``                        48           72  ``row_load``                 1/8        1/8
   engine           ``held_tap``, whitening ``p1``, ``p2``, ``c1``         376          564  ``block_start``              1/192      1/96
   engine           branch unit's ``survivor_term``                        768        1,152  ``terms_load``               1/192      1/96
   survivor writer  ``row`` (one gate an engine)                            40           48  ``surv_valid`` or reset      1/8        1/8
   survivor writer  ``tb_engine``, ``tb_slot``, ``tb_state``,               17           17  ``notice``                   1/24       1/8
                    ``tb_word_valid``
   ===============  ==============================================  ==========  ===========  ===========================  =========  ==========

.. table:: Gated groups of the top, counts over the eight positions

   ============  ===============================================  ==========  ===========  ===================================  =========  ==========
   Unit          Registers                                        Flops at 8  Flops at 12  Enable                               Duty at 8  Duty at 12
   ============  ===============================================  ==========  ===========  ===================================  =========  ==========
   traceback     read stage: ``read_first``, ``read_pair``,               96           88  read start or ``read_run``           12/24      6/8
                 ``surv_raddr``
   traceback     ``read_engine``                                          32           32  read start                           1/24       1/8
   traceback     fetch stage                                              72           64  ``read_run``                         11/24      5/8
   traceback     row stage, ``even_row``, ``odd_row``                  1,096        1,088  ``fetch_run``                        11/24      5/8
   traceback     map stage and its four halves                         1,096        1,088  ``row_run``                          11/24      5/8
   traceback     pair stage, ``pair_map``, ``pair_select``,            1,160        1,152  ``map_run``                          11/24      5/8
                 block end and valid
   traceback     ``held_word`` (a gate for each third of a word)       2,304        2,304  ``pair_run`` and the third's select  1/24       1/24
   traceback     ``held_valid``                                           24           24  last payload pair of the entry       1/24       1/24
   traceback     notice: ``end_state``, ``word_valid``                   320          288  ``tb_valid``                         1/24       1/8
   adaptation    delay line ``held``, ``error45`` to ``error47``         753          465  ``capture``                          1/8        1/8
   adaptation    taps ``p1``, ``p2``                                      20           20  tap write or reset                   1/8        1/8
   control core  tap snapshot ``snap_p1``, ``snap_p2``                    20           20  snapshot take                        rare       rare
   control       ``cfg_alpha``, ``cfg_step`` (``pclk``)                   14           14  register write or reset              rare       rare
   ============  ===============================================  ==========  ===========  ===================================  =========  ==========

The notice registers keep a select for their engine behind the gate, since
each engine's entry loads only when its own notice arrives.

At 12 engines a traceback holds the words of three blocks, one entry for
every third engine, where 8 engines need one entry of three words. Each
entry of ``held_word`` and ``held_valid`` therefore still loads once in 24
cycles. The adaptation's delay line spans the latency in steps of eight words,
so it is 18 entries deep at 12 engines against 30 at 8.

Before each level's clock tree is built, every gate is copied on its own
enable until no copy drives more than 24 flops, the load of a leaf buffer of
the tree, and at the top also until the flops of each copy lie within 60 um
(half perimeter). Each copy is placed at the middle of its flops with a drive
for its load (ICGx2 up to 8 flops, ICGx3 up to 16, ICGx4 up to 24, all SLVT
like the tree's buffers). The span rule splits no gate at 8 engines, where the
widest copy spans 57.1 um. At 12 engines the tracebacks' held words spread
further along the band, and it adds 88 copies to the 219 that the count
alone gives. The tree takes the gates' clock pins as sinks and
balances them ahead of the free flops by the gates' own delay, so gated and
free flops arrive together within the insertion shares of 280 ps (tile) and
320 ps (top).

In mode ``shift`` the constraints hold ``scan_en`` at the SE pins of the scan
flops, found by query, and leave it free at the gates' test enable. A gate
whose test enable is held at 1 passes no clock in the timer, which would leave
every gated flop and the macros' read data untimed in that mode.

Ungated load-enable registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A group of fewer than three flops stays on its hold mux, because the gate's
own clock pin takes about 1.46 uW at the workload against 1.27 uW for a flop's
clock pin. So do the receiving registers of the two qualified crossings, whose
qualifier selects the held data at the D pin as the crossing scheme states.
The groups below keep a hold mux or a select on their D input. A group is a
pattern over the RTL register names, in which ``[*]`` stands for any bit or
generate index, and the count is that of the level's synthesis at 8 or at 12
engines a tile. A count of 0 means that the configuration has no register of
that name, because synthesis drops the index of a vector of one bit
(``held_run`` at 8 engines, ``word_valid`` of the traceback at 12).

The gating check is told the engine count that it judges and reads that
count's column in this table and in the gated groups tables above, whose
flops must add up to the flops behind register gates in the level's netlist.
It fails on a group on a hold mux that this table does not list, on a row that
matches no such register while its count is not 0, on a count or a total that
differs, and on any line of these tables that it cannot read. ``make checks``
runs it on each configuration's netlists against that configuration's column,
and against the other column, where it must fail.

==============================================  =====  ==========  ===========  ===========================================
Register group                                  Level  Flops at 8  Flops at 12  Reason
==============================================  =====  ==========  ===========  ===========================================
``u_schedule/age[*]``                           tile            3            3  count that stops 7 cycles after reset, in
                                                                                a unit that has no gate (see below)
``u_window_reader/g_engine[*].running``         tile            8           12  one flop an engine
``u_window_reader/g_engine[*].word_valid[*]``   tile           40           36  each bit loads on its own word's capture,
                                                                                W + 2 one-flop conditions an engine
``g_position[*].u_traceback.end_state[*][*]``   lane          128          192  behind the notice gate (``tb_valid``), with
                                                                                the select of its engine kept
``g_position[*].u_traceback.word_valid[*][*]``  lane          192            0  behind the notice gate (``tb_valid``), with
                                                                                the select of its engine kept
``g_position[*].u_traceback.word_valid[*]``     lane            0           96  the same registers at W = 1
``g_position[*].u_traceback.walk_state[*]``     lane           16           16  two flops a position
``g_position[*].u_traceback.pending[*]``        lane           64           96  each bit its own engine's notice or read
                                                                                start, one-flop conditions
``g_position[*].u_traceback.held_run``          lane            8            0  one flop a position
``g_position[*].u_traceback.held_run[*]``       lane            0           24  one flop for each of the three held
                                                                                entries, each its own condition
``u_adaptation.update_pending``                 lane            1            1  one flop
``u_control_core.alpha[*]``                     lane           10           10  receiver of the configuration crossing,
                                                                                loaded through its qualifier
``u_control_core.step[*]``                      lane            4            4  receiver of the configuration crossing,
                                                                                loaded through its qualifier
``u_control_core.freeze``                       lane            1            1  receiver of the configuration crossing,
                                                                                loaded through its qualifier
``u_control_core.cfg_ack``                      lane            1            1  one flop
``u_control_core.cfg_valid``                    lane            1            1  one flop
``u_control_core.snap_ack``                     lane            1            1  one flop
``u_control.read_low[*]``                       lane           10           10  receiver of the tap snapshot crossing,
                                                                                loaded through its qualifier
``u_control.read_high[*]``                      lane           10           10  receiver of the tap snapshot crossing,
                                                                                loaded through its qualifier
``u_control.read_error``                        lane            1            1  one flop
``u_control.read_id``                           lane            1            1  one flop
``u_control.cfg_freeze``                        lane            1            1  one flop
``u_control.cfg_req``                           lane            1            1  one flop
``u_control.snap_req``                          lane            1            1  one flop
``u_control.state[*]``                          lane            3            3  its load condition is the whole next-state
                                                                                decode of the APB port, not a register or
                                                                                short logic
==============================================  =====  ==========  ===========  ===========================================

The unit proofs of mutants read one unit at a time and take no clock gate,
so the schedule, which one of them covers, keeps its saturating count
ungated.

Power of register clock gating
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A gated flop is clocked only in the cycles in which its group loads, so it
saves its clock pin's power in the others. The expected saving of a group is
(1 - duty) times the clock-pin power of its flops at the workload, less the
gate's own. The duty is the static probability of the group's hold-mux select
in the workload run of release 1.0, and it lies within 5% of the schedule for
every group but the window reader's taps, whose select is also held during
reset. The clock pin of a core flop takes 1.27 uW at the workload in the tile
and 1.23 uW at the top (typical corner), the internal power of a flop less the
part that follows its data. A gate counts 1.46 uW, the mean of the macro port
gates at the workload, for every 20 flops or part of 20.

.. table:: Expected saving of a tile

   ==============================================  =====  =============  ===============  ===========
   Register group                                  Flops  Duty           Clock pins (mW)  Saving (mW)
   ==============================================  =====  =============  ===============  ===========
   window writer ``stage``                         1,152  0.051                    1.406        1.250
   branch unit ``survivor_term``                     768  0.005                    1.015        0.952
   ``held_tap``, whitening ``p1``, ``p2``, ``c1``    376  0.005                    0.491        0.442
   window reader ``tap``                              94  0.026                    0.117        0.106
   window writer ports                               142  0.506                    0.176        0.074
   row counts and erasure flag                        88  0.122                    0.114        0.060
   other groups                                       55  0.005 to 0.43            0.071        0.051
   tile, net of its gates                          2,675                                         2.93
   ==============================================  =====  =============  ===============  ===========

.. table:: Expected saving of the top's own logic

   ================================  =====  =============  ===============  ===========
   Register group                    Flops  Duty           Clock pins (mW)  Saving (mW)
   ================================  =====  =============  ===============  ===========
   traceback ``held_word``           2,304  0.040                    2.816        2.626
   adaptation delay line and errors    753  0.123                    0.938        0.806
   traceback map stage               1,096  0.439                    1.357        0.799
   traceback row stage               1,096  0.439                    1.343        0.759
   traceback pair stage              1,160  0.439                    1.428        0.704
   traceback notice                    320  0.005                    0.406        0.218
   other groups                        278  0.000 to 0.48            0.353        0.160
   top, net of its gates             7,007                                         6.07
   ================================  =====  =============  ===============  ===========

With eight tiles the saving comes to 29.6 mW, which takes the lane from
451.9 mW to 422.3 mW. The leaf clock nets of the gated flops switch only with
their group as well, which the clock-pin figures leave out and which is worth
about 7.7 mW more, while the D pins now follow the data in every cycle, which
adds 0.7 to 1.5 mW. The lane is therefore expected near 415 to 416 mW
against the target of 415 mW. The measured figures, by class, are in the run
records.

The 12-engine derivative has no power goal, and no workload run of it has been
measured, so its figures below are expected ones. Every engine is busy in
every cycle at both sizes, so a tile's power follows its logic. The 12-engine
tile with its gates synthesizes to 10,243 um2 against 7,340 um2 at 8 engines,
and was estimated at about 10,400 um2 before that synthesis, so its logic
grows by 1.40 to 1.42. That puts it at about 1.42 x 37.2 = 53 mW. The top's
own logic is taken as at 8 engines. It has 312 fewer flops, but its traceback
stages load in 5 of 8 cycles against 11 of 24, which adds about 0.7 mW in
their clock pins. With the 32 macros unchanged the lane comes to about 536 mW.

The macros are accessed more often, however. A tile's window macros take 1.5
row writes and 1.5 row reads a cycle at 12 engines against 1 and 1 at 8, and
its survivor macros 1.125 writes and 1.25 traceback reads against 0.875 and
0.917, which is 1.42 times the accesses in all. If the macros' whole power
followed the accesses, they would add about 37 mW. Each macro port's clock is
gated by its enable, so most of a macro's power does follow them, and the lane
is expected closer to 565 mW.

.. table:: Power at the workload, typical corner

   ===============  ========================  ============================
   Item             8 engines, measured (mW)  12 engines, expected (mW)
   ===============  ========================  ============================
   tile             37.18                     53
   eight tiles      297.44                    422
   top's own logic  24.81                     25
   32 macros        89.14                     89 to 127
   lane             411.39                    536 to 574, near 565
   ===============  ========================  ============================

The measured figures at 8 engines are those of the release run of 1.1
(signoff-5). The macros' figure is the lane less the eight tiles and the top's
own logic.

