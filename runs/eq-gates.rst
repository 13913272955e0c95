eq-gates: equivalence of the gated tile
=======================================

``make eq-tile`` proves the routed tile's netlist equal to its RTL with the
prover's job in ``tools/equivalence.yaml`` (mode replace, free registers, scan
held off). Release 1.0 passed it. On the tile of run ``route-tile-3`` rebuilt
at 921bdb0, with its load-enable registers behind clock gates, it gave no
answer (exit 2) after 15 minutes::

   diagnosis: registers without partner (none found): golden _22397_[9], ...
   diagnosis: 772 registers have no partner
   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

The registers without a partner are bits of the window writer's staged rows
and the other large groups, the bits that stand behind copies of their gate.
Before the tree, the layout copies each register gate until no copy drives
more than 24 flops (``flow/clock_gates.tcl``), so the reference has one gate
where the routed netlist has two or more.

==============================================  ==========================================
Job                                             Verdict
==============================================  ==========================================
as released (mode replace, free registers)      no answer, 772 registers without partner
the same, copied gates allowed                  no answer, 772 registers without partner
the same, gates read as enables                 no answer, 772 registers without partner
registers paired one to one, copied gates       no answer, 16,186 registers without
allowed, either polarity, plain controls        partner (the reference's word registers
                                                pair with none of the netlist's bits)
==============================================  ==========================================

The job keeps ``cloned_gates: allow``, since the copies are intended. The
sign-off command's own checks of the same netlist pass: ``equiv`` (final
netlist against the synthesized one, with each register's clock) and ``rtl``
(final netlist against the RTL) in run ``signoff-4``. The proof stays open in
``signoff/pending`` under ``npml_tile_equivalence``, and ``make eq-tile`` fails
on any such miss that the list doesn't hold (``scripts/listed_miss.tcl``, seen
to fail on a key without a row).

Gate copies merged for the proof
--------------------------------

The copies are the cause. The netlist that the prover reads is now written
with each copy (``NAME_N`` beside ``NAME``) merged back into its gate and its
flops moved onto the gate's output (``equivalence_netlist.tcl``, see the
tools' notes). A copy is merged only where its enable, test enable and clock
come from the same nets as the gate's through buffers and inverters of equal
parity, which makes the two gated clocks the same signal. Any other copy stops
the script. The copies of engine 2's tap-set gate, for one, take the test
enable through two different inverters of one net, which the parity rule
follows.

Run ``eq-merged``, on the layouts of ``signoff-4`` (built at 921bdb0 and 3c3b967), with
the job of release 1.0 (no ``cloned_gates``) and the merge of b7cd371::

   clock gates: 147, of which 74 copies merged into their gate
   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free ...
   clock gates: 444, of which 239 copies merged into their gate
   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free ...

==========  =================================  =====================
Level       Before (copies as laid out)        Copies merged
==========  =================================  =====================
Tile        no answer after 15 min, 772        equivalent, about 1 min
            registers without partner
Top         no answer after 30 min, 269        equivalent, about 1 min
            registers without partner
==========  =================================  =====================

A run in mode ``reset`` with ``sin_rst_n`` held low for 64 cycles also passed
at the tile, but the job keeps mode ``replace``, which claims more. A netlist
whose first copy of a gate takes ``scan_en`` as its enable
(``tests/cases/eq_gate_copy_enable.sed``) stops the merge, and ``make eq-tile``
needs it to. Both rows left ``signoff/pending``.
