.. ----------------------------------------------------------------------------
.. release_1_3.rst  Clean-clone sign-off of release 1.3
.. ----------------------------------------------------------------------------

===================================
Clean-clone sign-off of release 1.3
===================================

1. Run
======

Run ``release_1_3`` cloned commit f54063f into a new folder beside the
project, with an empty build folder, and ran ``taskset -c 0-11 make
signoff CPUS=0-7 CHECK_CPUS=8-11 THREADS=8``. It took 71 minutes 39
seconds and ended with code 0.

2. Result
=========

The rebuilt layouts of releases 1.0 to 1.2.1 equal the recorded ones, and
the grade's final DEF equals that of the development runs ``grade_3`` and
``grade_4`` (730513037222...).

::

   release 1.0 DEF PASS: a918a449fe8dab633e94f632c861471bacdbda70d1522c5ea23af6b9df2e18ae
   release 1.1 DEF PASS: 6d03e2b8893904d893398d9f6507b0fc3659bc35c02c8a744e8f36c9075956a4
   release 1.2 DEF PASS: 01f4a318ba97aaeb1373b0754614b2918fccbf1fb7d8e3ab2cdcc8f79a9b3698
   release 1.2.1 DEF PASS: 08e7eb0953e6c8934d30de74bb9050f097966479a3ce5b264520ed096429931b
   views PASS: 11 of 11 views opened                       (release 1.2.1)
   views PASS: 11 of 11 views opened                       (1.2 GHz grade)
   SIGNOFF PASS arlberg_icu-metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS arlberg_icu_1200mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   checks on release 1.2.1: PASS
   checks on the 1.2 GHz grade: PASS

Both sign-offs passed their record check, 32 of 32 figures within 2% of
``runs/signoff.csv``. The grade's figures are those of run
``signoff_grade_1``: setup +16.4 ps at SS, hold +13.3 ps at FF. Its checks
gave these lines among the others.

::

   power PASS: full 23.574 mW, half 57.7% (limit 60%), idle 8.7% (limit 15%), ...
   spares PASS: 104 groups, 1352 spares (1.88% of standard cells), largest distance 16.09 um (limit 20 um), ...
   scan PASS: 1795 shifts at 200 MHz, every pattern intact; lengths 1731 1731 1731 1731 1731 1731 1730 1730, ...

The three pictures that the run drew have the committed pixels
(``compare -metric AE`` gave 0 for each).

3. Release 1.2
==============

``make signoff-1.2`` ran in the project's own build folder on the same
commit, with three threads on cores 12 to 14, beside the run above, in 88
minutes. It wrote release 1.2's views, ran its whole sign-off and ``make
checks CHECK_VARIANT=spares``, and ended with code 0.

::

   views PASS: 11 of 11 views opened
   SIGNOFF PASS arlberg_icu-spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
   spares PASS: 97 groups, 1261 spares (1.77% of standard cells), largest distance 17.36 um (limit 20 um), ...
   checks PASS

Its record check also passed, 32 of 32. The build folder was not empty,
so its layouts came from earlier builds of the same files (release 1.2's
DEF 01f4a318..., as in the clean-clone run).

4. Not covered
==============

``make signoff-1.1`` and ``make signoff-1.0`` were not run. ``make ci`` was
run on a clean clone of commit 1ba195c (9 of 9 steps, 9 minutes 58
seconds), whose build files equal those of f54063f; the later commit
changes only documents, run records and ``runs/signoff.csv``.
