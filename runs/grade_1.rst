.. ----------------------------------------------------------------------------
.. grade_1.rst  First layout of the 1.2 GHz grade and a stock-SLVT comparison
.. ----------------------------------------------------------------------------

=============================================================
First layout of the 1.2 GHz grade and a stock-SLVT comparison
=============================================================

1. Runs
=======

Run ``grade_1`` is the grade's flow to GDS without the spare-cell stage,
eight threads on cores 0 to 7, on the scripts that commit ba5cd8e holds
(the same flow without its last stage and without the routed repair's
slew limit). Synthesis of release 1.2.1's patched RTL at 833 ps in RVT and
LVT gave 59,219 cells and 16,124 um2, with an estimate of -47 ps once the
trees are built. The SLVT purchase ran after the repair that follows the
tree, with a target of 25 ps and a budget of 200 uW.

Run ``grade_stock`` is the same flow with ``GRADE_SLVT=stock`` and
``GRADE_VARIANT=grade_stock``, four threads on cores 8 to 11. Synthesis and
every repair then choose SLVT freely, as the 1.125 GHz flow does (58,122
cells, 16,032 um2, estimate -5 ps), and no SLVT is bought.

2. Purchase
===========

In ``grade_1`` the repair after the tree left +2.6 ps in RVT and LVT. The
purchase log gave these lines.

::

   SLVT purchase: target 25 ps, budget 200 uW
   SLVT round 1: 457 cells, 457 in all, 21.6 uW, worst slack 5.5 ps
   SLVT round 2: 125 cells, 582 in all, 27.2 uW, worst slack 6.2 ps
   SLVT round 5: 22 cells, 691 in all, 32.5 uW, worst slack 18.7 ps
   SLVT round 11: 1 cells, 720 in all, 33.8 uW, worst slack 25.0 ps
   SLVT purchase: 720 cells, 33.8 uW of leakage at the slow corner

Of the 720 cells, 140 are full adders of the multipliers' partial-sum
trees (FAx1), 92 OA331x1, 68 AO32x1, 34 AO331x1 and 32 XOR2x2, the stages
of the FMA paths of run ``grade_0``. Each move's cell, stage delay, path
slack and leakage is in the purchase's table
(``reports/.../slvt_grade_1200mhz_base_cts.tsv``).

3. Result
=========

The table gives the flow's figures at each stage. The placed figure is
taken before any setup repair, with ideal clocks, since the flow repairs
setup first after the tree.

========================================  ===============  ===============
Item                                      ``grade_1``      ``grade_stock``
========================================  ===============  ===============
Setup after detailed placement, ideal     -105.6 ps        -118.5 ps
Setup after the tree and its repair       +2.6 ps          +9.3 ps
Setup after the SLVT purchase             +25.0 ps         (none bought)
Setup after global routing                +6.4 ps          +5.9 ps
Setup and hold after the routed repair    +8.6, +11.1 ps   +6.4, +12.6 ps
Global-route overflow, detailed-route     1 track, 0       14 tracks, 0
markers
Design area, utilization                  18,177 um2, 58%  18,459 um2, 59%
Standard cells                            70,269           70,156
SLVT cells                                523 (0.74%)      8,599 (12.26%)
LVT cells                                 19,482           11,763
========================================  ===============  ===============

Both layouts meet 833 ps in the flow. The purchase reaches the same slack
with 523 SLVT cells where stock repair uses 8,599, which is what the plan's
leakage count asked for (specification, section 14.4).

Power of both routed netlists was measured afterwards with the project's
power check at SS and 833 ps (``make check-power-routed
CHECK_VARIANT=grade`` with ``FINAL_ODB`` set to each layout), beside
release 1.2.1's own runs at 889 ps. Leakage is the standard cells' in the
idle run, as the timer counts it.

==========================  ===============  ===============  ===============
Item                        ``grade_1``      ``grade_stock``  Release 1.2.1
==========================  ===============  ===============  ===============
Full load, standard cells   23.565 mW        25.605 mW        23.364 mW
Half load                   57.7% of full    58.9% of full    59.3% of full
Idle                        8.7% of full     10.3% of full    11.6% of full
Leakage at SS               0.343 mW         0.766 mW         0.642 mW
==========================  ===============  ===============  ===============

Stock repair's 8,599 SLVT cells leak 0.42 mW more than the purchase's
layout, and its half-load ratio stands 1.2 points higher, close to the
1.74 points per mW of the plan's estimate (0.73 points for 0.42 mW) plus
the larger dynamic power of its faster cells. The purchase was kept.

4. Not covered
==============

Neither run had the spare cells or a sign-off run. ``grade_1``'s layout is
the base of run ``grade_2``, whose record follows.
