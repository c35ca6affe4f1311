.. ----------------------------------------------------------------------------
.. wide_record_1.rst  Release 1.6 layouts with the wide record store
.. ----------------------------------------------------------------------------

==============================================
Release 1.6 layouts with the wide record store
==============================================

1. Runs
=======

Release 1.6 is built by ``make wide_record``, eight threads on cores 0 to
7: release 1.5's flow and outline on release 1.6's RTL, with the record
row of section 17.3 of the specification. A run takes about 1.5 minutes to
global route and 3 to 4 minutes to the final layout with its spare cells.
Trials were run as flow variants of their own (``GRADE_VARIANT=...``) and
judged at global routing, one change each. Runs at four and at eight
threads gave the same global route.

The table lists the deciding runs. Setup is the flow's at global routing.

==================  =============================================  ============  ========  ==========  ========
Run                 Change                                         Usage (M4)    Overflow  Above 100%  Setup
==================  =============================================  ============  ========  ==========  ========
``wide_record_1``   plan: 16 um column, held row without a gate    31.2% (41.2)  1         1.2%        +27.9 ps
``wide_record_t2``  24 um column                                   32.0% (42.1)  5         7.8%        +30.0 ps
``wide_record_t3``  12 um column                                   30.3% (39.6)  0         2.4%        +13.9 ps
``wide_record_2``   12 um column, held row gated                   30.5%         2         6.4%        +9.7 ps
``wide_record_t4``  input register region, members lost            31.6% (39.7)  0         6.0%        +7.0 ps
``wide_record_t5``  input register region, wide macro in R180      32.0% (41.1)  5         8.2%        +5.4 ps
``wide_record_t6``  input and held-row regions                     31.3% (41.7)  5         6.7%        +10.7 ps
``wide_record_t7``  column at 30% density, stopped in detailed     none          none      none        none
                    placement
``wide_record_t8``  column a soft blockage                         29.6% (41.3)  0         3.1%        +12.0 ps
``wide_record_3``   ``wide_record_t8`` as the release variant      29.6% (41.3)  0         3.1%        +12.0 ps
``wide_record_4``   chain 7's fabric part ends elsewhere           29.7% (41.5)  0         3.4%        +18.0 ps
==================  =============================================  ============  ========  ==========  ========

2. Cause and fix
================

The plan's floorplan (run ``wide_record_1``) routed and signed off, with
29 sign-off checks passed and record failing for want of rows, setup
+32.6 ps and hold +12.3 ps. Its one overflowing track lay on M5 at the wide
macro's south-east corner, where the read bits that feed lane cells south of
the row turn down. The corner stood at 69.0 um, under M7 band 2 (65.97 to
75.44 um), where only M3 and M5 carry vertical wires::

   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
   violation type: Vertical congestion, capacity:23 usage:24, bbox = (68.9700, 54.7200) - (69.5400, 55.2900)

A 24 um column (``wide_record_t2``) moved the corner east of the band but
left a 12.2 um channel and overflowed below the row. A 12 um column
(``wide_record_t3``) moved it 1 um west of the band and had no overflow.

The review (review table, section 8) then found that the held row had no
clock gate (W-1) and that the input register had left its pins by up to
116 um (W-2). With the gate (``wide_record_2``) the placer moved 162 of the
256 input and skid flops more than 60 um from their pins, up to 127 um,
into the column beside the 256x128 macro's write pins. An inclusive region
beside the ``in_*`` pins held nothing at first (``wide_record_t4``): the
scan swap replaces each flop by a new instance, which dropped its group.
``flow/scan.tcl`` now keeps a flop's group. With the region holding its 261
cells (``wide_record_t6``) the held row went into the column instead, so a
second region puts it in front of the wide macro's row 0 write pins. Five
tracks overflowed on M6 at the wide macro's west edge, whose nets were lane,
draw-table and row 2 read wires from cells in the column. Turning the wide
macro by 180 degrees (``wide_record_t5``) was worse. A partial blockage of
30% over the column stopped detailed placement, which does not take tap and
edge cells under such a blockage::

   [WARNING DPL-9532] 625 of them are fixed and lie under a placement blockage, first u_record_buffer.u_ram_row_2.u_clock_gate.u_cell. Make the blockage -soft, or leave these cells out of it.
   [ERROR DPL-0033] detailed placement checks failed during check placement.

