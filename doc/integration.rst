.. ----------------------------------------------------------------------------
.. integration.rst  Notes for chip integration
.. ----------------------------------------------------------------------------

================================
Arlberg-ICU integration notes
================================

1. Block
========

Arlberg-ICU is delivered as one hard macro, ``arlberg_icu``, of
215.082 x 153.630 um with nine SRAM macros inside. The chip places eight
copies, one in each geometry front end. Each copy takes its instance stream
from the fetch unit on its west edge, its Hi-Z load from the depth-summary
block on its north edge and sends survivors to attribute fetch on its east
edge. AHB-Lite, scan, test pins, clocks and resets enter on the south edge.

Figures marked (R) in this document come from the routed layout of run
``final_8`` (commit 3b1a20c), its whole sign-off, run ``signoff_4`` in the
runs table, its hand-off views and the project's own checks on it. Release
1.0 (commit 236d66e) rebuilt that layout from a clean clone
and gave the same figures (run ``release_1_0``). The other figures are set
by the specification or the constraints. The make targets that sections 1
to 13 name for releases 1.0 to 1.6 run at commit d52852e. Section 14 gives
what changes with the delivered release, 1.6.1.

2. Clocks and resets
====================

2.1 Clocks
----------

The two clocks are asynchronous to each other in functional mode. Every
crossing between them ends in a two-flop synchronizer or carries data held
under a handshake.

The table gives the clocks and their latency from the clock pin to the
registers' clock pins at sign-off.

==========  ==========  ===================  ===================  ===============
Clock       Period      Insertion, slow (R)  Insertion, fast (R)  Mode
==========  ==========  ===================  ===================  ===============
core_clk    889 ps      349 to 405 ps        188 to 222 ps        func
fab_clk     2.0 ns      119 to 122 ps        61 to 65 ps          func
core_clk    5.0 ns      as in func           as in func           shift
fab_clk     5.0 ns      as in func           as in func           shift
==========  ==========  ===================  ===================  ===============

In ``shift`` mode the tester drives ``core_clk`` and ``fab_clk`` from one
edge at 200 MHz, so the two clocks are synchronous there. The top level must
bring both clock pins from that one tester source.

2.2 Resets
----------

``core_rst_n`` and ``fab_rst_n`` are active low, asserted asynchronously and
released inside the block by a two-flop synchronizer in their own domain.
Each must be held low for at least 8 ns with both clocks running, which is
four ``fab_clk`` cycles and nine ``core_clk`` cycles, so that both sides of
every crossing see it. In ``shift`` mode ``test_mode`` holds the synchronized
resets inactive.

The top level must observe these rules:

- The fetch unit and the block are reset together. The first beat on
  ``in_data`` after the reset is a header, because nothing in the stream
  marks a header and a reset of one side alone loses the framing.
- The AHB-Lite master is reset with ``fab_rst_n``.
- The interconnect includes ``hreadyout`` in the ``hready`` that it sends to
  the block and to the master from reset on. ``hreadyout`` is low during the
  fabric reset and until the slave can take a transfer.
- The depth-summary block restarts its load after a core reset. A load cut
  by a reset leaves the pyramid-valid flag clear until a whole load ends.

3. Port timing
==============

3.1 Budgets
-----------

The constraints give every interface a share of the clock period outside the
block. Input and output delays count from the mean clock arrival at the port
registers, and the minimum delay is 0 on every port.

The table lists the budgets.

==================  ==========  ===========  ============
Interface           Clock       Input delay  Output delay
==================  ==========  ===========  ============
Instance stream     core_clk    356 ps       356 ps
Hi-Z load           core_clk    489 ps       489 ps
Survivor port       core_clk    400 ps       400 ps
AHB-Lite            fab_clk     1.0 ns       1.0 ns
Scan, func mode     both        444 ps       444 ps
Scan, shift mode    both        1.0 ns       1.0 ns
==================  ==========  ===========  ============

The resets are bounded by one core period without a hold check, and the
models give them a recovery time to each clock. ``scan_en`` and
``test_mode`` are held by case analysis in both modes, so no model times
them. The 22 AHB-Lite inputs that the slave does not read (``haddr[1:0]``,
``htrans[0]``, ``hsize`` and ``hwdata[31:16]``) have no arc either.

3.2 Timing at the pins
----------------------

The next tables give, for each interface, the worst figures of the timing
models at a 20 ps slew and a 4 fF load (R). ``make views`` writes them with
``scripts/pin_timing.py`` into ``build/views/pin_timing_func.rst`` and
``pin_timing_shift.rst``; the tables below are copies of those files. They
count from the clock edge at the block's clock pin, as a top level that
reads the models sees them. For an input, the time left outside is the
period less 27 ps of uncertainty and the setup time at the pin. For an
output, it is the period less the uncertainty and the latest
clock-to-output. The hold column is the time for which an input must stay
after the edge, and the earliest column the earliest change of an output.

Mode ``func``, periods of 889 ps (``core_clk``) and 2,000 ps (``fab_clk``):

==================  ====  ========  =========  ==========  ==========  =========  ==========  ==========
Interface           Dir   Clock     Slow:      Slow:       Slow: hold  Fast:      Fast:       Fast: hold
                                    setup or   left        or          setup or   left        or
                                    latest     outside     earliest    latest     outside     earliest
==================  ====  ========  =========  ==========  ==========  =========  ==========  ==========
Instance stream     in    core      37         825         260         12         850         156
Instance stream     out   core      648        214         600         346        516         327
Hi-Z load           in    core      -76        938         253         -59        921         148
Hi-Z load           out   core      583        279         494         320        542         271
Survivor port       in    core      -22        884         268         -17        879         147
Survivor port       out   core      614        248         516         313        549         273
AHB-Lite            in    fab       307        1,666       37          145        1,828       24
AHB-Lite            out   fab       349        1,624       233         166        1,807       121
Scan 0 to 6         in    core      -41        903         238         -56        918         145
Scan 0 to 6         out   (none)    (no arc)
Scan 7              in    fab       199        1,774       -103        85         1,888       -43
Scan 7              out   (none)    (no arc)
==================  ====  ========  =========  ==========  ==========  =========  ==========  ==========

In ``func`` the scan outputs are held at 0 by their AND with ``scan_en``,
so the models give them no arc.

Mode ``shift``, both clocks at 5,000 ps:

==================  ====  ========  =========  ==========  ==========  =========  ==========  ==========
Interface           Dir   Clock     Slow:      Slow:       Slow: hold  Fast:      Fast:       Fast: hold
                                    setup or   left        or          setup or   left        or
                                    latest     outside     earliest    latest     outside     earliest
