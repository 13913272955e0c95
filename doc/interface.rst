SASSARI-NPML interface
======================

This document specifies what is seen at the ports and registers of
``npml_lane`` and at the ports of ``npml_tile``. The arithmetic, the block
schedule and the resets are specified in the specification document, and this
document refers to its terms (slot, block, LAT, tap set).

Top-level ports
---------------

=====================  =====  =====  ==========  ===================================
Port                   Dir    Width  Clock       Function
=====================  =====  =====  ==========  ===================================
``clk``                in     1                  core clock, from the lane CDR
``rst_n``              in     1      async       core reset, active low
``in_sample``          in     384    ``clk``     48 samples, sample i at bits 8i+7:8i
``in_valid``           in     1      ``clk``     word valid; low marks an erased word
``out_decision``       out    96     ``clk``     48 Gray-coded decisions, decision i
                                                 at bits 2i+1:2i
``out_valid``          out    1      ``clk``     decisions valid
``pclk``               in     1                  control clock
``presetn``            in     1      async       control reset, active low
``paddr``              in     12     ``pclk``    APB3 address (bytes)
``psel``               in     1      ``pclk``    APB3 select
``penable``            in     1      ``pclk``    APB3 enable
``pwrite``             in     1      ``pclk``    APB3 write
``pwdata``             in     32     ``pclk``    APB3 write data
``prdata``             out    32     ``pclk``    APB3 read data
``pready``             out    1      ``pclk``    APB3 ready
``pslverr``            out    1      ``pclk``    APB3 error
``scan_en``            in     1      static      scan shift enable
``scan_in``            in     9      shift       chains 0 to 7 on ``clk``, 8 on ``pclk``
``scan_out``           out    9      shift       chains 0 to 7 on ``clk``, 8 on ``pclk``
=====================  =====  =====  ==========  ===================================

``clk``, ``rst_n``, ``in_sample``, ``in_valid`` and ``scan_in`` enter at the
die-edge (west) short edge. All other ports use the core (east) short edge.
``scan_en`` is low in functional operation. In the RTL the scan outputs are
tied low, and the chains are stitched in the layout.

Data stream
-----------

Every rising edge of ``clk`` after reset takes one word. A word with
``in_valid`` low is erased. The decisions of the word taken at edge t leave
from edge t + LAT (152 cycles at 12 engines, 200 at 9, 248 at 8), with
``out_valid`` equal to that word's ``in_valid``. When ``out_valid`` is low,
``out_decision`` is zero. There is no back-pressure and no gap rule: any
pattern of valid and erased words is taken.

The decisions depend on the samples, the valid bits and the tap sets. A block
takes the tap set current at the feeder when its first payload word passes
there. An LMS update made from slot s reaches the tap set of slot
s + LAT + 20. A configuration write reaches the tap set a number of cycles
after it completes that depends on the clock crossing. Software that needs
exact results changes alpha, STEP or FREEZE only while the stream is erased
from LAT + 64 cycles before the write's setup phase until 64 cycles after it
completes.

Registers
---------

Registers are 32 bits wide at word addresses. ``paddr[1:0]`` is ignored.
Undefined bits read as zero and are ignored on write.

=======  ========  ============  =================================================
Offset   Name      Access        Fields
=======  ========  ============  =================================================
0x000    ID        read          [31:16] 0x4E50, [15:8] ``ENGINES``, [7:0] 0x01
0x004    CTRL      read, write   [0] FREEZE: 1 stops tap adaptation
0x008    ALPHA     read, write   [9:0] alpha, two's complement, 9 fraction bits
0x00C    STEP      read, write   [3:0] STEP, the LMS step is 2^(STEP - 20)
0x010    TAPS      read (core)   [9:0] p1, [25:16] p2, two's complement,
                                 9 fraction bits
0x014    STATUS    read          [0] core in reset, [1] configuration transfer
                                 pending
=======  ========  ============  =================================================

Reset values are zero for CTRL, ALPHA and STEP.

