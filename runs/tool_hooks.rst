.. ----------------------------------------------------------------------------
.. tool_hooks.rst  Layout rebuilt with the router's commands in hooks
.. ----------------------------------------------------------------------------

==================================================
Layout rebuilt with the router's commands in hooks
==================================================

1. Change
=========

Two layout scripts called commands that only the router has. The wire
estimates of every stage came from ``set_extraction_rules_file -flow`` in
the parasitics script, and the ECO stage ran ``repair_routed_timing``. Both
calls now stand in hooks of the tool folder, whose paths the tool make
include exports, and the layout scripts source those hooks. The hooks are
inputs of the floorplan and ECO stages' content stamps, so the change
restarted the layout at the floorplan.

2. Run
======

Commit 9121a38 with the two scripts changed (the next commit) ran
``make final`` with eight threads on cores 0 to 7, from the floorplan to
GDS, in 5 minutes 21 seconds. Synthesis ran again, because the tool make
include is one of its inputs, and wrote the same netlist.

3. Result
=========

The routed database, its DEF and its netlist are byte for byte those of
release 1.0, so the sign-off figures of release 1.0 stand for this layout.
The table gives the SHA-256 sums of the final files before and after.

==============  ==========================  ==========================
File            Before (release 1.0)        After
==============  ==========================  ==========================
6_final.def     a918a449fe8dab63...         a918a449fe8dab63...
6_final.odb     a52a939c6e60a3a4...         a52a939c6e60a3a4...
6_final.v       4957cb6722f0dcc7...         4957cb6722f0dcc7...
6_final.gds     b99470a10d85015b...         1033641637e86c84...
==============  ==========================  ==========================

The GDS files have the same size (115,864,252 bytes) and differ in 1,686
bytes, all in the time stamps of the library and structure header
records. With those dates left out, both hash to 68dc8c98b6163ec3. No
sign-off was run on the rebuilt layout, since it equals the signed-off one.