==================  ====  ========  =========  ==========  ==========  =========  ==========  ==========
Instance stream     in    core      36         4,937       260         12         4,961       156
Instance stream     out   core      648        4,325       604         341        4,632       326
Hi-Z load           in    core      -76        5,049       253         -59        5,032       148
Hi-Z load           out   core      530        4,443       494         286        4,687       269
Survivor port       in    core      -22        4,995       268         -17        4,990       147
Survivor port       out   core      614        4,359       516         311        4,662       273
AHB-Lite            in    fab       307        4,666       37          144        4,829       24
AHB-Lite            out   fab       349        4,624       233         166        4,807       121
Scan 0 to 6         in    core      -41        5,014       238         -56        5,029       145
Scan 0 to 6         out   core      594        4,379       492         316        4,657       268
Scan 7              in    fab       199        4,774       -103        85         4,888       -43
Scan 7              out   core      592        4,381       548         325        4,648       303
==================  ====  ========  =========  ==========  ==========  =========  ==========  ==========

All figures are in ps. The input hold times lie below the block's own
smallest insertion delay at each corner (349 ps slow, 188 ps fast), so a
neighbour whose registers are clocked with the block's registers meets hold
with that difference plus its own clock-to-output. The instance stream has
the least, 32 ps at the fast corner.

3.3 Skew between port registers
-------------------------------

The port budgets hold only if the port registers are clocked together. The
table gives the largest distance of a port register's clock arrival from the
mean of its clock at each corner (R).

==========  ==============  ========  ========  ========  ==========
Clock       Port registers  SS        TT        FF        Limit
==========  ==============  ========  ========  ========  ==========
core_clk    371             27.2 ps   17.3 ps   13.1 ps   44.5 ps
fab_clk     66              1.0 ps    1.5 ps    1.8 ps    100 ps
==========  ==============  ========  ========  ========  ==========

The mean arrivals are 367.0 ps (SS), 262.0 ps (TT) and 203.1 ps (FF) for
``core_clk``, and 120.0, 83.3 and 62.7 ps for ``fab_clk``. In ``shift``
the same registers, with 378 and 65 port registers, give the same figures
against a limit of 250 ps.

3.4 Hold margin and typical-only macro views
--------------------------------------------

The SRAM macros have a typical Liberty view only. Sign-off times them at
every corner with that view and a derate of 10% (late 1.10, early 0.90). The
worst hold path into a macro runs from the input parser's beat register to
the write data of record macro 2 and has 33.6 ps of slack at the fast
corner; the worst hold path of the block, 12.6 ps, is a scan path between
two flops of the Hi-Z loader (R). The macro margins rest on the typical-only
view and are estimates. Timing
across the hierarchy can read hold inside a block a few picoseconds worse
than the block alone, so the top level must time the block flat at the fast
corner, with the routed netlist and its SPEF, before it relies on the
models' hold figures near the record macros.

4. Physical
===========

4.1 Pins
--------

Signal pins are 24 nm wide and 0.3 um deep, on M4 on the west and east
edges and on M5 on the north and south edges.

The table gives the side of each group.

========================================================  ======  =====
Ports                                                     Side    Layer
========================================================  ======  =====
``in_valid``, ``in_ready``, ``in_data``                   West    M4
``surv_valid``, ``surv_ready``, ``surv_data``             East    M4
``hz_valid``, ``hz_ready``, ``hz_data``, ``hz_last``      North   M5
AHB-Lite, scan, ``test_mode``, clocks, resets             South   M5
========================================================  ======  =====

4.2 Reserved M7 bands
---------------------

A third of the M7 tracks is left to the top level for the command
processor's buses to the raster blocks. The block draws no wire, via or pin
in seven vertical bands that run over the whole height (0 to 153.630 um).
Each band is 10.304 um wide, holding 161 tracks of 64 nm, and the bands
repeat every 30.72 um.

The table gives the x range of each band from the block's origin.

====  =================
Band  x (um)
====  =================
1     10.224 to 20.528
2     40.944 to 51.248
3     71.664 to 81.968
4     102.384 to 112.688
5     133.104 to 143.408
6     163.824 to 174.128
7     194.544 to 204.848
====  =================

The LEF abstract obstructs M1 to M6 and M8 over the whole block less a
spacing around each pin, and M7 over everything outside the bands, so that
33.5% of M7 is open. The top level must route nothing of its own on M1 to
M6 over the block.

4.3 Supply pins and static drop
-------------------------------

M8 and M9 carry power only. The supply pins are the block's M9 straps, 1.6 um
wide and running north to south from y = 1.8 um to 151.5 um. ``VSS`` straps
start at x = 4.224 um and ``VDD`` straps at x = 15.024 um, each net
repeating every 21.6 um, ten straps of each. The top level's M9 straps must
land on these shapes. M9 is obstructed elsewhere over the block.

The static drop limit is 3% per rail for the whole supply path. The block's
share was measured with ideal supplies at its own M9 pins, with the
workload's activity at the typical corner and 1.5 mW for each 256x128
macro, 0.8 mW for each 256x64 and 0.5 mW for each 256x32. The macro power is
stated, not modelled, so these figures are estimates.

The table gives the drop for each rail (R).

=====  ==============  =======  ==================================
Rail   Drop            Share    Worst point
=====  ==============  =======  ==================================
VDD    12.1 mV         1.73%    Pyramid bank 2 (132.1, 130.7 um)
VSS    14.4 mV         2.06%    Pyramid bank 2 (132.1, 130.3 um)
=====  ==============  =======  ==================================

The chip's grid drop from the bumps to these pins adds to the block's own,
so the top level must keep its share within 3% less the block's figure, that
is 1.27% on VDD and 0.94% on VSS for this layout. The shares are fixed
between the levels with the release figures.

5. Test
=======

Eight scan chains cover every flop except the reset synchronizers, 13,846
flops in all (R). Each chain runs from ``scan_in[i]`` to ``scan_out[i]``.
In ``shift`` mode ``scan_en`` and ``test_mode`` are 1, every clock gate is
enabled through its test input and the synchronized resets are held
inactive.

The table gives the chains (R).

=======  =======  ===========  ==================================
Chain    Flops    scan_out     Clocks
=======  =======  ===========  ==================================
0 to 5   1,731    Inverted     core_clk
6        1,730    True         core_clk
7        1,730    True         fab_clk, then core_clk
=======  =======  ===========  ==================================

Chain 7 starts with the fabric-domain flops and crosses into the core domain
through a lockup latch. Because the tester drives both clocks from one edge
in ``shift`` mode, the crossing is timed as a synchronous path through that
latch. The latch is open while ``fab_clk`` is low, which gives the crossing
half a shift period of hold. Each ``scan_out`` bit leaves through an AND
with ``scan_en``, so the scan outputs are 0 outside shift and known from
reset on. The project's scan-shift check (``make check-scan``) on the placed
netlist of the same layout passed 1,795 shifts at 200 MHz through every
chain with each pattern intact.

6. Hand-off views
=================

6.1 Views
---------

``make views`` builds the views from the routed database into
``build/views`` and then opens each of them in a fresh session of the
timing tool, or of KLayout for the GDS. It fails when a view cannot be read
or misses its content (ports, pin sides, supply layer, open M7 share,
arcs, annotated nets or port delays).

The table lists the views.

================================  ========  =======  ============================================
View                              Corner    Mode     Content and how it is made
================================  ========  =======  ============================================
``arlberg_icu.gds``               (none)    (all)    The flow's final GDS, with the cells
                                                     merged and the SRAM macros placed
