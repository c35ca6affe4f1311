.. ----------------------------------------------------------------------------
.. route_overflow.rst  Global-route overflow east of the record buffer
.. ----------------------------------------------------------------------------

===============================================
Global-route overflow east of the record buffer
===============================================

1. Failure
==========

The first routed run of the netlist with the cull unit's entry register
ended global routing with overflow, and detailed routing with one marker:

::

   [INFO GRT-9010] 94 gcell edges exceed the adjusted capacity by 95 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (68.4, 62.7) (70.7, 65.0) um: 106% of what detailed routing can fill
   Violations left: 1 Metal Spacing on M4.
     1 at ( 195.34 76.85 ) - ( 195.36 76.90 ): an obstruction takes the tracks

Four fifths of the overflow lay in one column of gcells at x = 78.7 um, just
east of record macro 2 and below it, and in the record column beside the
pins of macro 1. The lone marker sat on the seam of the two survivor macros,
which were abutted.

2. Diagnosis
============

One lane always settles west of the record buffer, around the column that
macros 0 and 1 face, and its traffic to the draw table, issue and the cull
unit passes the south-east corner of record macro 2. The record macros'
pins also escape on M4 there. The survivor macros' M4 shapes meet at their
seam, which leaves the router no legal track beside them.

3. Runs
=======

Each run was taken to detailed routing. Overflow is the final global route's,
over the capacity left after the adjustment.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup at placement (ps)
     - Overflow (tracks)
     - Router markers
   * - 1
     - none (record macros at the north edge)
     - -37.2
     - 95
     - 1
   * - 2
     - record macros in the middle of the west edge
     - -26.8
     - 458
     - 0
   * - 3
     - density of 30% south of the record buffer
     - -52.4
     - 604 (at placement)
     - not routed
   * - 4
     - macros at the north edge, survivor macros 2.16 um apart,
       15% of the tracks kept back
     - -36.2
     - 10
     - 0
   * - 5
     - as 4, with a halo of 2.16 um on the macros' pin sides
     - -36.2
     - 8
     - 2 (M4 corner spacing)
   * - 6
     - as 4, with 10% of the tracks kept back
     - -36.2
     - 0
     - 2 (shorts on M2 and M3)

In run 2 the lane moved into the column between the record macros, and the
overflow moved to the macro row's south-east corner. In run 3 the lane went
north into the same column, and the density blockage also failed the
legalizer on the taps beneath it (``DPL-0033``) until it was lifted before
legalization. Run 6 left two shorts where 89 nets crossed one square micron
of cells at (101.2, 74.9) um, and the router's own finishing step found no
answer there, so extraction refused the layout (``RCX-0577``).

4. Fix
======

The record macros stay at the north edge. The survivor macros stand 2.16 um
apart, and global routing keeps 10% of the tracks on M2 to M7 in reserve.
With the scan chains reordered in the next run (``route_scan_order.rst``),
6,700 fewer hold buffers were placed, the crowded spot was gone, the global
route ended with no overflow and detailed routing with no marker.
