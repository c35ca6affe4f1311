.. ----------------------------------------------------------------------------
.. release_1_4.rst  Clean-clone sign-off of release 1.4
.. ----------------------------------------------------------------------------

===================================
Clean-clone sign-off of release 1.4
===================================

1. Run
======

Run ``release_1_4`` cloned commit b7b7779 into a new folder beside the
project, with an empty build folder and an empty HOME, and ran ``make
signoff CPUS=0-7 THREADS=8 CHECK_CPUS=8-11``. It took 82 minutes 45 seconds
and ended with code 0.

2. Result
=========

The rebuilt layouts of releases 1.0 to 1.3 equal the recorded ones, and
release 1.4's final DEF equals that of the development runs ``lowpower_4``
and ``lowpower_5`` (681bbb3f6d1f...).

::

   release 1.0 DEF PASS: a918a449fe8dab633e94f632c861471bacdbda70d1522c5ea23af6b9df2e18ae
   release 1.1 DEF PASS: 6d03e2b8893904d893398d9f6507b0fc3659bc35c02c8a744e8f36c9075956a4
   release 1.2 DEF PASS: 01f4a318ba97aaeb1373b0754614b2918fccbf1fb7d8e3ab2cdcc8f79a9b3698
   release 1.2.1 DEF PASS: 08e7eb0953e6c8934d30de74bb9050f097966479a3ce5b264520ed096429931b
   release 1.3 DEF PASS: 730513037222bcb58ccdc86334271e3f0ec618d8e133f90ea3bcb84c1d57c593
   views PASS: 11 of 11 views opened                       (release 1.4)
   views PASS: 11 of 11 views opened                       (1.2 GHz grade)
   SIGNOFF PASS arlberg_icu-lowpower: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS arlberg_icu_1200mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   checks on release 1.4: PASS
   checks on the 1.2 GHz grade: PASS

Both sign-offs passed their record check, 32 of 32 figures within 2% of
``runs/signoff.csv``. Its checks gave these lines among the others.

::

   power PASS: full 22.125 mW (limit 22.2 mW), half 57.3% (limit 58.5%), idle 9.4% (limit 10%), standard
     cells, slow corner, leakage 0.298 mW at idle (limit 0.35 mW), ...; macros 3.310 / 2.267 / 1.160 mW
     at full, half and idle (idle limit 1.5 mW, each at most 3.310 / 2.267 / 1.160 mW)

The four pictures that the run drew have the committed pixels
(``compare -metric AE`` gave 0 for each).

3. Release 1.2.1
================

``make signoff-1.2.1`` ran in the project's own build folder, with three
threads on cores 12 to 14, from 17:26 beside the last development runs and
the run above, in 108 minutes. It started on the tree that commit b7b7779
then recorded, whose inputs to release 1.2.1 (its layout, its sign-off
configuration and the constraints) are those of commit 99b618c and of the
release commit. It wrote release 1.2.1's views, ran its whole sign-off and
``make checks CHECK_VARIANT=metal``, and ended with code 0.

::

   views PASS: 11 of 11 views opened
   PASS  record       32 of 32 items passed
   SIGNOFF PASS arlberg_icu-metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   spares PASS: 97 groups, 1261 spares (1.77% of standard cells), largest distance 17.36 um (limit 20 um), ...
   checks PASS