``arlberg_icu.lef``               (none)    (all)    Abstract written from the routed database,
                                                     with pins, M9 supply pins and obstructions
                                                     as section 4 states
``arlberg_icu_func_slow.lib``     SS        func     Timing model of the routed database with
                                                     its slow SPEF
``arlberg_icu_func_fast.lib``     FF        func     As above, fast corner
``arlberg_icu_shift_slow.lib``    SS        shift    Timing model under the shift constraints
``arlberg_icu_shift_fast.lib``    FF        shift    As above, fast corner
``arlberg_icu.v``                 (none)    (all)    Routed netlist
``arlberg_icu_slow.spef``         SS        (all)    Parasitics extracted from the routed
                                                     database
``arlberg_icu_fast.spef``         FF        (all)    As above
``arlberg_icu_func.sdc``          (both)    func     Functional constraints as signed off
``arlberg_icu_shift.sdc``         (both)    shift    Shift constraints as signed off
================================  ========  =======  ============================================

6.2 Timing models
-----------------

A model is written for each mode at each corner, because the modes hold
``scan_en`` and ``test_mode`` at different values and clock the scan chains
differently, and a Liberty cell carries no mode. The top level loads the
``func`` models for functional timing and the ``shift`` models for scan
shift. The cell is ``arlberg_icu`` in each, and the library is named after
the file.

Each model is written in a session of its own, with one corner's libraries
loaded. With both corners loaded, a fast model would take the slow
clock-to-output and hide hold misses at the top level. The constraints used
for a model are those of its mode without the ``set_driving_cell`` lines, so
that the arcs do not include a driver that the top level times itself. The
models include the clock tree and the derates of the constraints, the 10% on
the SRAM macros too.

6.3 Parasitics
--------------

The kit has one set of extraction rules, so the wires have the same
resistance and capacitance at both corners. Each SPEF comes from its own
extraction, which the models of that corner read. Apart from their
headers, the two files of the release layout differ in 71 lines: three nets
whose nodes the two extraction runs numbered in another order, and values
that differ by at most 0.5% where they rounded differently. They do not
differ by corner. A corner shows in the cells' Liberty, not in the
SPEF.

6.4 What the views leave out
----------------------------

- The kit has no layout for its SRAM macros, so the GDS places the three
  macro cells as references with no shapes. The top level's merge must
  supply them.
- The LEF abstract carries no antenna data and no shapes below the
  obstructions.
- The models leave out timing exceptions with ``-through`` or ``-to``, so
  they may be tighter than the block. They have no arcs for ``scan_en``,
  for ``scan_out`` in the ``func`` models (held at 0 there),
  ``test_mode`` and the unread AHB-Lite inputs, and no power data.
- The SPEF carries no wire for the 89 cell outputs without a load.
- The SDC files call the sign-off tool's procedure ``at_mean_arrival`` and
  need it on the path. They time the block alone, with the interfaces'
  driver and load.

7. Power
========

The power figures are measured by ``make check-power-routed`` on the routed
netlist of run ``final_8`` with the routed parasitics and the activity of
the testbench's own runs (``test=workload``, ``test=half`` and
``test=idle``), at the slow corner (SS, 0.63 V, 100 C). Standard-cell power
counts every cell but the SRAM macros. The macro figures come from the
macros' typical-only Liberty views and are estimates; they barely change
with the load, since those views give the macros almost no
activity-dependent power. The share is the macros' part of the total.

=====  ==============  ====================  ======  =============
Load   Standard cells  Macros (estimate)     Share   Ratio to full
=====  ==============  ====================  ======  =============
Full   23.410 mW       28.416 mW             54.8%   100%
Half   13.905 mW       28.408 mW             67.1%   59.4%
Idle   2.762 mW        28.393 mW             91.1%   11.8%
=====  ==============  ====================  ======  =============

The limits are a standard-cell power at half load of at most 60% of full
load, and at idle of at most 15%. In a window of bypass draws only, the three
lanes draw 1.259 mW, the same as at idle: leakage and the clock pins of
their gates.

Sign-off's own power figure, for the workload at the typical corner, is
65.91 mW in all, macros included as estimates (run ``signoff_4``).

The chip's front ends hold eight blocks. The table gives their power at full
load at the slow corner, eight times the block's figure.

===============================  ====================
Item                             Eight blocks
===============================  ====================
Standard cells                   187.3 mW
Macros (estimate)                227.3 mW
Total                            414.6 mW
===============================  ====================

8. Release 1.1
==============

Release 1.1 gates the clock of each SRAM macro with its access enable, as
an ECO on the release 1.0 layout (specification, section 11). The block's
outline, pins, ports and placed cells are those of release 1.0, and its
hand-off views are rebuilt from the ECO's database by ``make views``. The
figures of this section come from the ECO's layout (run ``eco_4``), its
sign-off (runs ``signoff_eco_1`` and ``signoff_eco_2``) and ``make
checks CHECK_VARIANT=eco`` on it. The figures marked (R) in the other sections are
release 1.0's. The pin-timing tables of release 1.1 differ from those of
section 3.2 by at most 10 ps in either mode (``build/views``), and the
clocks, resets, pins, M7 bands, supply pins and scan chains are unchanged.

8.1 Macro clock timing
----------------------

Each macro's clock now passes an ICGx8DC gate in SLVT beside its clock pin,
and the macro's clock buffer hangs one level higher in the tree. The table
gives the range of the nine macros' clock arrival and the worst SRAM
figures.

================================  ================  ================
Figure                            Release 1.0       Release 1.1
================================  ================  ================
Macro clock arrival, SS           440 to 462 ps     405 to 455 ps
Macro clock arrival, FF           237 to 251 ps     222 to 264 ps
Hold into an SRAM input, FF       +33.6 ps          +35.6 ps
Read-data setup from an SRAM, SS  +66.8 ps          +85.9 ps
Setup into an SRAM input, SS      +108.6 ps         +50.6 ps
Gate enable setup, SS             none              +72.6 ps
================================  ================  ================

The hold figure at FF still rests on the macros' typical-only views with a
10% derate (section 3.4).

8.2 Power
---------

The table gives the block's power at the slow corner from the routed
netlist with the testbench's runs. The macro figures are estimates from
their typical-only views.

==============  ==================  ==================  ==================
Load            Standard cells      Macros, 1.1         Macros, 1.0
==============  ==================  ==================  ==================
Full            23.363 mW           3.310 mW            28.416 mW
Half            13.854 mW (59.3%)   2.267 mW            28.408 mW
Idle            2.701 mW (11.6%)    1.160 mW            28.393 mW
==============  ==================  ==================  ==================

At idle the macros draw only their leakage, 0.129 mW each. Eight blocks
draw 213.4 mW at full load at the slow corner, 186.9 mW of it in standard
cells, against 414.6 mW in release 1.0.

9. Releases 1.2 and 1.2.1
=========================

Release 1.2 adds spare cells to the base layers of the release 1.1 layout,
and release 1.2.1 is the first revision of the metal layers that uses them
(specification, sections 12 and 13). The outline, pins, ports, clocks,
resets, M7 bands, supply pins and scan chains are those of release 1.1, and
the hand-off views of release 1.2.1 come from its own database. ``make
views`` also writes those of the 1.2 GHz grade (section 10).

