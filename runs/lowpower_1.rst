.. ----------------------------------------------------------------------------
.. lowpower_1.rst  Release 1.4 layout runs and the clock tree's slew aim
.. ----------------------------------------------------------------------------

=======================================================
Release 1.4 layout runs and the clock tree's slew aim
=======================================================

1. Runs
=======

Each run is ``make lowpower`` (or a comparison variant of it with its own
``GRADE_VARIANT`` and ``PART_FINAL``), eight threads on cores 0 to 7, about
3.5 minutes from synthesis to the final layout with its spare cells. Power
is ``make check-power-routed CHECK_VARIANT=lowpower`` on the routed netlist
(standard cells, SS, zero-delay activity), and setup and hold are the
flow's figures after the spare cells. Release 1.2.1 (run
``release_1_2_1``) draws 23.364 mW at full load, 59.3% at half load and
11.6% at idle, and leaks 0.642 mW at idle.

=============  ========  ======  ======  =======  =======  =======  ========  ========
Run            Full      Half    Idle    Leakage  Clock    Buffers  Setup     Hold
=============  ========  ======  ======  =======  =======  =======  ========  ========
lowpower_1     22.552    58.1%   9.9%    0.325    3.310    1,832    +14.8 ps  +14.0 ps
lowpower_2     23.026    57.9%   10.7%   0.359    3.404    1,827    +18.0 ps  +11.4 ps
lowpower_3     22.125    57.3%   9.4%    0.296    2.945    1,387    +15.0 ps  +11.4 ps
lp3c           22.238    58.5%   9.6%    0.345    2.912    1,223    +6.6 ps   +13.9 ps
lowpower_4     22.125    57.3%   9.4%    0.296    2.945    1,387    +15.0 ps  +11.4 ps
=============  ========  ======  ======  =======  =======  =======  ========  ========