The ID value is ``{16'h4E50, 8'(ENGINES), 8'h01}``, so it depends on the
configuration. Read data is driven from the two 10-bit fields [9:0] and
[25:16] and, in a read of ID, from the ID bits outside them. A bit outside
both fields that is zero in the ID value therefore reads as zero in every
access. Bits [15:10] of ID are ``ENGINES`` bits [7:2], so bit 10 is one only
at 12 engines.

=============  ============  =================================================
Engines        ID value      ``prdata`` bits that never change (always zero)
=============  ============  =================================================
8              0x4E50_0801   10, 12 to 15, 28, 29, 31
9              0x4E50_0901   10, 12 to 15, 28, 29, 31
12             0x4E50_0C01   12 to 15, 28, 29, 31
=============  ============  =================================================

Every other ``prdata`` bit changes: the field bits with the contents of
ALPHA and TAPS, and bits 11, 26, 27 and 30 (and 10 at 12 engines) between a
read of ID and any other read.

Access rules
~~~~~~~~~~~~

=============================================  =================================
Access                                         Outcome
=============================================  =================================
Read of ID, CTRL, ALPHA, STEP, STATUS          completes in the access phase's
                                               first cycle, ``pslverr`` low
Write of CTRL, ALPHA or STEP                   the held register takes the data,
                                               and ``pready`` stays low until the
                                               core has taken the configuration
Read of TAPS                                   ``pready`` stays low until a
                                               snapshot of p1 and p2, taken in
                                               one core cycle, has crossed
Write of ID, TAPS, STATUS                      ``pslverr`` in the access phase's
                                               first cycle, no effect
Read or write of an undefined address          ``pslverr`` in the access phase's
                                               first cycle, read data zero
Write of CTRL, ALPHA or STEP, or read of       ``pslverr`` at once, no effect,
TAPS, while STATUS.0 is set                    read data zero
Core reset asserted while such an access       the access ends with ``pslverr``;
waits for the core                             a written value stays held and is
                                               sent when the core reset ends
Any access while the control block is in       ``pready`` is low at the ``pclk``
reset                                          edges from the third after
                                               ``presetn`` falls through the
                                               fifth after it rises, then the
                                               access completes as above
=============================================  =================================

At the rated clocks a core-backed access (a write of CTRL, ALPHA or STEP, or a
read of TAPS) waits at most 8 ``pclk`` cycles once the control block is out of
reset, unless ``clk`` stops or a core reset ends it.

STATUS.0 is set while the control block sees the core reset, through its own
synchronizer of ``rst_n`` on ``pclk``. It is therefore set even when ``clk``
has stopped. It is set from the second rising edge of ``pclk`` after
``rst_n`` falls and clear from the fourth after it rises, and core-backed
accesses are refused on the same timing. STATUS.1 is set from a configuration
write until the core has acknowledged it, while the reset configuration sent
after ``presetn`` waits for the core's acknowledge, and while STATUS.0 is set,
because the held configuration is sent again when the core reset ends. A read
returns STATUS as it stood in the read's setup phase.

Requests that meet
~~~~~~~~~~~~~~~~~~

=============================================  =================================
Case                                           Outcome
=============================================  =================================
Configuration write against a block boundary   every block sees one tap set,
                                               because a block takes its tap set
                                               once, with its first payload word
Tap update against a TAPS read                 the snapshot takes p1 and p2 in
                                               one cycle, so the two always come
                                               from the same update
Window row read and write in one cycle         the schedule never lets them
                                               meet on one row; a bench
                                               assertion checks it
Survivor row read and write in one cycle       the schedule never lets them
                                               meet on one row; a bench
                                               assertion checks it
Configuration write while an earlier write     waits, with ``pready`` low, until
or the reset configuration sent after          that transfer is acknowledged
``presetn`` is pending
=============================================  =================================

Tile ports
----------

``npml_tile`` is hardened once and placed eight times. Every output is driven
by a register, and every input except ``clk``, ``scan_en`` and ``tile_id`` is
taken by a register.

==========================  =====  =====  ======  ========================================
Port                        Dir    Width  Edge    Function
==========================  =====  =====  ======  ========================================
``clk``                     in     1      north   core clock
``scan_en``                 in     1      north   scan shift enable
``tile_id``                 in     3      north   position, tied at the top
``sin_sample``              in     384    west    stream samples
``sin_valid``               in     1      west    stream word valid
``sin_slot``                in     8      west    slot number modulo P, 0 to P - 1
``sin_tap``                 in     47     west    tap set {c3, c2, c1, p2, p1}
``sin_rst_n``               in     1      west    core reset on the stream, active low
``scan_in``                 in     8      west    core chains 0 to 7
``sout_sample`` and the     out    441    east    the ``sin_`` fields one register
other ``sout_`` fields                            later, each pin in line with its
                                                  ``sin_`` partner
``scan_out``                out    8      east    core chains 0 to 7
``swin0_waddr``,            out    7, 1,  north   write port of window macro 0
``swin0_wen``,                     64
``swin0_wdata``
``swin0_raddr``,            out    7, 1   north   read port of window macro 0
``swin0_ren``
``swin0_rdata``             in     64     north   read data of window macro 0
``swin1_*``                               north   the same for window macro 1
``surv0_waddr``,            out    7, 1,  north   write port of survivor macro 0
``surv0_wen``,                     64
``surv0_wdata``
``surv1_*``                               north   the same for survivor macro 1
``tb_valid``                out    1      north   block-done notice
``tb_engine``               out    4      north   engine of the block, 0 to
                                                  ``ENGINES`` - 1
``tb_state``                out    2      north   end state of the block
``tb_slot``                 out    8      north   slot of the block's first payload word
``tb_word_valid``           out    3      north   valid bits of the payload words,
                                                  bit w for word w (bits at and above
                                                  W are zero)
==========================  =====  =====  ======  ========================================

The tile's survivor macros are read by the top's traceback for that position,
so the tile has no survivor read port.

Port widths are the same in every configuration. The range of the slot and
engine fields and the number of payload words depend on ``ENGINES``, so some
output bits of the tile never leave zero.

=========  ====  ===  ==========================================================
Engines    P     W    Tile outputs that stay zero
=========  ====  ===  ==========================================================
8          192   3    ``tb_engine[3]``
9          144   2    ``tb_word_valid[2]``
12         96    1    ``sout_slot[7]``, ``tb_slot[7]``, ``tb_word_valid[2:1]``
=========  ====  ===  ==========================================================