9.1 Spare cells
---------------

The block holds 97 groups of 13 RVT cells, 1,261 spares in all (1.77% of
the standard cells, 135.77 um2, 1.924 uW of leakage at the slow corner).
The table lists one group.

=====  ============  ===============================================
Cells  Cell          Use
=====  ============  ===============================================
3      INVx2         Inverted decode, changed polarity of a bit
1      BUFx2         Repeater on a longer new connection
1      NAND2x1       Gated decode
1      NOR2x1        Gated decode
1      AOI21x1       Set or clear one bit of a multiplexer output
1      OAI21x1       Set or clear one bit of a multiplexer output
1      XOR2x1        Conditional inversion, compare or parity
1      HB4xp67       Delay cell for a hold fix
1      DFFASRHQNx1   One more bit of state, asynchronous set and reset
1      TIEHIx1       Tie for the flop's set input
1      TIELOx1       Tie for every other input
=====  ============  ===============================================

The groups sit in the standard-cell area, more densely where the lanes,
the issue logic, the cull unit and the registers are placed, so that every
standard cell lies within 17.36 um of a group (20 um required). The
instances are named ``spare_g<NN>_<type>_<k>``, every input is tied to its
group's tie cells, every output is open, and every spare is marked
don't-touch.

A metal change uses a spare by cutting its inputs from the tie net and
joining its inputs and output to the nets of the change. A spare flop is
clocked by joining its CLK to the nearest leaf net of its domain's tree,
``core_clk`` or ``fab_clk``, which adds one sink to that leaf buffer and
must be timed at both corners. Its RESETN goes to the domain's
synchronized reset or is tied high, and SETN stays high. It is on no scan
chain, so a fix that adds state also adds an unscanned flop.

9.2 DEPTH_BIAS reset and ID
---------------------------

In release 1.2.1 DEPTH_BIAS resets to 5 with the fabric reset, and the
core's copy of the settings resets to a bias of 5 with every reset. ID
reads 0x49435502 (0x49435501 in releases 1.0 to 1.2). Software must keep
DEPTH_BIAS from 5 to 65,535, because a smaller bias lets the Hi-Z test
cull a visible instance close to the near plane (interface description,
section 2). With releases 1.0 to 1.2, DEPTH_BIAS must be written with 5 or
more after every reset of the fabric domain, before the depth-summary
block loads a pyramid. Software can tell the releases apart by ID.

Bits 0 and 2 of the bias are held inverted in six flops of the settings
crossing, so a scan image made from register values must invert them, and
scan patterns must come from the release 1.2.1 netlist (interface
description, section 6).

9.3 Figures of release 1.2.1
----------------------------

The table gives the revision's figures (run ``metal_1``, its sign-off
``signoff_metal_2`` and ``make checks CHECK_VARIANT=metal``) beside
release 1.1's. Macro power is an estimate of the macros' typical-only
views.

================================  ================  ================
Figure                            Release 1.1       Release 1.2.1
================================  ================  ================
Setup slack, func SS              +10.9 ps          +10.8 ps
Hold slack, func FF               +12.6 ps          +12.6 ps
Hold into an SRAM input, FF       +35.6 ps          +35.6 ps
Standard cells, full load, SS     23.363 mW         23.364 mW
Half and idle load / full         59.3%, 11.6%      59.3%, 11.6%
Macros at idle                    1.160 mW          1.160 mW
Static IR drop, VDD and VSS       0.74%, 0.81%      0.74%, 0.81%
================================  ================  ================

10. 1.2 GHz grade (release 1.3)
===============================

Release 1.3 is a speed grade of the block with ``core_clk`` at 1.2 GHz
(833 ps). It implements the RTL of release 1.2.1 anew from synthesis in the
same outline (specification, section 14) and takes release 1.2.1's place
in each front end of the chip. Its abstract is that of release 1.2.1, with
the same ports, pin shapes, pin order and outline, and sign-off's frozen
check on the grade compares these with release 1.2.1's final DEF. The
registers behave as in release 1.2.1, and ID reads 0x49435502 in both, so
software cannot tell the two parts apart by ID. The resets (section 2.2),
the pins, M7 bands and supply pins (sections 4.1 to 4.3) and the DEPTH_BIAS
rule (section 9.2) are those of release 1.2.1. The grade is held to the
block's share of the static drop in section 4.3 (1.73% on VDD, 2.06% on
VSS), so the top level's shares stand. The grade holds 104 groups of the
spare cells of section 9.1, 1,352 spares (1.88% of its standard cells),
with every standard cell within 16.09 um of a group and no spare in use.

The figures of this section are read from the views that ``make
grade-views`` writes from the grade's routed database (run ``grade_3``)
into ``build/views_grade_1200mhz``, beside release 1.2.1's views, which
``make release-views`` writes into ``build/views``.

10.1 Clocks and budgets
-----------------------

The grade shortens the core period, and the budgets of the core interfaces
keep their share of it. The uncertainty (27 ps setup, 8 ps hold), the
fabric clock, the AHB-Lite budgets and scan shift at 200 MHz are those of
the 1.125 GHz part. Budgets count from the mean clock arrival at the port
registers, as in section 3.1, and apply to input and output delay alike.

The table gives the grade's figures beside those of the 1.125 GHz part.

============================  ==========  ==============  ==============
Item                          Clock       1.125 GHz part  1.2 GHz grade
============================  ==========  ==============  ==============
Period, func                  core_clk    889 ps          833 ps
Period, func                  fab_clk     2.0 ns          2.0 ns
Period, shift                 both        5.0 ns          5.0 ns
Budget, instance stream       core_clk    356 ps          334 ps
Budget, Hi-Z load             core_clk    489 ps          458 ps
Budget, survivor port         core_clk    400 ps          375 ps
Budget, AHB-Lite              fab_clk     1.0 ns          1.0 ns
Budget, scan ports, func      both        444 ps          416 ps
Budget, scan ports, shift     both        1.0 ns          1.0 ns
Crossings and resets, bound   core_clk    889 ps          833 ps
Port skew limit, func (5%)    core_clk    44.5 ps         41.7 ps
Port skew limit, func (5%)    fab_clk     100 ps          100 ps
============================  ==========  ==============  ==============

In ``shift`` the functional ports keep the grade's functional budgets, so
that their paths stay timed. The reset rule of section 2.2 holds, because
8 ns are 9.6 core cycles at 833 ps.

10.2 Timing at the pins
-----------------------

``make grade-views`` writes the grade's pin-timing tables with
``scripts/pin_timing.py`` from its timing models into
``build/views_grade_1200mhz/pin_timing_func.rst`` and
``pin_timing_shift.rst``. They are read as those of section 3.2, at a 20 ps
slew and a 4 fF load, counting from the clock edge at the block's clock
pin. The table below is the ``func`` table as generated.

Mode ``func``, periods of 833 ps (``core_clk``) and 2,000 ps (``fab_clk``):

