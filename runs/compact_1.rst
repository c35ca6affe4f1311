.. ----------------------------------------------------------------------------
.. compact_1.rst  Release 1.5 layout in the compact outline
.. ----------------------------------------------------------------------------

==========================================
Release 1.5 layout in the compact outline
==========================================

1. Run
======

Run ``compact_1`` is ``make compact``, eight threads on cores 0 to 7: release
1.4's flow with the die of section 16.1 of the specification (198.072 x
141.480 um) and a placement density of 0.60. The floorplan, pin, grid and
band scripts are release 1.4's, which find the core, macros and ports by
query and derive every place from the core, so each channel, pin row, M7
band and M7 pad is computed anew for the smaller outline (sections 16.2 to
16.4). It took 2 minutes to global route and another 2 minutes to the
final layout with its spare cells. The run came first, as a trial of the
plan, and its figures went into section 16 and into the review of section
7 of the review table.

2. Layout
=========

The table compares the run with release 1.4's (run ``lowpower_4``).
Utilization is the area of the cells and macros over the core: at the start
that of the synthesized netlist, placed and after the tree the flow's
design area, and routed that of the final DEF without fill and decap cells
(``make check-gating``).

==================================  ================  ================
Figure                              ``lowpower_4``    ``compact_1``
==================================  ================  ================
Die                                 33,043 um2        28,023 um2
Utilization at the start            52.0%             61.6%
Utilization placed                  57.0%             67.4%
Utilization after the tree          57.9%             68.4%
Utilization routed, without fill    59.2%             69.8%
Tree buffers, levels                1,387, 9          1,380, 10
Tree latency at SS (flow)           348 to 379 ps     407 to 435 ps
Global route usage (M4)             26.6% (34.8%)     32.1% (42.7%)
Overflowing tracks at global route  3                 8
Die above 100% at global route      3.0%              8.4%
Setup, hold (flow, final)           +15.0, +11.4 ps   +1.7, +13.3 ps
SLVT cells bought after the tree    78                53
SLVT share of the routed cells      0.6%              0.4%
Spare groups, cells                 96, 1,248         81, 1,053
==================================  ================  ================

Global routing's tightest area lies over record macro 2's pin edge, where
the record column's wires come down from M6::

   [INFO GRT-9038] Overflow: 8 tracks on 8 gcell edges, 0 edges short of tracks.
   [INFO GRT-9011] Tightest area (74.1, 63.8) (76.4, 66.1) um: 121% of what detailed routing can fill; 8.4% of the die is above 100%.

Detailed routing started from 15,018 violations in its first iteration
(release 1.4: 10,982) and ended with none. The density map
(``runs/density_compact.png``, bins of 2.7 um) has a mean of 52% over the
bins free of macros and no bin above 90%.

3. Power
========

``make check-power-routed CHECK_VARIANT=compact`` gave::

   power PASS: full 22.061 mW (limit 22.2 mW), half 56.6% (limit 58.5%), idle 8.1% (limit 10%), standard
     cells, slow corner, leakage 0.324 mW at idle (limit 0.35 mW), spare cells' leakage included
     (1.222 uW, 0.38% of leakage); macros 3.310 / 2.267 / 1.160 mW at full, half and idle

==============  ==========  ==========
Figure          lowpower_4  compact_1
==============  ==========  ==========
Full load       22.125 mW   22.061 mW
Half load       57.3%       56.6%
Idle            9.4%        8.1%
Leakage, idle   0.298 mW    0.324 mW
==============  ==========  ==========

The shorter wires save a little dynamic power, while leakage rises by
0.026 mW and keeps 0.026 mW under its limit. The tree has as many buffers
as release 1.4's, one level more.

4. Sign-off
===========

