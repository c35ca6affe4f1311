.. ----------------------------------------------------------------------------
.. timed_activity_1.rst  Power from activity with the layout's delays
.. ----------------------------------------------------------------------------

============================================
Power from activity with the layout's delays
============================================

1. Method
=========

The power check (``make check-power-routed``) records activity from a
zero-delay simulation of the routed netlist, so it leaves out every glitch.
``make check-power-timed`` runs the same netlist with the delays of its
layout at the slow corner and reports power from that activity beside the
zero-delay figures, in one timer session with the power check's own script
(slow corner, placement parasitics, as ``check-power-routed``).

The delays are written by the router's timer (``scripts/write_sdf.tcl``,
``write_sdf`` in the layout tool) from the routed database
``6_final.odb``, its SPEF ``6_final.spef`` and the SS libraries (0.63 V,
100 C). The SPEF is the flow's final-report extraction: OpenRCX with the
platform's ``rcx_patterns.rules``, model index 0, which is the only model
that the rules file holds. There is no separate slow RC corner, so the slow
corner of these delays is the cells' SS corner over the one extraction
(``flow/config.mk`` sets CORNER = WC). ``flow/final_rc.tcl`` only gives M8
and M9 a resistance for the drop analysis, and no signal is routed there.
The variation derates of the constraints are removed before the SDF is
written, so the simulation sees the nominal SS delays, and arcs from set,
reset and case-held pins are computed as well (``-compute_unused_arcs``).
The SRAM macros are timed at their pins from their Liberty views
(``-sdf_macro``, clock to read data 218 ps for the 256x32 macros).

The testbench drives its inputs 20 ps after the clock edge at the port. The
port budgets of the constraints are referred to the mean clock arrival at
the registers, which is 368 ps for the core clock on release 1.2.1. A
second SDF file therefore delays every clocked input port by the mean clock
arrival of its clock, as an INCREMENT on the port's wire. The clocks, the
resets, ``scan_en``, ``test_mode`` and the inputs that reach no register
(26 ports) keep no added delay. Timing checks only report, to a file per run, and never make a
value unknown.

Each window is simulated twice, as in the power check: a bench run that
must reproduce the zero-delay run's window and whose checks are judged,
and a window run that records the activity. The runs go side by side, one
simulator thread each.

The inputs of each layout are listed below.

=====================  ==================================  =========  =====================  ======================
Layout                 Results folder                      Period     Mean clock arrival     SDF
=====================  ==================================  =========  =====================  ======================
Release 1.2.1          ``metal``                           0.889 ns   core 367.6, fab 119.3  70,525 cells
1.2 GHz grade          ``grade_1200mhz``                   0.833 ns   core 337.3, fab 131.2  71,328 cells
=====================  ==================================  =========  =====================  ======================

2. Annotation
=============

The timer writes the SDF of either layout in 8 seconds. The simulator
annotates every cell, path and check of it. Of the wires, only the eight
into the scan outputs are left out, which the testbench leaves open, and
the check allows exactly those.

::

   release 1.2.1   cells 70525/70525 matched; IOPATH 1328275 (1328275 applied);
                   INTERCONNECT/PORT 240101 (240093 applied, 0 unresolved); TIMINGCHECK 593088 (593088 applied)
   1.2 GHz grade   cells 71328/71328 matched; IOPATH 1357196 (1357196 applied);
                   INTERCONNECT/PORT 242170 (242162 applied, 0 unresolved); TIMINGCHECK 593284 (593284 applied)
   port delays     INTERCONNECT/PORT 234 (234 applied, 0 unresolved), on each layout

The timer leaves out 10,500 arcs of the full adders that start at an output
pin (CON to SN), because a specify path cannot start there. SN keeps its
arcs from the inputs. The SDF holds minimum and maximum values from the
early and late slews of the one corner, and the simulation takes the
maximum.

3. Testbench with delays
========================

The first timed run was the idle window of release 1.2.1 with the SDF
alone. The testbench failed with two errors, and the timing check report
showed data reaching registers a few picoseconds before their clock:

::

   ERROR 0.011 ns, core cycle 0: in_ready x, hz_ready x, surv_valid x 10 ps after core_rst_n fell
   ERROR 30.980 ns, core cycle 35: AHB-Lite write at 008 ended 2 fabric cycles after its address phase, expected 1 to 1
   t        instance                                        cell                check   t_ref    t_event  limit  short_by
   27120    arlberg_icu_tb.dut.u_regs.ready$_DFFE_PP_       SDFHx1_ASAP7_75t_R  $setup  27124    27120    28     24
   2372524  arlberg_icu_tb.dut.u_input.u_beat_gate.u_cell   ICGx1_ASAP7_75t_R   $setup  2372584  2372524  79     19