==================  ====  ========  =========  ==========  ==========  =========  ==========  ==========
Interface           Dir   Clock     Slow:      Slow:       Slow: hold  Fast:      Fast:       Fast: hold
                                    setup or   left        or          setup or   left        or
                                    latest     outside     earliest    latest     outside     earliest
==================  ====  ========  =========  ==========  ==========  =========  ==========  ==========
Instance stream     in    core      55         751         232         16         790         138
Instance stream     out   core      633        173         584         339        467         311
Hi-Z load           in    core      -43        849         221         -45        851         132
Hi-Z load           out   core      558        248         429         308        498         243
Survivor port       in    core      50         756         206         8          798         125
Survivor port       out   core      604        202         447         321        485         248
AHB-Lite            in    fab       356        1,617       42          165        1,808       28
AHB-Lite            out   fab       340        1,633       237         168        1,805       123
Scan 0 to 6         in    core      -39        845         208         -53        859         129
Scan 0 to 6         out   (none)    (no arc)
Scan 7              in    fab       390        1,583       -259        159        1,814       -110
Scan 7              out   (none)    (no arc)
==================  ====  ========  =========  ==========  ==========  =========  ==========  ==========

All figures are in ps. In ``shift``, with both clocks at 5,000 ps, every
interface leaves at least 4,349 ps outside at the slow corner and 4,646 ps
at the fast corner.

The next table compares the worst figures of the ``func`` tables with
those of release 1.2.1 (``build/views/pin_timing_func.rst``).

======================================  ===============  ===============
Worst figure, mode ``func``             Release 1.2.1    1.2 GHz grade
======================================  ===============  ===============
Core input, left outside, slow          825 ps           751 ps
Core output, left outside, slow         214 ps           173 ps
Core input, hold, fast                  153 ps           138 ps
Core output, earliest, fast             269 ps           243 ps
AHB-Lite, left outside, slow            1,624 ps         1,617 ps
Scan 7 input, setup slow, hold fast     199, -43 ps      390, -110 ps
======================================  ===============  ===============

The least time left outside is on the instance stream in both parts, where
the grade leaves 74 ps less at the inputs and 41 ps less at the outputs,
against a period 56 ps shorter. The worst input of each stream interface is
``in_valid``, ``hz_valid`` or ``surv_ready``, the three inputs that pass
logic before their first register (specification, section 14.8).

10.3 Abstract and timing models
-------------------------------

The LEF abstracts of the two parts (``arlberg_icu.lef`` in both view
folders) are identical, byte for byte. A comparison of their contents
found no difference in any of the following:

- SIZE, 215.082 by 153.63 um.
- The 339 signal pins and two supply pins in their order, each with its
  direction, use, layers and rectangles: 164 signal pins on M4, 175 on M5,
  and ``VDD`` and ``VSS`` with ten M9 straps each.
- The obstructions on M1 to M9. M7 is obstructed by eight rectangles
  that leave open the seven bands of section 4.2, 10.224 to 20.528 um
  up to 194.544 to 204.848 um.

The timing models of the two parts have the same 339 pins with the same
directions in each mode and corner, and each pin has the same arcs, by
related pin, timing type and sense. The arcs' values differ, as section
10.2 shows. The table gives the arcs of each model by type.

=======================  ======  =======
Timing type              func    shift
=======================  ======  =======
``setup_rising``         238     238
``hold_rising``          234     234
``rising_edge``          138     154
``min_pulse_width``      2       2
``minimum_period``       2       2
``max_clock_tree_path``  2       2
``min_clock_tree_path``  2       2
All arcs                 618     634
=======================  ======  =======

The four setup arcs without a hold arc are the recovery times of the two
resets to each clock. The 16 further clock-to-output arcs in ``shift`` are
those of the scan outputs.

10.4 Scan
---------

The grade has the eight chains of section 5, with chain 7 again beginning
with the fabric-domain flops and crossing into the core domain through a
lockup latch. The chains are stitched anew by the flow on the grade's
placement, so the order of the flops differs from release 1.2.1's. Scan
patterns for the grade must come from its netlist
(``build/views_grade_1200mhz/arlberg_icu.v``), never from release 1.2.1's.
The settings crossing is that of release 1.2.1's RTL, so bits 0 and 2 of the
bias are held inverted in six flops as in release 1.2.1 (section 9.2). The
scan-shift check on the grade's placed netlist (``make check-scan
CHECK_VARIANT=grade``) shifted 1,795 cycles at 200 MHz through chains of
1,730 and 1,731 flops with every pattern intact.

10.5 Hand-off views and constraints
-----------------------------------

The grade's views are those of section 6.1, with the same file names, in
``build/views_grade_1200mhz``. Each of the eleven views opened in a fresh
session and passed the content checks of section 6.1.

The grade's SDC files are the shared functional and shift constraints
preceded by two lines, which ``make grade-views`` writes:

.. code-block:: tcl

   # Speed grade 1200mhz of these constraints
   set ::env(ICU_GRADE) 1200mhz

The grade table at the head of each constraint file then selects 833 ps
and the grade's budgets. Release 1.2.1's SDC files have no such lines and
take the 1.125 GHz values when ``ICU_GRADE`` is unset. The variable stays
set for the rest of a timing session, so a session that reads both parts'
constraints must set ``ICU_GRADE`` to 1125mhz before it reads release
1.2.1's files.

10.6 Power
----------

The grade's power comes from its routed netlist at the slow corner with
the testbench's own runs at 833 ps (``make check-power-routed
CHECK_VARIANT=grade``), and release 1.2.1's from its own runs at 889 ps.
The macro figures are estimates from the SRAMs' typical-only views. The
table gives the three loads.

=======================  ==============  ==============  ==============  ==============
Load                     Cells, grade    Cells, 1.2.1    Macros, grade   Macros, 1.2.1
=======================  ==============  ==============  ==============  ==============
Full (``workload``)      23.574 mW       23.364 mW       3.454 mW        3.310 mW
Half (``half``)          57.7% of full   59.3% of full   2.342 mW        2.267 mW
Idle (``idle``)          8.7% of full    11.6% of full   1.160 mW        1.160 mW
=======================  ==============  ==============  ==============  ==============

The grade's standard cells draw about what release 1.2.1's draw at full
load, although the clock is 6.7% faster, because they leak about half as
much at SS (0.345 mW against 0.642 mW in the idle run). The grade has 530
SLVT cells where release 1.2.1 has 6,582. For the supply, the standard
cells and macros together draw 27.0 mW at full load and 3.2 mW at idle at
SS, and the static drop of the grade is 0.92% on VDD and 1.01% on VSS,
inside the block's share of section 4.3.

11. Release 1.4
===============

Release 1.4 is the 1.125 GHz part implemented anew from synthesis for
lower power (specification, section 15). It takes release 1.2.1's place in
each front end of the chip, with the same RTL, function and ID
(0x49435502), the same constraints and budgets (section 3), and the same
ports, pin shapes, pin order and outline, which sign-off's frozen check
compares with release 1.2.1's final DEF. The resets, the pins, M7 bands and
supply pins and the DEPTH_BIAS rule are those of release 1.2.1. Release 1.4
holds 96 groups of the spare cells of section 9.1, 1,248 spares (1.75% of
its standard cells), with every standard cell within 15.53 um of a group
and no spare in use.

