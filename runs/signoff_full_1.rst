.. ----------------------------------------------------------------------------
.. signoff_full_1.rst  First whole sign-off of the routed layout
.. ----------------------------------------------------------------------------

=========================================
First whole sign-off of the routed layout
=========================================

1. Run
======

The whole sign-off ran once on the first routed GDS (``route_scan_order.rst``)
in both modes, with eight jobs on eight cores. It took 24 minutes 41 seconds.
Timing, the grid, placement, routing, LVS, the testbench, coverage and
mutants passed, with 22.6 ps of setup slack and 6.8 ps of hold slack.

::

   SIGNOFF FAIL arlberg_icu (not signed off): 18 passed; failed: gatesim, equiv, rtl,
   structure, crossings, power, ir, drc, parasitics, exceptions, record

2. Failures
===========

Eight checks stopped on the routed netlist:

::

   error run: yosys exited with 1: .../layout/final.v:287098: ERROR: Cannot add cell
   `\clock_sram_0' because a signal with the same name was already created

   fail SS: 367 of 70965 loaded nets have no or partial parasitics (unrouted or open?):
   clock_sram_0, clock_sram_1, clock_sram_2, clock_sram_3, clock_sram_4 and 362 more

The hooks gave the buffers that they add at the SRAM clock pins and in the
scan-enable tree the names of their output nets (``clock_sram_N``,
``scan_en_leaf_N``, ``scan_en_branch_N``). The layout database allows that,
but a Verilog netlist does not, and the extracted nets of the same names
could not be matched to their pins. The buffers are now named
``clock_sram_buffer_N``, ``scan_en_leaf_buffer_N`` and
``scan_en_branch_buffer_N``.

The layout deck found two markers of one rule that stock blocks do not
break:

::

   fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 along the
   direction perpendicular to the M1 length' at (39.61, 27.68), (14.77, 52.25)

Both lay under short M1 wires that the router had drawn over cell pins
(nets ``_054763_`` and ``_025908_``). Signal wires now start on M2, and M1 is
left to the cells' pins; the router then drew no M1 wire at all.

The exceptions check read ``constraints/func.sdc`` while that file was being
edited for the hand-off views, so its line numbers fell four lines off the
file that timing had read. It is run again on the next layout. The record
check failed because ``runs/signoff.csv`` did not exist yet.

3. Figures
==========

The table gives the main figures of this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst mode and corner
     - 22.6 ps
   * - Hold slack, worst mode and corner
     - 6.8 ps
   * - Cells after synthesis
     - 58,726
   * - Cell area
     - 11,175 um2
   * - Die area
     - 33,043 um2
   * - Signal wire length
     - 732,730 um
   * - Lane cycles per instance
     - 32.0 (limit 32.4)
   * - Bypass latency
     - 4 cycles (limit 7)

Power and static drop did not run, because they simulate the routed netlist.
