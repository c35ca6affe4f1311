.. ----------------------------------------------------------------------------
.. eco_1_1.rst  ECO runs of release 1.1: SRAM clock gates
.. ----------------------------------------------------------------------------

=========================================
ECO runs of release 1.1: SRAM clock gates
=========================================

1. Change
=========

Release 1.1 puts a clock gate in front of each SRAM macro (specification,
section 11). The RTL patch ``eco/macro_clock_gates.patch`` gates each
wrapper's macro clock with ``ce``, and ``eco/macro_clock_gates.tcl`` makes
the change on the routed release 1.0 database: a gate and a tie cell beside
each macro's clock pin, the macro's clock buffer one tree level up, the
changed nets routed again incrementally, repair on extracted parasitics,
fill, and the flow's own report and GDS steps. Every run below started from
the routed release 1.0 database and ran in about three minutes on eight
threads.

2. Runs
=======

Run ``eco_1`` placed the wrapper's ICGx1 after each macro's clock buffer.
The flow's extraction after routing read setup -107.4 ps and hold
-45.5 ps, on record-macro read data into the lanes and on the macros' own
inputs. At SS the gate took 168 to 186 ps into the macro's clock pin, so
the macro clock arrived that much later:

::

   155.2 ^ clock_sram_buffer_5/Y (BUFx8_ASAP7_75t_R)
   168.3 ^ u_record_buffer.g_row[1].u_ram.u_clock_gate.u_cell/GCLK (ICGx1_ASAP7_75t_R)

The repair then inserted 766 buffers and 1,594 hold buffers and resized
3,257 cells, so the run was stopped there and its database dropped.

Runs ``eco_2`` and ``eco_3`` stopped after routing the gates and were timed
with the router's own extraction, at SS and FF, against the release 1.0
database timed the same way. Both used ICGx8DC in SLVT. In ``eco_2`` the
gate followed the macro's clock buffer where it stood, and in ``eco_3`` the
buffer moved one level up the tree. The table gives the worst change over
the nine macros against release 1.0.

======================================  =================  =================
Change against release 1.0              eco_2 (in place)   eco_3 (one up)
======================================  =================  =================
Hold into the macros, SS                -10.2 ps           +24.0 ps
Hold into the macros, FF                -7.7 ps            +9.9 ps
Read-data setup, SS                     -10.1 ps           +24.0 ps
Gate enable setup left, SS (smallest)   210.1 ps           180.6 ps
======================================  =================  =================

``eco_3`` was kept, and it is the design that the specification describes.
Run ``eco_4`` is the committed script. Its repair added 164 hold buffers,
renamed with the prefix ``eco_``, and resized 40 of the start's hold
buffers to delay cells, for eight endpoints under the flow's 10 ps hold
margin. The flow's extraction read setup +1.23 ps and hold +12.91 ps after
the repair.

3. Sign-off of eco_4
====================

The ECO's configuration (``signoff/arlberg_icu-eco.toml``) holds the locked
limits, the patched RTL and its synthesis, and a frozen table that keeps
the ports, pins, pin order, outline and placement of the routed release 1.0
layout. A first table that also kept the logic failed on the nine macros
(``its logic differs from ...u_clock_gate.u_cell.GCLK on``), and one that
kept the clock tree failed on the nine macros and the nine moved clock
buffers. Neither names a cell that the ECO adds or resizes, so both items
were left out, and the table excepts nothing. The frozen check counted
182 cells added (9 gates, 9 tie cells, 164 hold buffers), 40 resized, none
moved or removed, and 337 nets routed again.

The whole sign-off of ``eco_4`` (run ``signoff_eco_1``, with ``--record``)
passed 27 checks and failed two, which never started:

::

   ERROR mutants      0 of 1 items passed, 78 s
           error run: Yosys cannot read the RTL: ERROR: Design elaboration failed
   ERROR rtl          0 of 1 items passed, 129 s
   build/eco/rtl/icu_ram_pyramid.sv:30:7: error: unsupported system task '$error'