A soft blockage over the column (``wide_record_t8``) keeps global placement
out of it, and the global route then has no overflowing track::

   [INFO GRT-9011] Tightest area (79.8, 66.1) (82.1, 68.4) um: 117% of what detailed routing can fill; 3.1% of the die is above 100%.

Run ``wide_record_3`` is that floorplan as the release variant, final DEF
9c77c6a1... Its detailed route and the spare-cell stage end with no
violation, and ``make checks`` passed on it, but its whole sign-off failed
the crossing check::

   fail synchroniser/u_regs.snapshot_request: u_regs.u_counters.snapshot_acknowledge to u_regs.u_snapshot_acknowledge_sync.stage1: stage 1 of 2 (u_regs.u_snapshot_acknowledge_sync.stage1) must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_7, u_regs.u_snapshot_acknowledge_sync.stage2

Chain 7 takes the fabric flops by height and then the core flops behind a
lockup latch, and in the new placement the last fabric flop was that
synchronizer's first stage. The latch's D input is a data input, so the
stage fed two cells. The stitching already kept a chain from ending on a
first stage, but it found a first stage only through buffers, and this one
has a NOR gate of its synchronous reset in front of it. The stitching now
also keeps the fabric part from ending on a fabric flop that takes a core
register through one gate. The earlier releases' chains are unchanged, and
their rebuilt DEFs equal the recorded ones. Run ``wide_record_4`` is the
release layout, final DEF 3c2aaccb...

3. Layout
=========

The table compares ``wide_record_4`` with release 1.5 (run ``compact_1``).
Utilization counts cells and macros over the core, routed without fill and
decap cells.

==================================  ================  ==================
Figure                              ``compact_1``     ``wide_record_4``
==================================  ================  ==================
Utilization at the start            61.6%             61.8% (flow 61.9%)
Utilization placed                  67.4%             67.7%
Utilization after the tree          68.4%             69.1%
Utilization routed, without fill    69.8%             71.2%
Tree buffers, levels                1,380, 10         1,621, 10
Tree latency at SS (flow)           407 to 435 ps     348 to 367 ps
Hold buffers at the tree stage      1,177             1,629
Global route usage (M4)             32.1% (42.7%)     29.7% (41.5%)
Overflowing tracks at global route  8                 0
Die above 100% at global route      8.4%              3.4%
Setup (flow, final)                 +1.7 ps           +24.1 ps
SLVT cells bought after the tree    53                205
Spare groups, cells                 81, 1,053         79, 1,027
Input flops farthest from pin       29.0 um           32.4 um
==================================  ================  ==================

Counted across the cuts of section 17.4 in the final DEF, 1,520 routed
wires pass below the row 1 um east of it (release 1.5: 2,037), 157 cross
the wide macro over its read pins, 90 cross the column's foot and 712 the
channel below the pyramid. The density map is ``runs/density_wide_record.png``
and the layout ``runs/layout_wide_record.png``.

4. Power and checks
===================

