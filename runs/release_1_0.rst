.. ----------------------------------------------------------------------------
.. release_1_0.rst  Release 1.0: make signoff from a clean clone
.. ----------------------------------------------------------------------------

===========================================
Release 1.0: make signoff from a clean clone
===========================================

1. Run
======

Release 1.0 is commit 236d66e. A fresh clone of that
commit, with an empty build folder, ran ``make signoff`` with eight threads
pinned to eight cores (``make signoff CPUS=0-7 CHECK_CPUS=4-7 THREADS=8``).
It rebuilt synthesis, the layout to GDS, the hand-off views and the
pictures, then ran the whole sign-off and ``make checks``. It took
116 minutes 8 seconds and ended with status 0. The working tree was clean
after the run apart from the two pictures in ``runs/``, which were
redrawn with the same pixels.

2. Sign-off verdict
===================

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 68 s
   PASS  size         2 of 2 items passed, 81 s
   PASS  design       14 of 14 items passed, 88 s
   PASS  structure    7 of 7 items passed, 107 s
   PASS  grid         7 of 7 items passed, 122 s
   PASS  crossings    6 of 6 items passed, 305 s
   PASS  equiv        6 of 6 items passed, 542 s
   PASS  lvs          7 of 7 items passed, 643 s
   PASS  electrical   13 of 13 items passed, 786 s
   PASS  parasitics   3 of 3 items passed, 788 s
   PASS  slack        42 of 42 items passed, 794 s
   PASS  corners      11 of 11 items passed, 796 s
   PASS  bench        16 of 16 items passed, 799 s
   PASS  coverage     3 of 3 items passed, 956 s
   PASS  rtl          6 of 6 items passed, 964 s
   PASS  macros       15 of 15 items passed, 1290 s
   PASS  routing      6 of 6 items passed, 2106 s
   PASS  power        4 of 4 items passed, 2289 s
   PASS  ir           2 of 2 items passed, 2766 s
   PASS  drc          3 of 3 items passed, 3059 s
   PASS  gatesim      24 of 24 items passed, 3168 s
   PASS  mutants      2 of 2 items passed, 3300 s
   PASS  exceptions   3 of 3 items passed, 3510 s
   PASS  clocks       16 of 16 items passed, 3511 s
   PASS  constrained  19 of 19 items passed, 3511 s
   PASS  sdc          23 of 23 items passed, 3512 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       32 of 32 items passed, 0 s
   SIGNOFF PASS arlberg_icu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the run's 32 figures with ``runs/signoff.csv``,
which run ``signoff_4`` wrote from the same layout, and found them equal:
setup +10.899 ps at SS, hold +12.588 ps at FF, 57,919 cells after
synthesis, 737,814 um of wire and 65.906 mW at the typical corner.

3. Views and the project's own checks
=====================================

::

   views PASS: 11 of 11 views opened
   pin-timing PASS: 12 rows, mode func
   pin-timing PASS: 12 rows, mode shift
   floorplan PASS: 7 of 7 checks pass; utilization 51.7% at the start, 56.8% placed; chains 1731/1731/1731/1731/1731/1731/1730/1730
   gating PASS: gated 97.1%, SLVT 6.6%, utilization 51.7% at the start and 56.8% placed
   m7 PASS: layout pass, declared bands pass, LEF abstract pass; 1127 of 3361 M7 tracks declared for the top level
   scan PASS: 1795 shifts at 200 MHz, every pattern intact; lengths 1731 1731 1731 1731 1731 1731 1730 1730, 13846 flops in 8 chains; scan_out inverted (i) or true (t) per chain: iiiiiitt
   reset-x PASS: 4 of 4 runs clean (rtl running, rtl stopped, netlist running, netlist stopped)
   reset-x PASS: 4 of 4 runs clean (rtl running, rtl stopped, netlist running, netlist stopped)
   quiet-lanes PASS: 12 of 12 bench runs clean on the RTL, 506142 idle, 175611 bypass-only and 509862 held lane-cycles judged
   quiet-lanes-netlist PASS: 12 of 12 bench runs clean on the netlist build/checks/final/arlberg_icu.v, 506142 idle, 175611 bypass-only and 509862 held lane-cycles judged
   equivalence PASS: arlberg_icu.v equals the RTL (mode replace, scan_en held at 0, scan_out left out, control_rule off, golden_x dont_care; stages of the flow's own netlist)
   power PASS: full 19.602 mW, half 57.3% (limit 60%), idle 5.0% (limit 15%), standard cells, slow corner
   power PASS: full 23.410 mW, half 59.4% (limit 60%), idle 11.8% (limit 15%), standard cells, slow corner
   checks PASS

The power check on the routed netlist gave, at the slow corner:

::

   workload  standard cells   23.410 mW   macros   28.416 mW
   half      standard cells   13.905 mW   macros   28.408 mW
   idle      standard cells    2.762 mW   macros   28.393 mW
   bypass    standard cells    3.446 mW   macros   28.412 mW
   bypass    lanes    1.259 mW

4. Continuous integration
=========================

``.ci/run`` ran in a fresh clone of the same commit with an empty home
folder, on seven cores (``CPUS=8-14 CHECK_CPUS=8-14 THREADS=7``) beside
the release run. It passed every step (``ci: 6 passed, 0 failed``) in
13 minutes 20 seconds.
