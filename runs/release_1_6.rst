.. ----------------------------------------------------------------------------
.. release_1_6.rst  Clean-clone sign-off of release 1.6
.. ----------------------------------------------------------------------------

===================================
Clean-clone sign-off of release 1.6
===================================

1. Run
======

Run ``release_1_6`` cloned commit d52852e into a new folder beside the
project, with an empty build folder and an empty HOME, and ran ``make
signoff CPUS=0-7 THREADS=8 CHECK_CPUS=8-11``. It took 103 minutes 13 seconds and ended with
code 0. The three whole sign-offs ran one after the other on cores 0 to
7, and the checks on the three layouts beside them on cores 8 to 11. Two
earlier starts did not count. The first had a cleared environment and
stopped at once in synthesis, without the flow's paths. The second stopped
in release 1.4's floorplan when the disk filled up with scratch builds of
earlier releases, and the run was started again from an empty build folder
once they were deleted.

2. Result
=========

The rebuilt layouts of releases 1.0 to 1.5 equal the recorded ones, and
release 1.6's final DEF equals that of the development run
``wide_record_4`` (3c2aaccb42ce...).

::

   release 1.0 DEF PASS: a918a449fe8dab633e94f632c861471bacdbda70d1522c5ea23af6b9df2e18ae
   release 1.1 DEF PASS: 6d03e2b8893904d893398d9f6507b0fc3659bc35c02c8a744e8f36c9075956a4
   release 1.2 DEF PASS: 01f4a318ba97aaeb1373b0754614b2918fccbf1fb7d8e3ab2cdcc8f79a9b3698
   release 1.2.1 DEF PASS: 08e7eb0953e6c8934d30de74bb9050f097966479a3ce5b264520ed096429931b
   release 1.3 DEF PASS: 730513037222bcb58ccdc86334271e3f0ec618d8e133f90ea3bcb84c1d57c593
   release 1.4 DEF PASS: 681bbb3f6d1f7e8fe315fb55827090eff19e8213381b6d39c8df4c7229bc2d68
   release 1.5 DEF PASS: b9c92195053b25f9c270aa963b3df37020fe4b0af88fb8fba318dd5634631178
   views PASS: 11 of 11 views opened                       (release 1.6)
   views PASS: 11 of 11 views opened                       (release 1.5)
   views PASS: 11 of 11 views opened                       (1.2 GHz grade)
   lef-pins PASS: 339 signal pins and the 198.072 x 141.48 um outline equal those of build/views_compact/arlberg_icu.lef
   SIGNOFF PASS arlberg_icu_wide_record: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS arlberg_icu_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS arlberg_icu_1200mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   checks on wide_record: PASS
   checks on compact: PASS
   checks on grade: PASS

All three sign-offs passed their record check, 32 of 32 figures within 2%
of ``runs/signoff.csv``. The final DEF of release 1.6 has SHA-256
3c2aaccb42ce5d90cba44185477b5cea03990b3761c1ed53f8e6f66e616f6e8b. Release
1.6's checks gave these lines among the others.

::

   floorplan PASS: 7 of 7 checks pass; utilization 61.9% at the start, 67.7% placed; chains 1747/1747/1747/1747/1747/1747/1746/1746
   gating PASS: gated 97.1% (79 spare flops apart), SLVT 0.5%, utilization 61.9% at the start and 71.2% without fill
   power PASS: full 21.401 mW (limit 22.2 mW), half 57.8% (limit 58.5%), idle 8.4% (limit 10%), standard
     cells, slow corner, leakage 0.292 mW at idle (limit 0.35 mW), ...
   spares PASS: 79 groups, 1027 spares (1.38% of standard cells), largest distance 16.15 um (limit 20 um), ...

The seven pictures that the run drew have the committed pixels
(``compare -metric AE`` gave 0 for each).

3. CI
=====

``.ci/run`` from a second clean clone of commit d52852e, with an empty HOME
and three threads on cores 12 to 14 beside the run above, ran ``make ci``
and passed 13 of 13 steps in 10 minutes 53 seconds, among them
``ci-wide_record-function`` (``--only lock,design,bench`` on release 1.6's
configuration) and ``side-by-side``. Its first attempt had failed four
steps when the disk filled up.

4. Not checked
==============

The run used the project's thread counts only. DRC judged 60 of the die's
300 windows for each 1.125 GHz part, and power comes from zero-delay
activity with typical-only SRAM views.
