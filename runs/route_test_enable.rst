.. ----------------------------------------------------------------------------
.. route_test_enable.rst  Slew on the clock gates' test enables
.. ----------------------------------------------------------------------------

=====================================
Slew on the clock gates' test enables
=====================================

1. Failure
==========

The layout with the renamed buffers and with signal wires from M2 passed
routing, DRC, LVS, the grid, power and static drop in a sign-off run of the
failed checks (``--only``), with 20.0 ps of setup slack and 4.1 ps of hold
slack. The electrical check failed in both modes:

::

   fail slew/func/SS: 16 pins over; worst
     g_lane[2].u_lane.g_context[1].g_word[4].u_gate_word.u_cell/SE 0.4058 ns (at most 0.32)
   fail slew/shift/SS: 16 pins over; worst
     g_lane[2].u_lane.g_context[1].g_word[4].u_gate_word.u_cell/SE 0.4058 ns (at most 0.32)

2. Diagnosis
============

The 16 pins are test enables of the context-word clock gates in lane 2. One
INVx1 placed by timing repair (``rebuffer706``) drove 26 fF to ten of them,
50 um away. The flow read the functional constraints, which hold
``scan_en`` and ``test_mode`` by case analysis. The timer then has no edge
on these nets, so neither design repair nor timing repair saw their slew,
while sign-off checks slew on them in both modes.

3. Fix
======

After the clock tree, the flow lifts the case analysis on ``scan_en`` and
``test_mode`` before it repairs, so the repairs after the tree and after
global routing see the scan and test nets as well. The sign-off modes still
hold both ports by case analysis.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Pins over the slew limit (flow extraction, SS)
     - 16
     - 0
   * - Hold buffers, tree and global route
     - 1,801
     - 1,979
   * - Overflow at global routing (tracks)
     - 0
     - 0
   * - Router markers
     - 0
     - 0
   * - Setup slack, flow extraction (ps)
     - 17.3
     - 7.0

A 4 um soft placement blockage at the south-east corner of the record macro
row came in between these two runs. It removed the one-track overflow that
the incremental global routes had left there after repair.
