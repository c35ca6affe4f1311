.. ----------------------------------------------------------------------------
.. closure.rst  Closure of the first full pass's misses
.. ----------------------------------------------------------------------------

=====================================
Closure of the first full pass's misses
=====================================

1. Starting point
=================

The routed layout of commit 5963b06 passed the whole sign-off, with setup
+14.6 ps at SS and hold +1.5 ps at FF. Two of the project's own checks
missed: ``scan_out[5:0]`` were unknown after reset on the placed netlist,
and half-load standard-cell power was 61.5% of full load on the routed
netlist. The runs below are rows ``final_5`` to ``final_8`` and
``signoff_4`` of the run table.

2. Scan outputs after reset
===========================

Chains 0 to 5 ended on data flops without a reset, so their ``scan_out``
bits stayed unknown after reset:

::

   reset-x FAIL: netlist running: scan_out[5:0] unknown after reset

The stitching now drives each ``scan_out`` bit through an AND with
``scan_en``. The scan and floorplan checks follow a chain through that gate
only when its other input comes from the ``scan_en`` port through buffers.
On the layout of run ``final_6``:

::

   reset-x PASS: 4 of 4 runs clean (rtl running, rtl stopped, netlist running, netlist stopped)
   scan PASS: 1795 shifts at 200 MHz, every pattern intact; lengths 1731 1731 1731 1731 1731 1731 1730 1730

The reset check ran on the placed and on the routed netlist.

3. Hold and setup between the flow and sign-off
===============================================

Sign-off read +1.5 ps of hold at FF on ``wd_in[46]`` of record macro 1,
where the flow had repaired every path to 10 ps. Timing the same path after
the tree with the flow's estimate and with sign-off's parasitics gave:

============================  ============  ==============
Item                          Flow          Sign-off
============================  ============  ==============
Wire into ``wd_in[46]``       80.3 ps       35.2 ps
Hold slack at FF              +48.3 ps      +1.5 ps
============================  ============  ==============

The estimate used the platform's layer values, which put more than twice
the extracted delay on this 27 fF wire, so the repairs never saw the path.
The extraction itself also read the cut layers as zero ohms, because the
technology LEF gives them no resistance. Every stage now estimates wires
from the extraction rules, with the cut resistances that sign-off extracts
with (the estimate then reads 55.6 ps for the same wire). The SRAM clock pins
carry 10 ps more hold uncertainty in the flow, so their inputs are repaired
to 10 ps above the rest, and the ECO stage repairs the routed database on
extracted parasitics before the fill cells.

A sign-off slack run on the layout of run ``final_5`` (old RTL, new flow)
gave setup +15.2 ps at SS, hold +10.5 ps at FF and at least +25.0 ps of hold
at every SRAM input. The flow's own figures after its ECO were +9.6 ps and
+13.0 ps, so the flow still reads setup about 5 ps low and hold about 2 ps
high.

4. Shift clocking
=================

``shift`` declared the two clocks asynchronous and cut hold between them,
so the chain 7 path through its lockup latch was never timed. Both shift
clocks now come from one tester edge at 200 MHz, which the specification
and the interface description state and the scan shift harness applies.
Only the functional data pins between the domains keep the asynchronous
bound. The crossings and slack checks of sign-off pass in ``shift`` with
this constraint file (run ``final_5``).

5. Half-load power
==================

The half-load power run record gives the breakdown that found the cause.
Three changes were measured, each on its own routed layout. The table gives
standard-cell power on the routed netlist at the slow corner.

=========================================  =========  =========  ========  =====  =====
Layout                                     Full       Half       Idle      Half   Idle
=========================================  =========  =========  ========  =====  =====
5963b06, before                            23.632 mW  14.533 mW  3.047 mW  61.5%  12.9%
96c48c7, read hold, lane gate, counters    24.203 mW  14.441 mW  2.475 mW  59.7%  10.2%
96c48c7 without the lane gate (trial)      23.579 mW  14.027 mW  2.858 mW  59.5%  12.1%
the above, with retire and replay gates    23.410 mW  13.905 mW  2.762 mW  59.4%  11.8%
=========================================  =========  =========  ========  =====  =====

