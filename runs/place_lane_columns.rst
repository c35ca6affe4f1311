.. ----------------------------------------------------------------------------
.. place_lane_columns.rst  Lane columns tried as placement regions
.. ----------------------------------------------------------------------------

=================================
Lane columns as placement regions
=================================

1. Question
===========

The floorplan places the lanes as columns from west to east. Left alone, the
placer on the netlist of three lanes put lane 1 west of the record macros and
lanes 0 and 2 over one another in the centre. Three runs tried to hold each
lane in a column of its own by a placement region, judged at placement on the
slow corner and on the placement's global route.

2. Runs
=======

Only registers keep their unit's name in the flat netlist. The first run put
each lane's registers in an inclusive region of 28 um below the pyramid, with
a column for the draw table beside record macro 2. The second run added the
logic in each lane's register fan-in that no other unit shares (15,600 cells
and 2,400 um2 a lane). The third widened the columns to the whole free width
between record macro 2 and the survivor logic, 37 um each, below the
pyramid banks.

The table gives the figures against the run without regions.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Overflow (tracks)
     - Worst unit
   * - No regions
     - -37.2
     - -178
     - 40
     - g_lane[0]
   * - Registers in 28 um columns
     - -349.6
     - -71,146
     - 612,272
     - g_lane[1]
   * - Fan-in cones in 28 um columns
     - -120.0
     - -1,315
     - 24,593
     - u_cull
   * - Fan-in cones in 37 um columns
     - -203.0
     - -4,177
     - 12,063
     - u_cull

3. Diagnosis
============

With registers alone, the regions filled to the placement density with
registers and pushed the lanes' logic out, so every lane path crossed the
die (``GRT-9012: 59% of the die asks for more than detailed routing can
fill``). With the cones inside, a lane holds 2,400 um2 of the 7,200 um2 of
lane cells, and its column was 84% full at 28 um. At 37 um the columns fit,
but the worst paths moved to the units that every lane reaches: the cull
unit takes results from all three columns, and issue feeds all three.

::

   u_cull      16   -630.4   -203.0
   u_issue     38  -1253.6   -118.5
   g_lane[2]  150   1619.0   -107.9

4. Decision
===========

The regions were removed. The lanes are placed by the placer, which keeps
each lane compact, and the columns of the plan hold only in their order from
the record buffer eastwards. The record broadcast and the draw table's read
ports reach every lane within one cycle in the routed layout.
