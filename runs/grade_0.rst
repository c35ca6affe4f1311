.. ----------------------------------------------------------------------------
.. grade_0.rst  Release 1.2.1's layout at the 1.2 GHz grade's period
.. ----------------------------------------------------------------------------

====================================================
Release 1.2.1's layout at the 1.2 GHz grade's period
====================================================

1. Run
======

Run ``grade_0`` is ``make grade-late-paths`` on commit ba5cd8e, with three
threads on cores 12 to 14. It reads release 1.2.1's routed database and the
flow's SPEF of it, times it at SS with the functional constraints under
``ICU_GRADE=1200mhz`` (833 ps), folds the failing endpoints into register
families, counts the threshold voltages, and then runs the grade's SLVT
purchase on the layout as it stands with a target of 0 ps. The run is
timing only and writes no layout.

2. Result
=========

The log gave these lines.

::

   worst slack max -54.93
   tns max -4854.67
   failing endpoints: 235
   late-paths vt: RVT 54507, LVT 10014, SLVT 6582
   SLVT purchase: 404 cells, 15.0 uW of leakage at the slow corner
   worst slack max -15.81
   tns max -348.32

The table gives the largest register families of the 235 endpoints. All
of them lie in the lanes' fused multiply-add, whose partial-sum paths run
through an AO32, an XNOR2 and five or six full adders (FAx1, about 70 ps
each at SS).

==========================================================  =========  ===========
Start and end registers                                     Endpoints  Worst slack
==========================================================  =========  ===========
``u_fma.s3_aligned`` to ``u_fma.s4_second_total``           38         -47.7 ps
``u_fma.s3_partial_sum`` to ``u_fma.s4_first_total``        19         -40.5 ps
``s1_raw_a`` to ``u_fma.s2_top_exponent``                   19         -29.5 ps
``u_fma.s3_subtract`` to ``u_fma.s4_second_total``          14         -38.2 ps
``u_fma.s3_subtract`` to ``u_fma.s4_first_total``           15         -26.7 ps
``u_fma.s2_mantissa_a`` to ``u_fma.s3_partial_sum``         11         -54.9 ps
==========================================================  =========  ===========

The SLVT trial bought 404 cells for 15.0 uW and still left -15.8 ps,
because most stages of the worst paths were SLVT already (9.26% of the
cells). Threshold voltage alone does not close the 1.125 GHz netlist at
833 ps, which is why the grade is synthesized for its own period
(specification, section 14.1).

A second trial on commit 1f6e974's scripts gave the purchase a budget of
5 uW (``make grade-late-paths LATE_SLVT_BUDGET_UW=5
GRADE_LATE_DIR=build/late_paths_budget``), to see it stop inside a round.

::

   SLVT round 1: 147 cells, 147 in all, 5.0 uW, worst slack -38.0 ps
   SLVT purchase: budget reached

3. Not covered
==============

Hold was not looked at, since it does not depend on the period and the
layout is not the grade's. The flow's SPEF stands in for sign-off's
extraction, which read setup about 5 ps higher on the 1.125 GHz layouts.