``make checks CHECK_VARIANT=wide_record`` passed every check on both
release variants: on ``wide_record_3`` on cores 8 to 11 in 16 minutes, and
on ``wide_record_4`` on cores 12 to 14 in 16 minutes. Among the lines of
the second::

   floorplan PASS: 7 of 7 checks pass; utilization 61.9% at the start, 67.7% placed; chains 1747/1747/1747/1747/1747/1747/1746/1746
   gating PASS: gated 97.1% (79 spare flops apart), SLVT 0.5%, utilization 61.9% at the start and 71.2% without fill
   power PASS: full 21.401 mW (limit 22.2 mW), half 57.8% (limit 58.5%), idle 8.4% (limit 10%), standard cells, slow corner, leakage 0.292 mW at idle (limit 0.35 mW), spare cells' leakage included (1.192 uW, 0.41% of leakage); macros 2.627 / 1.851 / 1.031 mW at full, half and idle (idle limit 1.5 mW, each at most 3.310 / 2.267 / 1.160 mW)
   macro-clocks PASS: 8 macros in runs workload, half, idle on the netlist ..., 44263 of 44263 edges with access, 24 rises through X with the enable not 0
   spares PASS: 79 groups, 1027 spares (1.38% of standard cells), largest distance 16.15 um (limit 20 um), area 110.57 um^2, leakage 1.567 uW slow corner
   checks PASS

The table compares the power with release 1.5's.

==============  =============  ==================
Figure          ``compact_1``  ``wide_record_4``
==============  =============  ==================
Full load       22.061 mW      21.401 mW
Half load       56.6%          57.8%
Idle            8.1%           8.4%
Leakage, idle   0.324 mW       0.292 mW
Macros, full    3.310 mW       2.627 mW
Macros, half    2.267 mW       1.851 mW
Macros, idle    1.160 mW       1.031 mW
==============  =============  ==================

The macro figures equal the estimate of section 17.6 (2.63, 1.85 and
1.03 mW), since the kit's macros draw the same energy per access at every
size. They are estimates from typical-only views. Full-load power of the
standard cells falls by 0.66 mW against release 1.5, and the half-load
ratio rises by 1.2 points because full load fell more than half load.
``wide_record_3`` gave 21.470 mW, 57.8%, 8.4% and 0.318 mW, so a change
of chain 7's order alone moved leakage by 26 uW.

On the flow's extraction (``make report-macro-margins
CHECK_VARIANT=wide_record``) the read margin of ``wide_record_4`` is
+114.4 ps (release 1.5: +88.6 ps) and the hold into the SRAM inputs
+37.3 ps (+33.0 ps)::

   macro-margin read setup 114.4 ps from u_record_buffer.u_ram_pair.u_macro/rd_out[155] to g_lane[1].u_lane.s1_raw_a[27]$_DFF_P_/D
   macro-margin input hold 37.3 ps from u_input.beat_data[9]$_DFF_P_/QN to u_record_buffer.u_ram_row_2.u_macro/wd_in[9]

5. Timed activity
=================

``make check-power-timed CHECK_VARIANT=wide_record POWER_TIMED_WINDOW_NS=500``
on ``wide_record_3`` (run ``timed_wide_record_3``, cores 12 to 14, about
40 minutes) ends in the same FAIL line as on releases 1.4 and 1.5, for the
same two reasons (the testbench's 10 ps check after reset, and the 500 ns
samples), so its figures are for information::

   power-timed FAIL: timed full 25.303 mW (zero-delay 21.431), half 57.6% (58.0%, limit 60%), idle 7.1% (8.4%, limit 15%), standard cells, slow corner; macros 2.590 / 1.841 / 1.031 mW timed at workload, half, idle (idle limit 1.5 mW); timing check violations in the windows 0

Glitches add 18.1% at full load, against 19.7% on release 1.5. The same
run on ``wide_record_4`` (run ``timed_wide_record_4``, cores 12 to 14, about
40 minutes) finished after the release was committed, with the same FAIL
line for the same reasons::

   power-timed FAIL: timed full 25.602 mW (zero-delay 21.363), half 57.4% (58.0%, limit 60%), idle 7.0% (8.4%, limit 15%), standard cells, slow corner; macros 2.587 / 1.838 / 1.031 mW timed at workload, half, idle (idle limit 1.5 mW); timing check violations in the windows 0

Glitches add 19.8% at full load there.

6. Not run or not met
=====================

The floorplan check does not report the distance from each pin to its
register, which the review asked for. Trial runs other than
``wide_record_1`` and ``wide_record_3`` were judged at global routing alone.
