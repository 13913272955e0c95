eq-hold: the top's equivalence with the tiles' scan inputs held
================================================================

At ``signoff-1`` the top's ``equiv`` and ``rtl`` checks failed on the 64 tile
inputs ``u_tile*/scan_in``, which the scan stitch rewires when it threads the
top's chains through the tiles::

   FAIL  equiv        5 of 6 items passed
           fail macros: 64 of 9328 macro inputs differ from the synthesised netlist: u_tile7/scan_in[0], ...
   FAIL  rtl          4 of 6 items passed

They stood in the pending list as faults of the command, because
``[[inserted]]`` had refused an instance pin in ``ports``. Two ways had not
been tried: a ``hold`` on the tile inputs, and joining the tiles' chain
segments in the top's RTL. The first was tried first and serves, so the RTL
and the ports stay as they are.

Fix
---

``[[inserted]]`` in ``signoff/npml_lane.toml`` now holds the tiles' scan
inputs at 0 together with ``scan_en``::

   hold = { scan_en = 0, "u_tile*/scan_in*" = 0 }

A tile reads ``scan_in`` only with ``scan_en`` high, which the tile's own
equivalence shows (it passes with only ``scan_en`` held), so holding both
compares the functional logic alone and hides no functional input.

Result
------

Run on the routed top of ``route-lane`` (layout of a5f60f4, configuration of
406a17f), with ``--only lock,design,equiv,rtl``::

   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed

==========================  ==================  ==================
Item                        signoff-1           eq-hold
==========================  ==================  ==================
equiv                       5 of 6              6 of 6
rtl                         4 of 6              7 of 7
Pending rows on the command three                0
==========================  ==================  ==================

The rows ``npml_lane:equiv:macros``, ``npml_lane:rtl:macros`` and
``npml_lane:rtl:registers`` left the pending list with 406a17f. The log of
this run was not kept. The checks ran again on the layout of
``route-lane-3`` in the release sign-off, whose result the README gives.