An input driven 20 ps after the fabric clock's edge at the port reached
``u_regs.ready`` 4 ps before that edge reached the register, 124 ps after
the port, and was taken one cycle early. With the port delays of section 1
both the AHB-Lite error and the input races went away, and the window came
out as in the zero-delay run (592.519 to 2370.519 ns).

The first error stays in every timed run. The testbench reads the handshake
outputs 10 ps after it first asserts ``core_rst_n``, at 0.011 ns. Every net
behind a delay starts unknown, and no path from a register or from the
reset to those ports is that fast, so no timed run can pass that check.
Starting the cell tables and registers at zero (``-initreg 0``, and with
``--x-initial 0``) left the outputs unknown at 0.011 ns as before. The
testbench is frozen, so every timed run ends in ``BENCH FAIL (1 errors)``.
The check stops at any other error and reports a run with this one alone as
failed, so that no timed run counts as passing the testbench. All other
checks of the testbench pass. The full workload run of release 1.2.1 (bench
run only, 13.6 minutes) checked 17 draws exactly, with the zero-delay run's
counters, window and cycle counts.

The timing checks report 245 violations in each run of release 1.2.1 and
1,093 to 1,101 in each run of the grade. All of them lie either in the first
2 ns, while the start state is still unknown, or on the first stage of a
synchronizer between the clocks (``u_request_sync.stage1``,
``u_snapshot_acknowledge_sync.stage1``), which samples an asynchronous
signal. None lies inside a recorded window.

4. Speed
========

Without activity recording, the timed simulation runs at about 3.3
simulated microseconds per minute on one core (the full workload bench run,
44.8 us, took 13.6 minutes). Activity recording slows the whole run, not
only the window, by about a factor of ten. The table below gives the
measured times on one core.

========================================================  ===========  =========
Run (release 1.2.1)                                       Simulated    Wall time
========================================================  ===========  =========
Idle bench run, no activity                               2.93 us      12 s
Idle window run, activity from 2,000 ns                   2.37 us      150 s
Idle window run, activity from 1,000 ns                   2.37 us      153 s
Idle window run, activity from 0                          2.37 us      159 s
Idle window run, activity from 2,000 ns, two threads      2.37 us      130 s
Workload, first 500 ns of the window                      5.59 us      1,095 s
The same, SDF rounded to the models' 10 ps precision      5.59 us      694 s
========================================================  ===========  =========

A second thread gave no speed-up (102% of one core). At 196 s per simulated
microsecond the window run of the workload (44.7 us) would take about 2.4
hours and that of the half-load run (48.8 us) about 2.7 hours, against the
limit of 30 minutes per window. Rounding the delays to 10 ps saves 37% and
still misses it, and was not kept. The idle window (2.4 us) takes 2.5
minutes.

The workload and half-load windows are therefore recorded over their first
500 ns alone (``POWER_TIMED_WINDOW_NS = 500``), about 560 core cycles, and
the zero-delay activity of the same part is recorded beside them. The idle
window is recorded whole.

5. Results
==========

Runs ``timed_metal_1`` and ``timed_grade_1`` are the two commands of
section 8, side by side on cores 8 to 11 with two simulations each, in
55 minutes each (3,318 and 3,302 seconds). The window runs took 18.0, 25.8 and 2.1 minutes on
release 1.2.1 (workload, half load, idle) and 17.1, 23.8 and 1.6 minutes on
the grade, and the bench runs 13.8, 9.7 and 0.2 minutes and 14.3, 9.8 and
0.2 minutes. Both end in a FAIL line, because no timed run passes the
testbench (section 3) and two windows are cut short (section 4).

::

   release 1.2.1
   power-timed FAIL: timed full 27.934 mW (zero-delay 23.341), half 58.0% (59.5%, limit 60%), idle 9.7% (11.6%,
     limit 15%), standard cells, slow corner; macros 3.250 / 2.251 / 1.160 mW timed at workload, half, idle (idle
     limit 1.5 mW); timing check violations in the windows 0; missed: the bench fails in workload, half, idle at
     its 10 ps start-up reset check alone, so these runs do not count, workload, half recorded over their first
     500 ns alone
   1.2 GHz grade
   power-timed FAIL: timed full 27.247 mW (zero-delay 23.524), half 57.7% (58.0%, limit 60%), idle 7.6% (8.7%,
     limit 15%), standard cells, slow corner; macros 3.307 / 2.338 / 1.160 mW timed at workload, half, idle (idle
     limit 1.5 mW); timing check violations in the windows 0; missed: ... (as above)

