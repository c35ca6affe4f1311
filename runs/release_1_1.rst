.. ----------------------------------------------------------------------------
.. release_1_1.rst  Release 1.1: make signoff from a clean clone
.. ----------------------------------------------------------------------------

============================================
Release 1.1: make signoff from a clean clone
============================================

1. Run
======

Release 1.1 is commit ed44266. A fresh clone of that commit, with an empty
build folder, ran ``make signoff`` with the sign-offs on eight cores and the
project's checks on four others (``taskset -c 0-7 make signoff CPUS=0-7
CHECK_CPUS=8-11 THREADS=8``). It rebuilt synthesis and the release 1.0
layout to GDS, the ECO (patched RTL, its synthesis, the gate script, report
and GDS), the release 1.1 views and the pictures, then ran the whole
sign-off of release 1.0 and of the ECO one after the other, and
``make checks CHECK_VARIANT=eco`` beside them. It took 2 hours 7 minutes
(7,632 s) and ended with status 0.

The rebuilt databases are those of the working runs: the release 1.0 DEF
hashes to a918a449fe8dab63 (as in release 1.0) and the ECO's DEF to
6d03e2b8893904d8 (as in run ``eco_4``). The redrawn placement picture has
the same pixels as the committed one, and the layout picture the same
pixels as the ECO's picture committed after the release commit (1cc298d).

2. Sign-off verdicts
====================

Release 1.0 (``signoff/arlberg_icu.toml``):

::

   pass   lock         3 of 3
   pass   design       14 of 14
   pass   bench        16 of 16
   pass   coverage     3 of 3
   pass   mutants      2 of 2
   pass   gatesim      24 of 24
   pass   size         2 of 2
   pass   equiv        6 of 6
   pass   rtl          6 of 6
   pass   structure    7 of 7
   pass   crossings    6 of 6
   n/a    frozen       0 of 0
   pass   placement    4 of 4
   pass   macros       15 of 15
   pass   grid         7 of 7
   pass   routing      6 of 6
   n/a    antenna      0 of 0
   pass   power        4 of 4
   pass   ir           2 of 2
   pass   drc          3 of 3
   pass   lvs          7 of 7
   pass   corners      11 of 11
   pass   parasitics   3 of 3
   pass   slack        42 of 42
   pass   clocks       16 of 16
   pass   electrical   13 of 13
   pass   sdc          23 of 23
   pass   constrained  19 of 19
   pass   exceptions   3 of 3
   n/a    rebuilt      0 of 0
   n/a    levels       0 of 0
   pass   goals        3 of 3
   n/a    faults       0 of 0
   pass   record       32 of 32
   SIGNOFF PASS arlberg_icu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ECO (``signoff/arlberg_icu-eco.toml``):

::

   pass   lock         2 of 2
   pass   design       14 of 14
   pass   bench        16 of 16
   pass   coverage     3 of 3
   pass   mutants      2 of 2
   pass   gatesim      24 of 24
   pass   size         2 of 2
   pass   equiv        6 of 6
   pass   rtl          6 of 6
   pass   structure    7 of 7
   pass   crossings    6 of 6
   pass   frozen       5 of 5
   pass   placement    4 of 4
   pass   macros       15 of 15
   pass   grid         7 of 7
   pass   routing      6 of 6
   n/a    antenna      0 of 0
   pass   power        4 of 4
   pass   ir           2 of 2
   pass   drc          3 of 3
   pass   lvs          7 of 7
   pass   corners      11 of 11
   pass   parasitics   3 of 3
   pass   slack        42 of 42
   pass   clocks       16 of 16
   pass   electrical   13 of 13
   pass   sdc          23 of 23
   pass   constrained  19 of 19
   pass   exceptions   3 of 3
   n/a    rebuilt      0 of 0
   n/a    levels       0 of 0
   pass   goals        3 of 3
   n/a    faults       0 of 0
   pass   record       32 of 32
   SIGNOFF PASS arlberg_icu-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both record checks compared every figure with ``runs/signoff.csv`` and
found them equal (32 of 32 each), so the figures of runs ``signoff_4`` and
``signoff_eco_1`` stand.

3. Project checks on the ECO layout
===================================

::

   floorplan PASS: 7 of 7 checks pass; utilization 51.7% at the start, 97.0% placed; chains 1731/1731/1731/1731/1731/1731/1730/1730
   gating PASS: gated 97.1%, SLVT 9.4%, utilization 51.7% at the start and 97.0% placed
   m7 PASS: layout pass, declared bands pass, LEF abstract pass; 1127 of 3361 M7 tracks declared for the top level
   scan PASS: 1795 shifts at 200 MHz, every pattern intact; lengths 1731 1731 1731 1731 1731 1731 1730 1730, 13846 flops in 8 chains; scan_out inverted (i) or true (t) per chain: iiiiiitt
   reset-x PASS: 4 of 4 runs clean (rtl running, rtl stopped, netlist running, netlist stopped)
   quiet-lanes PASS: 12 of 12 bench runs clean on the RTL, 506142 idle, 175611 bypass-only and 509862 held lane-cycles judged
   quiet-lanes-netlist PASS: 12 of 12 bench runs clean on the netlist build/checks_eco/final/arlberg_icu.v, 506142 idle, 175611 bypass-only and 509862 held lane-cycles judged
   equivalence PASS: arlberg_icu.v equals the RTL (mode replace, scan_en held at 0, scan_out left out, control_rule off, golden_x dont_care; stages of the flow's own netlist)
   power PASS: full 23.363 mW, half 59.3% (limit 60%), idle 11.6% (limit 15%), standard cells, slow corner; macros 3.310 / 2.267 / 1.160 mW at full, half and idle (idle limit 1.5 mW)
   macro-clocks PASS: 9 macros in runs workload, half, idle on the RTL, 58703 of 58703 edges with access, 27 rises through X with the enable not 0
   macro-clocks PASS: 9 macros in runs workload, half, idle on the netlist build/checks_eco/final/arlberg_icu.v, 58703 of 58703 edges with access, 27 rises through X with the enable not 0
   checks PASS

4. Other runs
=============

``make ci`` was run from a clean clone of commit 423e422 with an empty home
folder just before this run (7 of 7 steps passed in 935 s); the commits after
it change only records, the README and the layout picture. The result of
``make check-selftest`` is in the ECO run record.
