.. ----------------------------------------------------------------------------
.. route_scan_order.rst  Scan chain order and hold buffers
.. ----------------------------------------------------------------------------

=================================
Scan chain order and hold buffers
=================================

1. Failure
==========

Hold repair after the clock tree and after global routing placed 8,562 hold
buffers, against about 1,500 planned for the macro inputs. Most went on scan
inputs, which fail hold at the fast corner by up to 82 ps:

::

   [INFO RSZ-0046] Found 5253 endpoints with hold violations.
           0 |  0 |  0 | 0 | +0.0% | -82.380 | -14102.950 | g_lane\[1\].u_lane.u_fma.s5_second_magnitude\[70\]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 6007 hold buffers.
   [INFO RSZ-0032] Inserted 2555 hold buffers.

With 10% of the tracks kept back in global routing, detailed routing then left
two shorts among these cells (``route_overflow.rst``, run 6).

2. Diagnosis
============

The chains were ordered by location alone. Of the 13,838 links from one scan
flop to the next, 10,968 joined flops behind different clock gates. The tree
reaches the gates 222 ps before its last register and the registers lie up to
86 ps apart, so such a link sees the skew between two branches, and a direct
QN to SI wire has no delay to cover it.

3. Fix
======

Within each chain's group of flops, the flops behind one clock gate now
follow each other, and the gates' groups run up the west half and down the
east half of the group by their centres. The chains keep their lengths
(1,730 and 1,731 cells) and their ends.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Links across clock gates
     - 10,968
     - 402
   * - Hold buffers after the tree
     - 6,007
     - 864
   * - Hold buffers after global routing
     - 2,555
     - 956
   * - Overflow at global routing (tracks)
     - 0
     - 0
   * - Router markers
     - 2
     - 0
   * - Setup slack after global routing (ps)
     - 12.2
     - 12.2
   * - Hold slack after global routing (ps)
     - 10.0
     - 10.9

The routed design area is 18,325 um2 (59% of the core). The flow's own
extraction after routing gave 4.9 ps of setup slack, and its drop analysis
4.9% on VDD and 5.3% on VSS, with the flow's default activity.
