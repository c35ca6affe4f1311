.. ----------------------------------------------------------------------------
.. release_1_5.rst  Clean-clone sign-off of release 1.5
.. ----------------------------------------------------------------------------

===================================
Clean-clone sign-off of release 1.5
===================================

1. Run
======

Run ``release_1_5`` cloned commit 4344b9e into a new folder beside the
project, with an empty build folder and an empty HOME, and ran ``make
signoff CPUS=0-7 THREADS=8 CHECK_CPUS=8-11``. It took 111 minutes 49
seconds and ended with code 0. The three whole sign-offs ran one after the
other on cores 0 to 7, and the checks on the three layouts beside them on
cores 8 to 11.

2. Result
=========

The rebuilt layouts of releases 1.0 to 1.4 equal the recorded ones, and
release 1.5's final DEF equals that of the development run ``compact_1``
(b9c92195053b...).

::

   release 1.0 DEF PASS: a918a449fe8dab633e94f632c861471bacdbda70d1522c5ea23af6b9df2e18ae
   release 1.1 DEF PASS: 6d03e2b8893904d893398d9f6507b0fc3659bc35c02c8a744e8f36c9075956a4
   release 1.2 DEF PASS: 01f4a318ba97aaeb1373b0754614b2918fccbf1fb7d8e3ab2cdcc8f79a9b3698
   release 1.2.1 DEF PASS: 08e7eb0953e6c8934d30de74bb9050f097966479a3ce5b264520ed096429931b
   release 1.3 DEF PASS: 730513037222bcb58ccdc86334271e3f0ec618d8e133f90ea3bcb84c1d57c593
   release 1.4 DEF PASS: 681bbb3f6d1f7e8fe315fb55827090eff19e8213381b6d39c8df4c7229bc2d68
   views PASS: 11 of 11 views opened                       (release 1.5)
   views PASS: 11 of 11 views opened                       (release 1.4)
   views PASS: 11 of 11 views opened                       (1.2 GHz grade)
   SIGNOFF PASS arlberg_icu_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS arlberg_icu-lowpower: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS arlberg_icu_1200mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   checks on compact: PASS
   checks on lowpower: PASS
   checks on grade: PASS

All three sign-offs passed their record check, 32 of 32 figures within 2%
of ``runs/signoff.csv``. Release 1.5's checks gave these lines among the
others.

::

   floorplan PASS: 7 of 7 checks pass; utilization 61.6% at the start, 67.4% placed; chains 1731/1731/1731/1731/1731/1731/1730/1730
   gating PASS: gated 97.1% (81 spare flops apart), SLVT 0.4%, utilization 61.6% at the start and 69.8% without fill
   power PASS: full 22.061 mW (limit 22.2 mW), half 56.6% (limit 58.5%), idle 8.1% (limit 10%), standard
     cells, slow corner, leakage 0.324 mW at idle (limit 0.35 mW), ...
   spares PASS: 81 groups, 1053 spares (1.53% of standard cells), largest distance 16.69 um (limit 20 um), ...

The six pictures that the run drew have the committed pixels
(``compare -metric AE`` gave 0 for each).

3. CI
=====

``.ci/run`` from a second clean clone of commit 4344b9e, with an empty HOME
and three threads on cores 12 to 14 beside the run above, ran ``make ci``
and passed 11 of 11 steps in 14 minutes 14 seconds, among them
``ci-compact-function`` (``--only lock,design`` on release 1.5's
configuration).

4. Not checked
==============

DRC judged 60 of the compact die's 300 windows. Power and drop use
zero-delay activity and typical-only SRAM views. The timed-activity and
macro-margin figures of the README are not part of ``make signoff``; they
come from the development runs named there.
