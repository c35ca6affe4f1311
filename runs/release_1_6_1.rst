.. ----------------------------------------------------------------------------
.. release_1_6_1.rst  Clean-clone sign-off of release 1.6.1
.. ----------------------------------------------------------------------------

=====================================
Clean-clone sign-off of release 1.6.1
=====================================

1. Run
======

Run ``release_1_6_1`` cloned commit 2352463 into a new folder beside the
project, with an empty build folder and an empty HOME, and ran ``make
signoff`` with its default cores: eight threads on cores 0 to 7 and the
checks on cores 8 to 11. It took 36 minutes 57 seconds and ended with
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
   PASS  frozen       4 of 4 items passed, ...
   PASS  record       32 of 32 items passed, 0 s
   SIGNOFF PASS arlberg_icu_wide_record: 30 passed; not applicable: antenna, rebuilt, levels, faults

The final DEF of release 1.6.1 equals that of the development run
``depth_bound_1`` (SHA-256
9f442e5eecc135a6c17d2f130783d3fc9e9f39cc473e625a0c745b4860cd9dc0), and the
two pictures it drew are pixel-equal to the committed ones. The sign-off
gave setup +30.0 ps at SS, hold +10.9 ps at FF, port skew 14.9 ps, drop
0.93% on VDD and 1.14% on VSS, mutants 29 of 30 and 20 of 20, and coverage
of 99.9% of lines and 99.8% of branches, as in development. The checks
gave the figures of the development run, among them::

   power PASS: full 21.857 mW (limit 22.2 mW), half 56.7% (limit 58.5%), idle 8.8% (limit 10%), standard cells, slow corner, leakage 0.307 mW at idle (limit 0.35 mW), ...
   quiet-lanes PASS: 12 of 12 bench runs clean on the RTL, ...; left out, as they enter scan shift: scan_entry
   spares PASS: 81 groups, 1053 spares (1.50% of standard cells), largest distance 15.79 um (limit 20 um), ...

3. CI
=====

``.ci/run`` from a clean clone of the same commit, with HOME unset and
``MAKEFLAGS="THREADS=3 CPUS=12-14 CHECK_CPUS=12-14"`` beside the release
run, passed 8 of 8 steps in 9 minutes 17 seconds: the model's tests,
lock, design, bench, mutants and coverage on the delivered RTL, the
quiet-lane check, the side-by-side simulation, the flow through global
placement with its checks, equivalence of the placed netlist, the early
sign-off and the floorplan check.

4. Not run
==========

Power with the layout's delays was not run. The release run built no
earlier release but release 1.6, whose rebuild is checked by its DEF
alone.
