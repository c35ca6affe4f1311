.. ----------------------------------------------------------------------------
.. release_1_6_3.rst  Clean-clone sign-off of release 1.6.3
.. ----------------------------------------------------------------------------

=====================================
Clean-clone sign-off of release 1.6.3
=====================================

1. Run
======

Run ``release_1_6_3`` cloned commit dc96f4e into a new folder beside the
project, with an empty build folder and an empty HOME, and ran ``make
signoff`` with its default cores: eight threads on cores 0 to 7 and the
checks on cores 8 to 11. It took 44 minutes 32 seconds and ended with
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
   PASS  frozen       4 of 4 items passed, 333 s
   PASS  record       32 of 32 items passed, 0 s
   SIGNOFF PASS arlberg_icu_wide_record: 30 passed; not applicable: antenna, rebuilt, levels, faults

The final DEF of release 1.6.3 equals that of the development run
``flush_3`` (SHA-256
d9d5ad1b6b7fe9054e59fa518d4bc6e63b36d4d10853bfb2d299612263b37ea5), with the
synthesis made anew in the clone, and the two pictures it drew are
pixel-equal to the committed ones (ImageMagick ``compare -metric AE``: 0
pixels). The sign-off gave the development run's figures, with the same
two surviving mutants (28 of 30, and 20 of 20). The checks gave, among
others::

   power PASS: full 21.859 mW (limit 22.2 mW), half 56.2% (limit 58.5%), idle 8.7% (limit 10%), standard cells, slow corner, leakage 0.322 mW at idle (limit 0.35 mW), ...

3. CI
=====

``.ci/run`` from a clean clone of the same commit, with HOME unset and
``MAKEFLAGS="THREADS=3 CPUS=12-14 CHECK_CPUS=12-14"`` beside the release
run, passed 8 of 8 steps in 12 minutes 53 seconds: the model's tests,
lock, design, bench, mutants and coverage on the delivered RTL, the
quiet-lane check, the side-by-side simulation, the flow through global
placement with its checks, equivalence of the placed netlist, the early
sign-off and the floorplan check.

4. Not run
==========

Power with the layout's delays was not run. The release run built no
earlier release but release 1.6, whose DEF it checked.