The zero-delay activity of the recorded parts gives the standard-cell power
of the whole windows to within 0.3% on both layouts (release 1.2.1: 23.341
against 23.364 mW at full load, 13.886 against 13.856 mW at half load; the
grade: 23.524 against 23.574 and 13.635 against 13.607 mW), so the first
500 ns stand for the whole windows in these figures. The macros' power of
the recorded workload parts is 2% and 4% under that of the whole windows
(3.243 against 3.310 mW, and 3.305 against 3.454 mW). Standard-cell and macro power at the slow
corner are given below (mW).

============================  ========  ========  ========  ========  ========  ========
Figure                        1.2.1     1.2.1     1.2.1     Grade     Grade     Grade
                              zero      timed     timed/    zero      timed     timed/
                              delay               zero      delay               zero
============================  ========  ========  ========  ========  ========  ========
Full load, standard cells     23.341    27.934    1.197     23.524    27.247    1.158
Half load, standard cells     13.886    16.197    1.166     13.635    15.712    1.152
Idle, standard cells          2.703     2.703     1.000     2.058     2.058     1.000
Half against full             59.5%     58.0%               58.0%     57.7%
Idle against full             11.6%     9.7%                8.7%      7.6%
Macros, full load             3.243     3.250     1.002     3.305     3.307     1.001
Macros, half load             2.254     2.251     0.999     2.338     2.338     1.000
Macros, idle                  1.160     1.160     1.000     1.160     1.160     1.000
============================  ========  ========  ========  ========  ========  ========

Glitches add 20% to the standard-cell power of release 1.2.1 at full load
and 17% at half load (the grade: 16% and 15%), and nothing at idle, where
the lanes are still. The ratios therefore fall with the delays, and both layouts keep the
specification's limits (half at most 60%, idle at most 15%) in the timed
figures as in the zero-delay ones. The macros' power does not change.

The toggles of the nets driven by each unit's cells are given below for
release 1.2.1, over the recorded parts. A cell belongs to the unit whose
registers it feeds, as in the power breakdown. The rows of the multiply-add
stages hold the registers ``u_fma.s2_*`` to ``u_fma.s5_*`` of the three
lanes and the logic that feeds each of them: S1 logic into s2, the
multiplier and aligner into s3, the adder into s4, and the magnitude and
zero counts into s5. The lane rows hold the rest of each lane.

==========================  ===========  ===========  ======  ===========  ===========  ======
Unit, release 1.2.1         Full, zero   Full, timed  Ratio   Half, zero   Half, timed  Ratio
==========================  ===========  ===========  ======  ===========  ===========  ======
Multiply-add into s2        630,310      816,616      1.296   356,330      462,619      1.298
Multiply-add into s3        1,216,036    1,716,172    1.411   640,296      934,670      1.460
Multiply-add into s4        860,260      1,237,431    1.438   453,984      652,510      1.437
Multiply-add into s5        367,101      524,797      1.430   198,209      285,066      1.438
Lanes, other cells          3,894,571    5,216,637    1.339   2,163,905    2,775,123    1.282
Issue                       9,918        10,219       1.030   11,629       11,726       1.008
Cull and Hi-Z               89,443       100,928      1.128   44,590       51,078       1.146
Retire and compactor        2,777        3,315        1.194   1,709        2,047        1.198
Survivor buffer             208          233          1.120   144          154          1.069
Rest                        178,122      198,717      1.116   96,976       100,806      1.039
Clock tree                  635,499      635,308      1.000   499,663      499,542      1.000
Macros                      13,685       13,685       1.000   9,516        9,462        0.994
Input ports                 9,999        9,999        1.000   6,076        6,076        1.000
Sum                         7,907,929    10,484,057   1.326   4,483,027    5,790,879    1.292
==========================  ===========  ===========  ======  ===========  ===========  ======

The lanes differ by up to 0.12 in one stage (s3 from 1.34 to 1.46 at full
load). On the grade the stages give 1.23 to 1.27 into s2,
1.32 into s3, 1.38 to 1.41 into s4 and 1.35 to 1.41 into s5, and the sum
1.273 at full load and 1.276 at half load. In the idle window of either
layout the toggles differ by less than 0.1%. The clock tree's toggles agree
in every window to within 0.3%. The largest increases
at full load are in the lanes' other cells (1.32 million, among them the
read multiplexers and the rounding logic into the context words) and in the
multiplier and aligner (0.50 million).

