.. ----------------------------------------------------------------------------
.. signoff_full_3.rst  Whole sign-off with the crossings listed
.. ----------------------------------------------------------------------------

========================================
Whole sign-off with the crossings listed
========================================

1. Run
======

The whole sign-off ran with ``--record`` on the routed layout of run
``final_3`` (commit 5963b06), in both modes, with twelve jobs. It took
19 minutes 31 seconds.

2. Cause and fix
================

The second whole run failed two checks that judge the configuration, not the
layout. The structure check found 22 AHB-Lite inputs that the slave never
reads (``haddr[1:0]``, ``hsize``, ``htrans[0]`` and ``hwdata[31:16]``), and
the crossings check found 292 crossings with no entry:

::

   fail unread_input: 22 unread inputs not listed under [[allow]] what = "unread_input"
   fail unlisted/func: 292 crossings with no [[crossing]] entry: core_rst_n (asynchronous)
        to u_regs.u_core_cross_reset.stage2 (core_clk), ...

The inputs are ignored by the interface description, so they are listed with
that reason. The crossings are listed by scheme: the four request and
acknowledge signals as synchronizers, both raw resets as reset crossings,
and the held settings and counter snapshot as qualified data. A run of
``--only structure,crossings`` on the same layout passed both before the
whole run.

3. Result
=========

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 26 s
   PASS  size         2 of 2 items passed, 29 s
   PASS  structure    7 of 7 items passed, 39 s
   PASS  grid         7 of 7 items passed, 40 s
   PASS  design       14 of 14 items passed, 70 s
   PASS  bench        16 of 16 items passed, 82 s
   PASS  crossings    6 of 6 items passed, 107 s
   PASS  coverage     3 of 3 items passed, 118 s
   PASS  macros       15 of 15 items passed, 129 s
   PASS  equiv        6 of 6 items passed, 181 s
   PASS  electrical   13 of 13 items passed, 204 s
   PASS  parasitics   3 of 3 items passed, 207 s
   PASS  slack        42 of 42 items passed, 208 s
   PASS  corners      11 of 11 items passed, 209 s
   PASS  lvs          7 of 7 items passed, 221 s
   PASS  rtl          6 of 6 items passed, 302 s
   PASS  routing      6 of 6 items passed, 531 s
   PASS  power        4 of 4 items passed, 623 s
   PASS  ir           2 of 2 items passed, 852 s
   PASS  drc          3 of 3 items passed, 926 s
   PASS  gatesim      24 of 24 items passed, 1018 s
   PASS  mutants      2 of 2 items passed, 1054 s
   PASS  clocks       16 of 16 items passed, 1171 s
   PASS  constrained  19 of 19 items passed, 1171 s
   PASS  exceptions   3 of 3 items passed, 1171 s
   PASS  sdc          23 of 23 items passed, 1171 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       28 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS arlberg_icu: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

The worst path of each kind, from the slack check:

::

   setup/func/SS: 0.01462 ns (at least 0), hz_valid to u_cull.u_hiz.u_loader.port_valid$_DFF_P_/D
   recovery/func/SS: 0.7322 ns (at least 0), core_rst_n to u_core_reset.stage2$_DFF_PN0_/RESETN
   output_setup/func/SS: 0.14943 ns (at least 0), u_core_reset.stage2$_DFF_PN0_/QN to hz_ready
   hold/func/FF: 0.001527 ns (at least 0), u_input.beat_data[46]$_DFF_P_/QN to u_record_buffer.g_row[1].u_ram.u_macro/wd_in[46]
   setup/shift/SS: 0.51202 ns (at least 0), u_regs.u_counters.snapshot_counts[160]$_DFF_P_/QN to u_regs.read_data[0]$_DFFE_PP_/D
   hold/shift/FF: 0.001527 ns (at least 0), u_input.beat_data[46]$_DFF_P_/QN to u_record_buffer.g_row[1].u_ram.u_macro/wd_in[46]

The table gives the main figures before and after.

===========================  ==================  ==================
Figure                       Run 2               Run 3
===========================  ==================  ==================
Verdict                      FAIL (2 checks)     PASS
Setup slack, func SS         +14.6 ps            +14.6 ps
Hold slack, func FF          +1.5 ps             +1.5 ps
IR drop, worst rail          2.11%               2.11%
DRC markers judged           0                   0
===========================  ==================  ==================

The project's own checks are not part of this verdict. Two of them miss
(``signoff/pending``), so the block is not signed off.
