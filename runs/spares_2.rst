.. ----------------------------------------------------------------------------
.. spares_2.rst  Release 1.2 sign-off with the spares excepted
.. ----------------------------------------------------------------------------

==================================================
Release 1.2 sign-off with the spare cells excepted
==================================================

1. Cause and fix
================

The whole sign-off of release 1.2 (runs ``signoff_spares_1`` and
``release_1_2_1``) failed two items of the frozen check, logic and
clock_tree, on the 97 spare flops. Its frozen table kept the ports, pins,
pin order, outline, placement, logic and clock tree of release 1.1 and
excepted nothing. In the release run the two items stood in
``signoff/pending`` as a fault of the command, and the verdict was SIGNOFF
OPEN.

That diagnosis was wrong. The logic item lets only sizes, buffers,
inverter pairs, cloned gates and swaps of like pins differ, and the clock
tree item compares the tree's cells, places and sinks. A spare flop is an
added register and an added sink by these definitions, whatever its tied
pins hold, so the check counted it correctly. For spare cells the
command's help names the ``except`` list of the frozen table, which takes
a reason.

Commit fd492b9 excepts the spare cells by name (``spare_*``) with a
written reason and removes the two pending rows. The spares themselves stay
covered by ``make check-spares``, which checks every group's mix, every
tied input and every open output. The layout is that of run ``spares_1``
(final DEF 01f4a318...).

2. Run
======

Run ``signoff_spares_3`` is the whole sign-off of
``signoff/arlberg_icu-spares.toml`` on commit 1f6e974, run as
``taskset -c 8-14 signoff run signoff/arlberg_icu-spares.toml -j 7 --out
build/signoff/spares``. It took 42 minutes 16 seconds and passed 30
checks. These lines are from its report.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       8 of 8 items passed, 437 s
           note: logic: frozen.except allows 97 changes
           note: clock_tree: frozen.except allows 97 changes
   PASS  slack        42 of 42 items passed, 506 s
   PASS  record       32 of 32 items passed, 0 s
   SIGNOFF PASS arlberg_icu-spares: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen check's figures were 1,261 cells added, 480 nets routed again
and no cell removed, resized or moved. Its eighth item found that every
name of the except list matches a change. Every figure of the record check
lay within 2% of ``runs/signoff.csv``, so the rows of the configuration
were not written again (setup +10.9 ps, hold +12.6 ps, 58,035 cells after
synthesis, as in run ``signoff_spares_2``).

3. Result
=========

The table compares the frozen check of the first sign-off (run
``signoff_spares_1``) and the verdict of the release run with this run on
the same layout.

======================  ===========================  =========================
Item                    Before                       Run ``signoff_spares_3``
======================  ===========================  =========================
Ports, pins, pin order  pass                         pass
Outline, placement      pass                         pass
Logic                   fail, 97 spare flops added   pass, 97 changes excepted
Clock tree              fail, 97 spare flops added   pass, 97 changes excepted
Frozen check            5 of 7 items                 8 of 8 items
Verdict                 SIGNOFF OPEN, 29 passed      SIGNOFF PASS, 30 passed
                        (run ``release_1_2_1``)
======================  ===========================  =========================

Release 1.2 is signed off.

4. Failed and not run
=====================

A first whole run of the same command (45 minutes 35 seconds), started
before the 1.2 GHz grade's locked limits had been copied into the project
by commit 7e90be2, gave SIGNOFF FAIL on the lock check alone.

::

   FAIL  lock         1 of 2 items passed, 0 s
           fail files: 1 of 5 locked files are missing or changed: signoff/arlberg_icu_1200mhz.limits.toml
   SIGNOFF FAIL arlberg_icu-spares (not signed off): 29 passed; failed: lock; not applicable: antenna, rebuilt, levels, faults

Its other 29 checks passed as in ``signoff_spares_3``, frozen with the
same two notes. The configuration's shared settings, split into files of
their own by commit 7e90be2, hold the same keys and values.

``make signoff-1.2`` was not run, so neither the views of release 1.2 nor
``make checks CHECK_VARIANT=spares`` ran on this commit. ``make
check-spares`` last passed on this layout in run ``spares_1``.
