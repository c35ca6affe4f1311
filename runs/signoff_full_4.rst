.. ----------------------------------------------------------------------------
.. signoff_full_4.rst  Whole sign-off of the closure layout
.. ----------------------------------------------------------------------------

=====================================
Whole sign-off of the closure layout
=====================================

1. Run
======

The whole sign-off ran with ``--record`` on the routed layout of run
``final_8`` (commit 3b1a20c; the run itself on commit e568afc, which changes
only the views check), in both modes, with eight jobs pinned to eight
cores. It took 63 minutes 55 seconds and wrote the figures of
``runs/signoff.csv``.

2. Verdict
==========

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 79 s
   PASS  size         2 of 2 items passed, 89 s
   PASS  design       14 of 14 items passed, 102 s
   PASS  structure    7 of 7 items passed, 106 s
   PASS  grid         7 of 7 items passed, 114 s
   PASS  bench        16 of 16 items passed, 271 s
   PASS  crossings    6 of 6 items passed, 329 s
   PASS  coverage     3 of 3 items passed, 338 s
   PASS  macros       15 of 15 items passed, 446 s
   PASS  lvs          7 of 7 items passed, 688 s
   PASS  equiv        6 of 6 items passed, 709 s
   PASS  electrical   13 of 13 items passed, 744 s
   PASS  parasitics   3 of 3 items passed, 749 s
   PASS  slack        42 of 42 items passed, 756 s
   PASS  corners      11 of 11 items passed, 756 s
   PASS  rtl          6 of 6 items passed, 1314 s
   PASS  power        4 of 4 items passed, 2592 s
   PASS  routing      6 of 6 items passed, 3120 s
   PASS  drc          3 of 3 items passed, 3155 s
   PASS  ir           2 of 2 items passed, 3216 s
   PASS  gatesim      24 of 24 items passed, 3331 s
   PASS  mutants      2 of 2 items passed, 3368 s
   PASS  exceptions   3 of 3 items passed, 3818 s
   PASS  constrained  19 of 19 items passed, 3819 s
   PASS  clocks       16 of 16 items passed, 3819 s
   PASS  sdc          23 of 23 items passed, 3820 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       30 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS arlberg_icu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst path of each kind, from the slack check:

::

   setup/func/SS: 0.010899 ns (at least 0), g_lane[2].u_lane.u_fma.s2_digit_two[5]$_DFF_P_/QN to g_lane[2].u_lane.u_fma.s3_partial_sum[18]$_DFF_P_/D
   recovery/func/SS: 0.74571 ns (at least 0), core_rst_n to u_regs.u_fab_cross_reset.stage2$_DFF_PN0_/RESETN
   output_setup/func/SS: 0.14783 ns (at least 0), u_core_reset.stage2$_DFF_PN0_/QN to hz_ready
   hold/func/FF: 0.012588 ns (at least 0), u_cull.u_hiz.u_loader.ready_q$_DFF_P_/QN to u_cull.u_hiz.u_loader.port_valid$_DFF_P_/SI
   setup/shift/SS: 0.51362 ns (at least 0), u_regs.u_counters.snapshot_counts[160]$_DFF_P_/QN to u_regs.read_data[0]$_DFFE_PP_/D
   hold/shift/FF: 0.012588 ns (at least 0), u_cull.u_hiz.u_loader.ready_q$_DFF_P_/QN to u_cull.u_hiz.u_loader.port_valid$_DFF_P_/SI

The worst hold slack into an SRAM macro, read from the endpoint table of
the slack check at FF, is 0.033589 ns, on ``wd_in[31]`` of record macro 2
from ``u_input.beat_data[31]``. At SS and TT the same pin reads 0.125 and
0.067 ns.

Other figures of the run: IR drop 1.73% on VDD and 2.06% on VSS (at most
3%), port-register skew 27.2 ps at SS (at most 44.5), 29 of 30 mutants and
20 of 20 control mutants caught (the survivor is argued equivalent in the
closure run record), 99.9% of lines and 98.2% of branches covered, 57,716
cells after synthesis less buffers and ties, 65.91 mW at the typical corner
for the workload.

3. Comparison
=============

===========================  ==================  ==================
Figure                       Run signoff_3       Run signoff_4
===========================  ==================  ==================
Verdict                      PASS                PASS
Setup slack, func SS         +14.6 ps            +10.9 ps
Hold slack, func FF          +1.5 ps             +12.6 ps
Hold slack into a macro, FF  +1.5 ps             +33.6 ps
IR drop, worst rail          2.11%               2.06%
Wire length                  729,629 um          737,814 um
DRC markers judged           0                   0
===========================  ==================  ==================

The project's own checks ran with ``make checks`` on the same layout and
passed, with ``check-m7`` run again once the views were built (it reads the
LEF abstract that ``make views`` writes):

::

   floorplan PASS: 7 of 7 checks pass; utilization 51.7% at the start, 56.8% placed; chains 1731/1731/1731/1731/1731/1731/1730/1730
   gating PASS: gated 97.1%, SLVT 6.6%, utilization 51.7% at the start and 56.8% placed
   m7 PASS: layout pass, declared bands pass, LEF abstract pass; 1127 of 3361 M7 tracks declared for the top level
   scan PASS: 1795 shifts at 200 MHz, every pattern intact; lengths 1731 1731 1731 1731 1731 1731 1730 1730, 13846 flops in 8 chains
   reset-x PASS: 4 of 4 runs clean (rtl running, rtl stopped, netlist running, netlist stopped)   (placed netlist)
   reset-x PASS: 4 of 4 runs clean (rtl running, rtl stopped, netlist running, netlist stopped)   (routed netlist)
   quiet-lanes PASS: 12 of 12 bench runs clean on the RTL, 506142 idle, 175611 bypass-only and 509862 held lane-cycles judged
   quiet-lanes-netlist PASS: 12 of 12 bench runs clean on the netlist build/checks/final/arlberg_icu.v
   equivalence PASS: arlberg_icu.v equals the RTL (mode replace, scan_en held at 0, scan_out left out)
   power PASS: full 19.602 mW, half 57.3% (limit 60%), idle 5.0% (limit 15%), standard cells, slow corner   (placed)
   power PASS: full 23.410 mW, half 59.4% (limit 60%), idle 11.8% (limit 15%), standard cells, slow corner   (routed)