The figures of this section are read from the views that ``make
lowpower-views`` writes from release 1.4's routed database (run
``lowpower_4``) into ``build/views_lowpower``, beside release 1.2.1's views
in ``build/views``.

11.1 Timing at the pins
-----------------------

The pin-timing tables of release 1.4 are written as those of section 3.2
into ``build/views_lowpower/pin_timing_func.rst`` and
``pin_timing_shift.rst``. The table below is the ``func`` table as
generated, for periods of 889 ps (``core_clk``) and 2,000 ps (``fab_clk``).

==================  ====  ========  =========  ==========  ==========  =========  ==========  ==========
Interface           Dir   Clock     Slow:      Slow:       Slow: hold  Fast:      Fast:       Fast: hold
                                    setup or   left        or          setup or   left        or
                                    latest     outside     earliest    latest     outside     earliest
==================  ====  ========  =========  ==========  ==========  =========  ==========  ==========
Instance stream     in    core      46         816         248         7          855         142
Instance stream     out   core      670        192         570         372        490         303
Hi-Z load           in    core      -50        912         231         -54        916         143
Hi-Z load           out   core      562        300         489         319        543         277
Survivor port       in    core      53         809         226         -6         868         139
Survivor port       out   core      605        257         459         320        542         258
AHB-Lite            in    fab       326        1,647       43          149        1,824       31
AHB-Lite            out   fab       320        1,653       238         164        1,809       126
Scan 0 to 6         in    core      -68        930         240         -60        922         141
Scan 0 to 6         out   (none)    (no arc)
Scan 7              in    fab       115        1,858       -23         45         1,928       -7
Scan 7              out   (none)    (no arc)
==================  ====  ========  =========  ==========  ==========  =========  ==========  ==========

All figures are in ps. In ``shift`` every interface leaves at least
4,647 ps outside at the slow corner and 4,820 ps at the fast corner, where
release 1.2.1 leaves 4,624 and 4,807 ps.

The next table compares the worst figures of the ``func`` tables with
those of release 1.2.1.

======================================  ===============  ===============
Worst figure, mode ``func``             Release 1.2.1    Release 1.4
======================================  ===============  ===============
Core input, left outside, slow          825 ps           809 ps
Core output, left outside, slow         214 ps           192 ps
Core input, hold, fast                  146 ps           139 ps
Core output, earliest, fast             269 ps           258 ps
AHB-Lite, left outside, slow            1,624 ps         1,647 ps
Scan 7 input, setup slow, hold fast     199, -43 ps      115, -7 ps
======================================  ===============  ===============

The instance stream's outputs leave 22 ps less outside than in release
1.2.1, and the inputs of the survivor port 74 ps less. A top level that
met release 1.2.1's tables with less margin than that must be timed again
with release 1.4's models.

11.2 Abstract and timing models
-------------------------------

The LEF abstract of release 1.4 (``build/views_lowpower/arlberg_icu.lef``)
is identical, byte for byte, to release 1.2.1's and the grade's. Its timing
models have the same pins and, in each mode, the same arcs by type as
release 1.2.1's (618 in ``func``, 634 in ``shift``, section 10.3), with
other values.

11.3 Scan
---------

The chains are stitched anew on release 1.4's placement, so scan patterns
must come from its netlist (``build/views_lowpower/arlberg_icu.v``). The
scan-shift check on its routed netlist (``make check-scan
CHECK_VARIANT=lowpower``) shifted 1,795 cycles at 200 MHz through eight
chains of 1,730 and 1,731 flops with every pattern intact, with 96 spare
flops and 8 other flops off the chains.

11.4 Power
----------

Release 1.4's power comes from its routed netlist at the slow corner with
the testbench's own runs (``make check-power-routed
CHECK_VARIANT=lowpower``). The macro figures are estimates from the SRAMs'
typical-only views. The table gives the three loads beside release 1.2.1.

=======================  ==============  ==============  ==============  ==============
Load                     Cells, 1.4      Cells, 1.2.1    Macros, 1.4     Macros, 1.2.1
=======================  ==============  ==============  ==============  ==============
Full (``workload``)      22.125 mW       23.364 mW       3.310 mW        3.310 mW
Half (``half``)          57.3% of full   59.3% of full   2.267 mW        2.267 mW
Idle (``idle``)          9.4% of full    11.6% of full   1.160 mW        1.160 mW
=======================  ==============  ==============  ==============  ==============

The standard cells leak 0.298 mW at SS in the idle run, against 0.642 mW,
and draw 5.3% less at full load. For the supply, the standard cells and
macros together draw 25.4 mW at full load and 3.2 mW at idle at SS.

12. Release 1.5
===============

Release 1.5 is release 1.4 in a smaller outline (specification, section
16). It has release 1.2.1's RTL, function and ID (0x49435502), the same
constraints and budgets (section 3) and the same ports, on the same edges
and in the same order along each edge as release 1.4, which sign-off's
frozen check compares with release 1.4's final DEF. Only the coordinates
change. The figures of this section are read from the views that ``make
compact-views`` writes from release 1.5's routed database (run
``compact_1``) into ``build/views_compact``.

12.1 Outline and pins
---------------------

The table compares the outline and the pin rows with release 1.4's. Pin
positions are pin centres from the block's origin, the first and last pin
of each row in bus order.

=======================  ==========================  ==========================
Item                     Release 1.4                 Release 1.5
=======================  ==========================  ==========================
Die                      215.082 x 153.630 um        198.072 x 141.480 um
Die area                 33,043 um2                  28,023 um2
Core                     3.024 to 212.058 um,        3.024 to 195.048 um,
                         2.160 to 151.470 um         2.160 to 139.320 um
West, ``in_*``           y 22.332 to 47.100 um       y 16.284 to 41.052 um
East, ``surv_*``         y 26.316 to 32.652 um       y 20.076 to 26.412 um
North, ``hz_*``          x 114.924 to 127.596 um     x 114.924 to 127.596 um
South, scan              x 19.740 to 23.004 um       x 18.396 to 21.660 um
South, clock and reset   x 107.532, 108.540 um       x 99.036, 100.044 um
South, AHB-Lite          x 145.164 to 161.868 um     x 133.596 to 150.300 um
=======================  ==========================  ==========================

The pins keep their layers (M4 west and east, M5 north and south), shapes
and pitch of 0.192 um (section 4.1). The north row keeps its place, because
the pyramid stands 12 um east of the record macros in both outlines.

12.2 M7 bands and supply pins
-----------------------------

Seven bands of 148 tracks (9.472 um) leave 1,036 of the 3,095 M7 tracks
(33.5%) to the top level over the whole height (0 to 141.480 um). They
repeat every 28.288 um, where release 1.4's bands of 161 tracks repeat every
30.720 um, so the top level's M7 buses over the block must be placed again.
The table gives the x range of each band from the block's origin.