Power is in mW, leakage that of the idle window (to about 1% for the runs
whose figure comes from the spare cells' share), Clock the timer's clock
group at full load, and Buffers the tree's buffers on ``core_clk``. The
macros draw 3.310, 2.267 and 1.160 mW at full, half and idle load in every
run, equal to release 1.2.1.

2. First run
============

Run ``lowpower_1`` is the grade's flow (specification, section 14) with the
1.125 GHz constraints. It missed the full-load target of 22.2 mW by
0.35 mW. Against release 1.2.1 its combinational power fell by 0.54 mW and
its leakage by 0.29 mW, while the clock and the flops drew as before. The
review of section 6 of the review table found three more faults on it. The
tree builder had put a BUFx16f between each SRAM gate and its macro, so
record macro 1 was clocked 43 ps after the mean register arrival. The
repairs had removed the record macros' read buffers, and the worst read
path kept +24.9 ps. The power recovery after the tree had changed no cell.

3. Changes
==========

Run ``lowpower_2`` made four changes at once. The macro clock pins leave
their gates' nets during the tree and join them again after it, and the
flow stops when a pin has any other driver. Every session derates the
macros' late delay by 1.5, for a read of 327 ps. The tree's roots became
BUFx4, which trials on one placement had shown 12% lower at full load. The
power recovery moved in front of the SLVT purchase with a 10 ps margin. The
run drew more, 23.026 mW, and its idle ratio broke 10%.

The tree's power was then judged in sessions of their own on run
``lowpower_2``'s placement, with the tree built as in the flow and the
activity of the routed power check's workload and idle windows read in.
The trials overstate the routed figure by 10 to 20% and were compared with
each other only (timer's clock group, mW).

======================================  ========  =====  =======
Tree                                    Buffers   Full   Idle
======================================  ========  =====  =======
BUFx16f roots, default slew aim         1,803     4.62   2.35
BUFx4 roots                             1,832     4.05   1.89
BUFx16f roots, leaf slew aim 60 ps      1,349     3.36   1.30
BUFx4 roots, leaf slew aim 60 ps        1,265     3.34   1.63
BUFx16f roots, leaf slew aim 80 ps      1,365     3.44   1.40
======================================  ========  =====  =======

The tree builder aims at about 40 ps at the registers by default
(``LPN-0154``), and that aim, not the root cell, set the tree's size. The
flops' own power stayed within 0.1% at 60 ps. Run ``lowpower_3`` went back
to BUFx16f roots with a leaf slew aim of 60 ps. It meets every power target:

::

   CTS-0018 Created 1387 clock buffers.
   CTS-0901 Latency 348.4 - 379.4 ps, skew 31.0 ps, largest slew at a register 60.2 ps, wire 39636 um
   power PASS: full 22.125 mW, half 57.3% (limit 60%), idle 9.4% (limit 15%), standard cells, slow corner,
     spare cells' leakage included (1.448 uW, 0.49% of leakage); macros 3.310 / 2.267 / 1.160 mW

Run ``lp3c`` is run ``lowpower_3`` without the macro derate (a late
derate of 1.05, as the constraints give every cell). It drew 0.11 mW more
and kept less setup slack (+6.6 ps), so the derate costs no power that these
runs can resolve. Its tree came out smaller, since the tree builder answers small
changes of placement.

4. Power recovery
=================

``repair_timing -recover_power 100`` took back every move in the flow in
run ``lowpower_2`` (before the purchase, worst slack +10.1 ps at a margin of
10 ps) and in run ``lp4`` (after the purchase, +25.0 ps at a margin of
10 ps). In a session of its own on run ``lowpower_1``'s tree database, at
+19.4 ps and a margin of 10 ps, it resized 7,384 cells, for 0.2% of power
at the timer's default activity. The flow's step therefore changed nothing,
and run ``lowpower_4`` is run ``lowpower_3`` without it. Its DEF
(681bbb3f6d1f...) differs from run ``lowpower_3``'s, and its figures are
the same. Run ``lowpower_5`` rebuilt it after a change of layout in the
settings file alone, with the same DEF.

5. Sign-off
===========

The whole sign-off of run ``lowpower_4``'s layout (run
``signoff_lowpower_1``, 38 minutes on cores 0 to 7) passed 29 checks and
failed record alone, because ``runs/signoff.csv`` held no row for
``arlberg_icu-lowpower`` yet. Run ``signoff_lowpower_record`` repeated the
checks that give the recorded figures with ``--record``, in three parts
(bench, size, design, routing, power, slack, exceptions and goals; then
placement; then constrained, for the timed endpoints), and wrote the 30
rows of ``arlberg_icu-lowpower`` in ``runs/signoff.csv``. Its goals check
failed in the first two parts only because those parts measured no die
area or not every figure.

::

   PASS  frozen       4 of 4 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for arlberg_icu-lowpower: run once with --record, and commit it
   figures: setup_slack_ns=0.032568 hold_slack_ns=0.011235 synth_cells=58635 cell_area_um2=11337 power_mw=39.83

The table sets the sign-off's figures beside release 1.2.1's (run
``release_1_2_1``). The SRAM margins come from ``make report-macro-margins``
on each routed layout with the flow's extraction.

====================================  ===============  ===============
Figure                                Release 1.2.1    Release 1.4
====================================  ===============  ===============
Setup slack, func SS                  +10.8 ps         +32.6 ps
Hold slack, func FF                   +12.6 ps         +11.2 ps
Port register skew, core_clk, SS      24.7 ps          16.5 ps
Clock slew at the registers, TT       (not read)       45.2 ps (limit 60)
Static drop, VDD and VSS              0.74%, 0.81%     0.77%, 0.83%
Read-data setup from an SRAM, SS      +81.7 ps         +92.1 ps
Hold into an SRAM input, FF           +41.0 ps         +31.0 ps
Cells after synthesis                 58,200           58,635
====================================  ===============  ===============

6. Not checked
==============

* The trials of section 3 use the flow's wire estimates and the routed
  netlist's activity, and only rank the trees on one placement.
* The leakage of runs ``lowpower_1``, ``lowpower_2`` and ``lp3c`` is
  derived from the rounded share of the spare cells.
* Run ``lp4``'s power was not measured, since its recovery changed no cell.
* The tree builder's result depends on small changes of placement and
  timing (1,223 to 1,832 buffers in these runs), so a later change of any
  stage may move the tree's power by a few tenths of a milliwatt.