The first change held the read context and the fetch registers between
issues, hung every lane gate below the lane's control gate, and gave each
event counter a gate. The lane gate stopped an idle lane: lane 2 drew
0.146 mW at half load against 0.302 before. But the tree builder put 41, 169
and 56 buffers below the three control gates for 136 sinks each, and the
lanes' clock power at full load rose from 2.07 to 2.92 mW. The trial build
of the same RTL without the lane gate, with the lane gates back on the core
clock, drew less at full and half load and gave the better half ratio, so
the lane gate was taken out. The third change gave the data registers of
retire and replay the gates of their existing load conditions. The retire
and compactor unit fell from 0.30 to 0.12 mW at every load, which lowers
power at every load but moves the ratio little.

In the bypass window the lanes draw the same as at idle, 1.259 mW on the
last layout (leakage and the clock pins of their gates), so bypass draws
leave them quiet.

The half ratio meets the 60% limit, at 59.4%, but not the 58% aimed at to
leave room for layout variation. The remaining excess over a straight line
from idle to full load is 0.8 mW (half-load power run record, section 6),
in lanes 0 and 1, which run at about 75% of their rate at half load and
draw 81% of their full-load power. At full load a lane's four contexts run the same operation
in consecutive cycles, while at half load they start about 21 cycles apart,
so neighbouring operations differ and the multiply-add logic toggles more
for each operation. The bench's toggle counts inside the multiply-add units
show this: 43,253 per instance at full load and 46,699 at half load. The
control registers of a busy lane are also clocked at every cycle. Both are
properties of the lane schedule and are not changed here.

6. Mutants
==========

The control mutant that forced ``group_valid`` to 1 in slot 1's write of the
compactor survived, because no bypass draw left the write pointer at 6 before
an idle cycle. ``test=bypass`` now starts every bypass draw at each of the
eight staging lanes. With the mutant, the bench fails:

::

   bypass draw 6 (tag 6, candidate 0) beat 3: received 00060007, expected 00060003

The mutant that holds bit 8 of ``stored`` at 0 in ``stored == 0`` of the
record buffer is equivalent to the design. ``stored_zero`` is read only
when a row-2 write completes a record. ``full`` is set exactly when
``stored`` reaches 256 and cleared by any read, and a row-0 write needs
``full`` clear, so ``stored`` is at most 255 when a record starts. The
parser writes rows 0, 1 and 2 of one record in order, and a read and a
write never share a cycle, so ``stored`` is at most 255 at every record's
end. Bit 8 is then 0, and the two expressions agree wherever the value is
used. The mutated copy passes all twelve runs, including the run that fills
the buffer to 256 records.

7. Closure layout
=================

Run ``final_8`` (commit 3b1a20c) is the layout of section 5's last row. Its
flow, rebuilt from an empty build folder, read setup +1.38 ps and hold
+12.9 ps after the ECO stage with its own extraction. A sign-off slack and
electrical run on it gave setup +10.9 ps at SS and hold +12.6 ps at FF, and
every SRAM input at least +33.6 ps of hold at FF (``wd_in[31]`` of record
macro 2). The electrical check, which had failed on ``hwrite`` and the
``scan_out`` bits for want of a buffer at their ports, passed once each such
port got a buffer at its pin (18 buffers). The whole sign-off of the same
layout (run ``signoff_4``, its own record) gave SIGNOFF PASS, and
``make checks`` passed every check.

Global routing of this layout ended with 14 tracks over the router's
adjusted capacity on 14 gcell edges, none short of real tracks; detailed
routing and the ECO stage ended with no violation, and sign-off's routing
and DRC checks found none.

8. What stays open
==================

Half-load power meets its 60% limit at 59.4% on the routed netlist, but
not the 58% aimed at to leave room for layout variation. Three changes were
measured against it (section 5: the held read path with a lane gate, the
same without the lane gate, and the retire and replay gates); the margin
left is 0.6 points. The cause of the rest, the lane schedule at half load,
is given in section 5.