====  ==================  ==================
Band  Release 1.4 (um)    Release 1.5 (um)
====  ==================  ==================
1     10.224 to 20.528    9.392 to 18.864
2     40.944 to 51.248    37.680 to 47.152
3     71.664 to 81.968    65.968 to 75.440
4     102.384 to 112.688  94.320 to 103.792
5     133.104 to 143.408  122.608 to 132.080
6     163.824 to 174.128  150.896 to 160.368
7     194.544 to 204.848  179.184 to 188.656
====  ==================  ==================

The supply pins keep their x positions and pitch: ``VSS`` straps start at
x = 4.224 um and ``VDD`` straps at x = 15.024 um, 1.6 um wide, each net
repeating every 21.6 um, now nine of each, running from y = 2.151 to
139.329 um. A top-level M9 grid that landed on release 1.4's pins lands on
release 1.5's first nine of each net. Sign-off reads a static drop of
0.94% on VDD and 0.92% on VSS with its own sources (release 1.4: 0.77% and
0.83%), so the block's own share rises by about 0.1 to 0.2 points, and the
top level's share of the 3% must be checked again with release 1.5's
figures.

12.3 Timing at the pins
-----------------------

The pin-timing tables of release 1.5 are written as those of section 3.2
into ``build/views_compact/pin_timing_func.rst`` and
``pin_timing_shift.rst``. The clock tree is one level deeper than release
1.4's (latency 407 to 435 ps at SS in the flow, against 348 to 379 ps), so
outputs leave the block later and inputs may arrive later. The table
compares the worst figures of the ``func`` tables.

======================================  ===============  ===============
Worst figure, mode ``func``             Release 1.4      Release 1.5
======================================  ===============  ===============
Core input, left outside, slow          809 ps           834 ps
Core output, left outside, slow         192 ps           144 ps
Core input, hold, fast                  139 ps           140 ps
Core output, earliest, fast             258 ps           267 ps
AHB-Lite, left outside, slow            1,647 ps         1,608 ps
Scan 7 input, setup slow, hold fast     115, -7 ps       120, -20 ps
======================================  ===============  ===============

The instance stream's outputs leave 48 ps less outside than in release 1.4,
and the Hi-Z load's outputs 81 ps less. A top level that balances its clock
to the block's insertion delay keeps its margins, and one that met release
1.4's tables with less margin than that must be timed again with release
1.5's models.

12.4 Power and what the chip must change
----------------------------------------

Release 1.5's standard cells draw 22.061 mW at full load, 56.6% of it at
half load and 8.1% at idle, and leak 0.324 mW at SS in the idle run (``make
check-power-routed CHECK_VARIANT=compact``). The macros draw 3.310, 2.267
and 1.160 mW, as in release 1.4 (estimates from typical-only views).

To take release 1.5, the chip's floorplan must shrink each front end's
block site to 198.072 x 141.480 um, move the pin rows to the coordinates of
section 12.1 while keeping their order, place the M7 buses over the block
in the bands of section 12.2, end its M9 grid over the block on nine straps
of each net, and time the boundary again with release 1.5's models. Scan
patterns must come from release 1.5's own netlist
(``build/views_compact/arlberg_icu.v``), since the chains are stitched anew
on its placement.

13. Release 1.6
===============

Release 1.6 is release 1.5 with the instance records stored in one 256x256
and one 256x128 macro in place of three 256x128 macros (specification,
section 17). It has release 1.2.1's function and ID (0x49435502), release
1.5's constraints and budgets, and release 1.5's outline, pins and pin
order, which sign-off's frozen check compares with release 1.5's final DEF.
The figures of this section are read from the views that ``make
wide_record-views`` writes from release 1.6's routed database (run
``wide_record_4``) into ``build/views_wide_record``.

13.1 Pins, outline and abstract
-------------------------------

Nothing changes at the block's boundary. The die, the 339 signal pins with
their layers and shapes, the supply pins and the M7 bands are those of
section 12, and the abstract's obstructions are the same. ``make views``
compares the signal pins and the outline of release 1.6's LEF with release
1.5's and stops if one differs.

13.2 Memories
-------------

The block holds eight SRAM macros. The table lists them for the chip's
memory test and repair lists. Each record's rows 0 and 1 stand in one word
of the 256x256 macro, row 0 in bits 0 to 127, and row 2 in the 256x128
macro, at the same address.

=============================================  ================  ======  ==================
Instance                                       Macro             Count   Content
=============================================  ================  ======  ==================
``u_record_buffer.u_ram_pair.u_macro``         fakeram7_256x256  1       record rows 0, 1
``u_record_buffer.u_ram_row_2.u_macro``        fakeram_256x128   1       record row 2
``u_cull.u_hiz.g_bank[k].u_ram.u_macro``       fakeram7_256x32   4       Hi-Z pyramid
``u_survivor.u_buffer.u_even.u_macro``,        fakeram_256x64    2       survivor IDs
``u_survivor.u_buffer.u_odd.u_macro``
=============================================  ================  ======  ==================

Release 1.5's record macros ``u_record_buffer.g_row[k].u_ram.u_macro`` (k
= 0 to 2) are gone. The wide macro has no write mask, so a memory test must
write whole 256-bit words. Every macro is clocked through its own clock
gate, whose test enable is tied low, as in every release since 1.1.

13.3 Timing at the pins
-----------------------

The pin-timing tables of release 1.6 are written as those of section 3.2
into ``build/views_wide_record/pin_timing_func.rst`` and
``pin_timing_shift.rst``. The table compares the worst figures of the
``func`` tables with release 1.5's.

======================================  ===============  ===============
Worst figure, mode ``func``             Release 1.5      Release 1.6
======================================  ===============  ===============
Core input, left outside, slow          834 ps           822 ps
Core output, left outside, slow         144 ps           176 ps
Core input, hold, fast                  140 ps           119 ps
Core output, earliest, fast             267 ps           243 ps
AHB-Lite, left outside, slow            1,608 ps         1,606 ps
Scan 7 input, setup slow, hold fast     120, -20 ps      450, -131 ps
======================================  ===============  ===============

The clock tree is shorter than release 1.5's (latency 348 to 367 ps at SS
in the flow, against 407 to 435 ps), so outputs leave the block sooner:
they leave 32 ps more outside at SS, and the earliest core output at FF
comes 24 ps sooner, which a top level that met release 1.5's hold at the
block's outputs with less than 24 ps must time again. Inputs leave 12 ps
less outside at SS. ``scan_in[7]`` now needs its data 450 ps before the
fabric clock at SS, where release 1.5 needed 120 ps, because the path from the pin to chain 7's first flop,
stitched anew on release 1.6's placement, is longer. Shift runs at 200 MHz with a 1.0 ns budget on the scan
ports, which sign-off meets.

13.4 Power and what the chip must change
----------------------------------------