The patch's check that a macro is clocked only on an access was then a
``$error`` call in an ``always`` block on the gated clock. A concurrent
assertion on that clock, tried before it, failed in the project's
four-state simulator on every access, since it sampled ``ce`` after the
registers that drive it had taken the same edge. The check is now an
immediate assertion in that block (``assert (ce !== 1'b0)``), which the
sign-off's RTL reader skips and both simulators evaluate before the
registers update. The bench passed with it in both simulators, and a copy
with the survivor gates held open failed it 6,574 times in the idle run.
Run ``signoff_eco_2`` repeated the mutants and RTL checks with
``--record``:

::

   PASS  rtl          6 of 6 items passed, 183 s
   PASS  mutants      2 of 2 items passed, 386 s
           note: survivor 23 (all): icu_record_buffer.sv:78: u_record_buffer.stored[8]
           stuck at 0 in 'stored == 9'd0'
   ERROR record       0 of 1 items passed, 0 s
           error run: the checks that ran gave no figure

The mutants caught 29 of 30 and 20 of 20, as in release 1.0, and the one
survivor is the one argued equivalent in the closure run record. The record
item errs only because these two checks give no figure; the 30 figures of
``signoff_eco_1`` stand in ``runs/signoff.csv``.

The synthesized netlist of the patched RTL was the same byte for byte with
either form of the check, so the layout and the other checks of
``signoff_eco_1`` stand.

4. Before and after
===================

The table compares release 1.0 (run ``signoff_4``, the release 1.0 checks)
with ``eco_4`` (run ``signoff_eco_1`` and ``make checks
CHECK_VARIANT=eco``). Macro power is an estimate of the macros'
typical-only view.

====================================  ===================  ===================
Figure                                Release 1.0          Release 1.1
====================================  ===================  ===================
Macro power at full load, SS          28.416 mW            3.310 mW
Macro power at half load, SS          28.408 mW            2.267 mW
Macro power at idle, SS               28.393 mW            1.160 mW
Standard-cell power at full load      23.410 mW            23.363 mW
Half load / full, standard cells      59.4%                59.3%
Idle / full, standard cells           11.8%                11.6%
Setup slack, func SS                  +10.9 ps             +10.9 ps
Hold slack, func FF                   +12.6 ps             +12.6 ps
Hold into an SRAM input, FF           +33.6 ps             +35.6 ps
Read-data setup from an SRAM, SS      +66.8 ps             +85.9 ps
Setup into an SRAM input, SS          +108.6 ps            +50.6 ps
Gate enable setup, SS                 none                 +72.6 ps
Gate enable hold, FF                  none                 +124.7 ps
Cells added                           none                 182
Nets routed again                     none                 337
====================================  ===================  ===================

The SRAM figures were read from the sign-off's timing facts of each run
(``slack`` lines whose start or end point is a macro or gate pin). The
table gives each macro's clock arrival in picoseconds, from
``make report-macro-clocks`` on the sign-off's layout and parasitics.

==================  ========  ========  ========  ========
Macro               1.0 SS    1.1 SS    1.0 FF    1.1 FF
==================  ========  ========  ========  ========
Pyramid bank 0      458.6     443.8     247.5     244.3
Pyramid bank 1      440.8     423.5     238.7     235.4
Pyramid bank 2      440.7     454.5     238.5     263.7
Pyramid bank 3      443.7     405.0     238.8     223.4
Record row 0        462.2     441.6     251.4     243.8
Record row 1        461.5     442.4     250.6     244.3
Record row 2        458.4     436.2     247.3     238.4
Survivor even       445.8     405.8     236.8     221.9
Survivor odd        440.4     404.5     240.1     226.4
==================  ========  ========  ========  ========

Eight macros are clocked 3 to 41 ps earlier at SS. Pyramid bank 2 is
clocked 14 ps later at SS and 25 ps later at FF, and its inputs keep at
least 35.6 ps of hold at FF. Section 5 traces its clock path.

The macro clock check counted 58,703 macro clock edges in the workload,
half and idle runs, each with an access, on the patched RTL and on the
routed ECO netlist. In the idle run the record macros took 56 edges, the
pyramid banks 266 and the survivor macros 4, against 3,292 each in release
1.0. Fed a patched copy with the survivor gates held open, the check failed
with 216,905 edges without access at the two survivor macros.

The share of SLVT cells in the gating check rose from 6.6% to 9.4%. The
release 1.0 figure was taken on the placed database. The routed release 1.0
database has 6,573 SLVT cells of 69,660 (9.4%) and the ECO's 6,582 of
69,842, so the ECO added nine.

5. Clock path of pyramid bank 2
===============================

``scripts/trace_macro_clock.tcl`` reported the capture clock path of the
hold check into the bank's ``ce_in`` on the layouts and parasitics of runs
``signoff_4`` (release 1.0) and ``signoff_eco_1`` (release 1.1), with the
slow and the fast corner each loaded alone. Both paths are the same up to
``clkbuf_leaf_84_core_clk`` (276.5 ps at SS, 153.9 ps at FF). The table
gives the stages after it at SS, in picoseconds, as cell delay and arrival.

================================  ===============  ===============
Stage                             Release 1.0      Release 1.1
================================  ===============  ===============
clkbuf_7_7_0_core_clk             42.6 / 319.1     57.0 / 333.6
clkbuf_8_6__f_core_clk            49.6 / 368.8     removed from path
clock_sram_buffer_2               69.6 / 438.3     54.1 / 387.7
Clock gate, GCLK                  none             34.6 / 422.3
Wire to the macro's ``clk``       2.3 / 440.7      32.3 / 454.5
================================  ===============  ===============

Moving the SRAM clock buffer one level up brought the edge to the gate
50.6 ps earlier, as on the other macros. The gate then added 34.6 ps and,
unlike elsewhere, a wire of 32.3 ps with a slew of 79.6 ps at the pin (FF:
24.2 ps and 29.7 ps, arrival
263.7 ps against 238.5 ps). The cause is the gate's place. The ECO script
puts each gate at the macro's clock pin minus the gate's width, which
assumes the pin on the macro's left edge. Banks 0 and 2 are mirrored (FN),
so that spot lies inside the macro, and legalisation moved the gate to the
nearest free site: 16 um from the pin for bank 0 and 81 um for bank 2,
whose neighbouring rows were full. The bank's inputs keep at least 35.6 ps
of hold at FF, and no limit is missed, so the layout stays as released.
Any later gate on a mirrored macro should be placed on the pin's side.

6. Not run or not judged
========================

The macros' power and IR figures rest on their typical-only views, and the
gates' clock-gating checks rest on the kit's ICG timing. The gatesim and
power activity are zero-delay, as in release 1.0. ``make check-selftest``
(on commit 1cc298d, release 1.0's placed snapshot for the other cases) gave
``selftest PASS: 8 of 8 checks failed on their corrupted input``, the macro
clock check among them with the survivor gates held open in the patched
RTL.