``signoff run signoff/arlberg_icu_compact.toml`` (run ``signoff_compact_1``,
eight threads, 33 minutes) passed 29 checks. The record check failed,
since ``runs/signoff.csv`` had no rows for the new configuration yet::

   PASS  frozen       2 of 2 items passed
   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        3 of 3 items passed
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL arlberg_icu_compact (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Run ``signoff_compact_record`` (``--record`` with the checks that give
figures: bench, size, design, routing, power, slack, exceptions, goals,
placement and constrained, 22 minutes) then wrote the configuration's 30
rows to ``runs/signoff.csv``.

Its figures: setup +18.1 ps at SS (``surv_ready`` to
``u_survivor.u_replay.out_id``), hold +13.3 ps at FF, port-register skew
10.0 ps (limit 44.5 ps), drop 0.94% on VDD and 0.92% on VSS, die area
28,023 um2 (limit 28,100 um2), mutants 29 of 30 and 20 of 20, coverage
99.9% of lines and 98.2% of branches. The frozen check holds the ports and
their order along each edge to release 1.4's final DEF.

The macro margins from this run's layout and extraction (``make
report-macro-margins CHECK_VARIANT=compact MARGIN_RUN=build/signoff/compact_1``)
are +100.2 ps for the worst read (record macro 1 into lane 0) and +28.5 ps
of hold into the SRAM inputs. The same command on release 1.4's sign-off
run gives +102.7 ps and +28.1 ps. On the flow's own extraction (``make
report-macro-margins CHECK_VARIANT=compact``) release 1.5 reads +88.6 ps
and +33.0 ps, and release 1.4 +92.1 ps and +31.0 ps. Its FF hold figure equals the sign-off
timing's slack at the same endpoint (28.112 ps), and its read path ends on
an endpoint whose worst sign-off path, from another register, has 87.9 ps.

5. Timed activity
=================

``make check-power-timed CHECK_VARIANT=compact POWER_TIMED_WINDOW_NS=500``
(run ``timed_compact_1``, cores 8 to 11, 36 minutes) ends in the same FAIL
line as on release 1.4, for the same two reasons (the testbench's 10 ps
check after reset, and the 500 ns samples), so its figures are for
information::

   power-timed FAIL: timed full 26.342 mW (zero-delay 22.013), half 56.2% (56.8%, limit 60%), idle 6.8%
     (8.2%, limit 15%), standard cells, slow corner; macros 3.245 / 2.254 / 1.160 mW timed at workload,
     half, idle (idle limit 1.5 mW); timing check violations in the windows 0

Glitches add 19.7% at full load, against 18.8% on release 1.4
(26.228 mW against 22.085 mW).

6. Project checks
=================

``make checks CHECK_VARIANT=compact`` (cores 8 to 11, 15 minutes) passed
every check. Among its lines::

   floorplan PASS: 7 of 7 checks pass; utilization 61.6% at the start, 67.4% placed; chains 1731/1731/1731/1731/1731/1731/1730/1730
   gating PASS: gated 97.1% (81 spare flops apart), SLVT 0.4%, utilization 61.6% at the start and 69.8% without fill
   m7 PASS: layout pass, declared bands pass, LEF abstract pass; 1036 of 3095 M7 tracks declared for the top level
   macro-clocks PASS: 9 macros in runs workload, half, idle on the netlist ..., 58703 of 58703 edges with access, ...
   spares PASS: 81 groups, 1053 spares (1.53% of standard cells), largest distance 16.69 um (limit 20 um), ...
   checks PASS

The start target of the floorplan and gating checks is release 1.5's
planned 61.6%. With release 1.0's 52% in its place the gating check fails
(``make check-gating CHECK_VARIANT=compact START_UTILIZATION=0.52``)::

   gating FAIL: gated 97.1% (81 spare flops apart), SLVT 0.4%, utilization 61.6% at the start and 69.8% without fill

7. Not checked here
===================

The run's timing comes from the flow and the sign-off run named above.
Power uses zero-delay activity and typical-only SRAM views. The record
check could only pass once ``--record`` rows for the configuration existed.
