.. ----------------------------------------------------------------------------
.. release_1_6_2.rst  Clean-clone sign-off of release 1.6.2
.. ----------------------------------------------------------------------------

=====================================
Clean-clone sign-off of release 1.6.2
=====================================

1. Run
======

Run ``release_1_6_2`` cloned commit aa3e564 into a new folder beside the
project, with an empty build folder and an empty HOME, and ran ``make
signoff`` with its default cores: eight threads on cores 0 to 7 and the
checks on cores 8 to 11. It took 39 minutes 46 seconds and ended with
code 0. Release 1.6 was rebuilt from commit d52852e first, as the start of
the frozen comparison.

2. Result
=========

::

   release 1.6 DEF PASS: 3c2aaccb42ce5d90cba44185477b5cea03990b3761c1ed53f8e6f66e616f6e8b
   views PASS: 11 of 11 views opened
   pin-timing PASS: 12 rows, mode func
   pin-timing PASS: 12 rows, mode shift
   checks PASS
   PASS  frozen       4 of 4 items passed, 316 s
   PASS  record       32 of 32 items passed, 0 s
   SIGNOFF PASS arlberg_icu_wide_record: 30 passed; not applicable: antenna, rebuilt, levels, faults

The final DEF of release 1.6.2 equals that of the development run
``widening_3`` (SHA-256
0476a87e79c28443f5c401c517847aa7533db7847930db2c301c23bc73fff507), and the
two pictures it drew are pixel-equal to the committed ones (ImageMagick
``compare -metric AE``: 0 pixels). The sign-off gave setup +17.6 ps at SS,
hold +11.6 ps at FF, port skew 17.3 ps, drop 0.88% on VDD and 1.18% on
VSS, mutants 28 of 30 and 20 of 20, and coverage of 99.9% of lines and
99.8% of branches, as in development. The checks gave the figures of the
development run, among them::

   power PASS: full 21.646 mW (limit 22.2 mW), half 57.1% (limit 58.5%), idle 9.0% (limit 10%), standard cells, slow corner, leakage 0.336 mW at idle (limit 0.35 mW), ...
   quiet-lanes PASS: 12 of 12 bench runs clean on the RTL, 605733 idle, 268650 bypass-only and 609921 held lane-cycles judged
   quiet-lanes-netlist PASS: 12 of 12 bench runs clean on the netlist build/checks_wide_record/final/arlberg_icu.v, ...
   spares PASS: 77 groups, 1001 spares (1.35% of standard cells), largest distance 16.47 um (limit 20 um), ...

3. CI
=====

``.ci/run`` from a clean clone of the same commit, with HOME unset and
``MAKEFLAGS="THREADS=3 CPUS=12-14 CHECK_CPUS=12-14"`` beside the release
run, passed 8 of 8 steps in 11 minutes 36 seconds: the model's tests,
lock, design, bench, mutants and coverage on the delivered RTL, the
quiet-lane check, the side-by-side simulation, the flow through global
placement with its checks, equivalence of the placed netlist, the early
sign-off and the floorplan check.

4. Checks of the checks
=======================

The quiet-lane check with the earlier checkers, which judge samples taken
in test mode, failed the three reset runs that carry ``scan_entry``::

   quiet-lanes FAIL: 9 of 12 bench runs clean on the RTL, 608133 idle, 276750 bypass-only and 618021 held lane-cycles judged

``make check-selftest`` on the development layout (run
``selftest_widening_3``, cores 12 to 14, 11 minutes 33 seconds) gave::

   selftest PASS: 10 of 10 checks failed on their corrupted input

A second ``.ci/run`` from another clean clone of the commit, after the
release run, passed 8 of 8 steps in 12 minutes 18 seconds.

5. Not run
==========

Power with the layout's delays was not run. The release run built no
earlier release but release 1.6, whose DEF it checked.