5.1 Release 1.4
---------------

Run ``timed_lowpower_1`` is the same command on release 1.4's layout (run
``lowpower_4``), on cores 8 to 11 in 53 minutes. It ends in the same FAIL
line for the same two reasons, and gives:

::

   power-timed FAIL: timed full 26.228 mW (zero-delay 22.085), half 57.1% (57.5%, limit 60%), idle 7.9%
     (9.4%, limit 15%), standard cells, slow corner; macros 3.245 / 2.255 / 1.160 mW timed at workload,
     half, idle (idle limit 1.5 mW); timing check violations in the windows 0

Glitches add 18.8% at full load, between release 1.2.1's 19.7% and the
grade's 15.8%. The multiply-add stages of the three lanes toggle 1.28 to
1.30 times as often into s2, 1.31 to 1.35 into s3, 1.47 to 1.51 into s4
and 1.30 to 1.40 into s5 at full load, and the clock tree's toggles agree
to within 0.1%.

6. Failure on a bad input
=========================

The check was run twice on release 1.2.1's idle window with a damaged SDF
in place of the timer's (``POWER_TIMED_STEPS="simulate report"``). A file
cut after its first 100 MB stopped the simulator at once, which reported
that the SDF file ends too soon, and a complete file without the cell of
one register (``g_lane[0].u_lane.active``) ran, but timed one cell fewer
than the netlist holds:

::

   power-timed FAIL: no annotation summary for delays.sdf, see build/checks_metal/power_timed_selftest/idle.log
   power-timed FAIL: delays.sdf times 70524 cells, the netlist has 70525 with arcs and the top, see build/checks_metal/power_timed_selftest2/idle.log

The count leaves out the 588 tie cells of the netlist, which have no arc.

7. Not checked
==============

* No timed run passes the testbench, because of its 10 ps check after the
  start-up reset (section 3). By the rule for these runs none of them
  counts, and the zero-delay power check stands. The figures above are given
  for information only.
* The workload and half-load windows were recorded over their first 500 ns
  alone (section 4). The full windows were not run, because the window runs
  would take about 2.4 and 2.7 hours at the measured rate.
* The port delays model the constraints' interface timing, not a neighbour
  block. Inputs change at exactly the mean clock arrival plus 20 ps, so
  their own glitches are not modelled.
* Only the maximum SDF values were simulated. The minimum values, the
  variation derates and the fast corner were not.
* The full adders' arcs from CON to SN are missing from the SDF (section 2).
* Power is reported with placement parasitics, as by the zero-delay check,
  and not with the extracted SPEF that timed the simulation.
* Run ``timed_metal_1`` and ``timed_grade_1`` ran the check's first
  version, which counted the timed cells but did not compare their number
  with the netlist. That comparison was added afterwards and passed on
  release 1.2.1's idle window with the same SDF
  (``build/checks_metal/power_timed_idle``). The grade's was not rerun.
* Release 1.4's run (``CHECK_VARIANT=lowpower``, section 5.1) used the
  check with the cell-count comparison.

8. Commands
===========

The check reads the zero-delay activity of ``make check-power-routed`` of
the same variant, which must be newer than the routed netlist. The runs of
section 5 gave the Makefile ``-f scripts/power_timed.mk``, which the
Makefile now includes, so ``make check-power-timed`` serves as well:

::

   # the runs of section 5, side by side
   make -f Makefile -f scripts/power_timed.mk check-power-timed CHECK_VARIANT=metal CHECK_THREADS=2 POWER_TIMED_WINDOW_NS=500
   make -f Makefile -f scripts/power_timed.mk check-power-timed CHECK_VARIANT=grade CHECK_THREADS=2 POWER_TIMED_WINDOW_NS=500

   # whole windows, about 2.7 hours
   make -f Makefile -f scripts/power_timed.mk check-power-timed CHECK_VARIANT=metal

   # the bad inputs of section 6, after copying a damaged delays.sdf, ports.sdf and sdf.json into the folder
   make -f Makefile -f scripts/power_timed.mk check-power-timed CHECK_VARIANT=metal CHECK_THREADS=2 \
     POWER_TIMED_STEPS="simulate report" POWER_TIMED_RUNS=idle POWER_TIMED_DIR=build/checks_metal/power_timed_selftest

Results go to ``$(CHECKS)/power_timed``: ``report.txt`` with the tables of
section 5, ``windows.json``, each run's log and timing check report, and
the SDF files.
