.. ----------------------------------------------------------------------------
.. grade_2.rst  Spare cells and a slew miss on the 1.2 GHz grade
.. ----------------------------------------------------------------------------

================================================
Spare cells and a slew miss on the 1.2 GHz grade
================================================

1. Runs
=======

Run ``grade_2`` is the first ``make grade``, the flow of run ``grade_1``
with release 1.2's spare-cell scripts as its last stage, eight threads on
cores 0 to 7. ``scripts/spare_groups.py`` placed 103 groups on the grade's
routed placement, and ``eco/spare_cells.tcl`` added 1,339 cells in fill
space.

::

   spare_groups: 103 groups over 70269 cells, reach 14 to 18 um, largest centre distance 18.50 um
   Spare cells added: 1339
   After the spares
   worst slack max 5.84
   worst slack min 10.49

A sign-off run limited to the frozen, electrical, slack, clocks and sdc
checks (run ``signoff_grade_slack_1``, ``--only``) passed all but the
electrical check.

::

   PASS  frozen       4 of 4 items passed
   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 2 pins over; worst rebuffer856/A 0.3354 ns (at most 0.32), rebuffer855/Y 0.3344 ns (at most 0.32)
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          23 of 23 items passed
   figures: period_ns=0.833 setup_slack_ns=0.016357 hold_slack_ns=0.010474

2. Cause
========

Setup repair after the tree had put an HB1xp67 delay cell,
``rebuffer855``, on a 67 um net from (15, 49) to the INVx1 ``rebuffer856``
at (21, 116), in front of record macro 0's inputs. The delay cells are
freed after the tree for hold repair at the SRAM inputs, and the repair
also took one as a repeater. The flow's extraction read 312.6 ps at
``rebuffer856/A``, under the 320 ps limit, so the routed repair saw no
miss, while sign-off's extraction read 335.4 ps.

3. Fix
======

A first try (run ``grade_3a``) passed a slew margin of 10% to the routed
repair's slew step. The routed repair calls that step only where a limit
is already broken, so it found no pin at or over a limit and the layout
came out as before. It was not kept.

Run ``grade_3`` gives the routed repair of the grade a slew limit of
288 ps, 10% under the kit's, set in the repair's own session
(``flow/grade_eco.tcl``) and in no constraint file. The repair then found
seven pins at or over that limit and mended them in its rounds.

::

   [INFO RCX-0910] Routed: setup slack 8.653, total 0.000, hold slack 11.087, pins at or over limits 7.
   After the ECO
   worst slack max 8.65
   worst slack min 13.44
   After the spares
   worst slack max 5.77
   worst slack min 13.46

The repair changed the routed layout, so the spare groups were placed
again on it: 104 groups over 70,567 cells, 1,352 spares.

The same limited sign-off run on that layout (run
``signoff_grade_slack_2``, slack and electrical only) passed both checks.

::

   PASS  electrical   13 of 13 items passed, 401 s
   PASS  slack        42 of 42 items passed, 402 s
   figures: period_ns=0.833 setup_slack_ns=0.016355 hold_slack_ns=0.013277

The table gives the figures of the two layouts.

==========================================  ===============  ===============  ===============
Item                                        ``grade_2``      ``grade_3``      Release 1.2.1
==========================================  ===============  ===============  ===============
Setup at SS, sign-off                       +16.4 ps         +16.4 ps         +10.8 ps
Hold at FF, sign-off                        +10.5 ps         +13.3 ps         +12.6 ps
Slew misses at SS, sign-off                 2                0                0
Setup and hold after the spares, flow       +5.84, +10.49    +5.77, +13.46
Spare groups, cells                         103, 1,339       104, 1,352       97, 1,261
SLVT share, spares counted                  0.73%            0.74%            9.26%
Standard-cell leakage at SS, idle run       not measured     0.345 mW         0.642 mW
Half-load ratio                             not measured     57.7%            59.3%
==========================================  ===============  ===============  ===============

``grade_2``'s layout was replaced by the next run before its power was
measured. Without its spares it is ``grade_1``'s, which drew 57.7% at
half load with 0.343 mW of leakage (record of the first layout).

Run ``grade_4`` rebuilt the grade after the SLVT purchase was changed to
stop at the move that reaches its budget. The budget is not reached in the
grade, and the final DEF is the same as ``grade_3``'s (730513...).

4. Whole sign-off
=================

The whole sign-off of ``grade_3``'s layout (run ``signoff_grade_1``, 47
minutes with ``-j 8`` on cores 0 to 7, ``--record``) gave:

::

   PASS  drc          3 of 3 items passed, 2466 s
   PASS  gatesim      24 of 24 items passed, 2823 s
   PASS  mutants      2 of 2 items passed, 2844 s
   N/A   record       30 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS arlberg_icu_1200mhz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures: setup +16.4 ps at SS, hold +13.3 ps at FF, port skew 9.5 ps,
clock skew 30.4 ps, static drop 0.92% on VDD and 1.01% on VSS, 29 of 30
mutants and 20 of 20 control mutants caught, 99.9% of lines and 98.2% of
branches covered. ``make checks CHECK_VARIANT=grade`` on the same layout
passed every check (floorplan, gating, M7, scan, reset on the placed and
routed netlists, quiet lanes, equivalence, power, macro clocks and spares).

5. Not covered
==============

The two limited runs judge no DRC, LVS, IR drop, power or function. The
flow reads setup about 10 ps lower than sign-off on the grade, so its own
figures are conservative.