Release 1.6's standard cells draw 21.401 mW at full load, 57.8% of it at
half load and 8.4% at idle, and leak 0.292 mW at SS in the idle run
(``make check-power-routed CHECK_VARIANT=wide_record``), against 22.061 mW,
56.6%, 8.1% and 0.324 mW in release 1.5. The macros draw 2.627, 1.851 and
1.031 mW at full, half and idle load, against 3.310, 2.267 and 1.160 mW,
since a record costs four macro accesses in place of six and one macro's
leakage is gone. These are estimates from the kit's typical-only views, in
which every macro draws the same energy per access, and a real 256x256
macro would draw more per access than a 256x128. Sign-off reads a static
drop of 0.97% on VDD and 1.08% on VSS with its own sources, with the wide
macro taken at 3.0 mW (release 1.5: 0.94% and 0.92%).

The block's placement regions and blockages are internal to it and do not
appear in the abstract. To take release 1.6, the chip needs no change to
its floorplan, pin routes, M7 buses or supply grid. Its memory test and
repair lists must name the eight macros of section 13.2, its power budget
may take the lower figures above, the top level's hold at the block's
outputs must be checked with release 1.6's models (section 13.3), and scan
patterns must come from release 1.6's own netlist
(``build/views_wide_record/arlberg_icu.v``), since the chains are stitched
anew on its placement.

14. Release 1.6.1
=================

Release 1.6.1 is release 1.6 laid out anew from synthesis, with the Hi-Z
test's depth made a lower bound of the exact depth (specification, section
13.1) and the design's assertions off in test mode. Its ports, pins, pin
order and outline are release 1.6's, which sign-off's frozen check compares
with release 1.6's final DEF, and its memories are those of section 13.2.
The figures of this section are read from the views that ``make
wide_record-views`` writes from its routed database (run ``depth_bound_1``)
into ``build/views_wide_record``.

The table compares the worst figures of the ``func`` pin-timing tables with
release 1.6's.

======================================  ===============  ===============
Worst figure, mode ``func``             Release 1.6      Release 1.6.1
======================================  ===============  ===============
Core input, left outside, slow          822 ps           799 ps
Core output, left outside, slow         176 ps           233 ps
Core input, hold, fast                  119 ps           140 ps
Core output, earliest, fast             243 ps           247 ps
AHB-Lite, left outside, slow            1,606 ps         1,601 ps
Scan 7 input, setup slow, hold fast     450, -131 ps     50, 15 ps
======================================  ===============  ===============

Core inputs need 21 ps more hold at FF than in release 1.6, so a top level
that met release 1.6's hold at the block's inputs with less than 21 ps must
time them again with release 1.6.1's models. ``scan_in[7]`` needs its data
50 ps before the fabric clock at SS, since the chains are stitched anew on
the new placement. The standard cells draw 21.857 mW at full load, 56.7% of
it at half load and 8.8% at idle, and leak 0.307 mW at SS in the idle run,
and the macros draw as in release 1.6. Sign-off reads a static drop of
0.93% on VDD and 1.14% on VSS. To take release 1.6.1 the chip needs no
change to its floorplan, pin routes, M7 buses, supply grid or memory lists.
Its hold at the block's inputs must be checked with the new models, and
scan patterns must come from release 1.6.1's netlist
(``build/views_wide_record/arlberg_icu.v``).

15. Release 1.6.2
=================

Release 1.6.2 is release 1.6 laid out anew from synthesis, with each
header's half-extents widened as the draw table takes them, so that the
Hi-Z test never culls a visible instance at any distance of its box from
its object's origin (specification, sections 3.4 and 13.1). Its ports,
pins, pin order and outline are release 1.6's, which sign-off's frozen
check compares with release 1.6's final DEF, and its memories are those of
section 13.2. The figures of this section are read from the views that
``make wide_record-views`` writes from its routed database (run
``widening_3``) into ``build/views_wide_record``.

The table compares the worst figures of the ``func`` pin-timing tables with
release 1.6.1's.

======================================  ===============  ===============
Worst figure, mode ``func``             Release 1.6.1    Release 1.6.2
======================================  ===============  ===============
Core input, left outside, slow          799 ps           817 ps
Core output, left outside, slow         233 ps           166 ps
Core input, hold, fast                  140 ps           144 ps
Core output, earliest, fast             247 ps           258 ps
AHB-Lite, left outside, slow            1,601 ps         1,574 ps
Scan 7 input, setup slow, hold fast     50, 15 ps        557, -173 ps
======================================  ===============  ===============

``in_ready`` leaves the top 166 ps at SS in place of 233 ps, so a top level
that spent more than 166 ps of the cycle on it must time it again with
release 1.6.2's models. Core inputs need 4 ps more hold at FF than in
release 1.6.1, and ``scan_in[7]`` needs its data 557 ps before the fabric
clock at SS (release 1.6.1: 50 ps), within the 1.0 ns shift budget, since
the chains are stitched anew on the new placement. The standard cells draw 21.646 mW at full load, 57.1% of it
at half load and 9.0% at idle, and leak 0.336 mW at SS in the idle run, and
the macros draw as in release 1.6. Sign-off reads a static drop of 0.88% on
VDD and 1.18% on VSS. To take release 1.6.2 the chip needs no change to
its floorplan, pin routes, M7 buses, supply grid or memory lists. Its
timing at ``in_ready`` and its hold at the block's inputs must be checked
with the new models, and scan patterns must come from release 1.6.2's
netlist (``build/views_wide_record/arlberg_icu.v``).

16. Release 1.6.3
=================

Release 1.6.3 is release 1.6 laid out anew from synthesis once more, with
the Hi-Z test's depth bound kept where the lanes flush a value to zero
(specification, sections 3.2, 3.4, 6.4 and 13.1). Its ports, pins, pin
order and outline are release 1.6's, which sign-off's frozen check compares
with release 1.6's final DEF, and its memories are those of section 13.2.
The figures of this section are read from the views that ``make
wide_record-views`` writes from its routed database (run ``flush_3``) into
``build/views_wide_record``.

The table compares the worst figures of the ``func`` pin-timing tables with
release 1.6.2's.

======================================  ===============  ===============
Worst figure, mode ``func``             Release 1.6.2    Release 1.6.3
======================================  ===============  ===============
Core input, left outside, slow          817 ps           815 ps
Core output, left outside, slow         166 ps           208 ps
Core input, hold, fast                  144 ps           139 ps
Core output, earliest, fast             258 ps           255 ps
AHB-Lite, left outside, slow            1,574 ps         1,580 ps
Scan 7 input, setup slow, hold fast     557, -173 ps     465, -138 ps
======================================  ===============  ===============

``in_ready`` leaves the top 208 ps at SS in place of 166 ps, and the core
inputs need up to 139 ps of hold at FF, 5 ps less than in release 1.6.2.
The standard cells draw 21.859 mW at full load, 56.2% of it at half load
and 8.7% at idle, and leak 0.322 mW at SS in the idle run, and the macros
draw as in release 1.6. Sign-off reads a static drop of 1.01% on VDD and
0.88% on VSS. To take release 1.6.3 the chip needs no change to its
floorplan, pin routes, M7 buses, supply grid or memory lists. Its timing
and hold at the block's pins must be checked with the new models, and scan
patterns must come from release 1.6.3's netlist
(``build/views_wide_record/arlberg_icu.v``).
