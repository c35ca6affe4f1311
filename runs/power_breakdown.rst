.. ----------------------------------------------------------------------------
.. power_breakdown.rst  Half-load power by unit and group
.. ----------------------------------------------------------------------------

==============================
Half-load power by unit
==============================

1. Failure
==========

The power check on the routed netlist (slow corner, activity of the
testbench's workload, half and idle runs) gave standard-cell power at half
the full instance rate above the 60% limit of the specification:

::

   power FAIL: full 23.632 mW, half 61.5% (limit 60%), idle 12.9% (limit 15%)

Half load would be 56.5% if energy per instance were the same at both rates,
so about 1.2 mW at half load does not scale with the instance rate.

2. Breakdown
============

Each instance's power comes from the timer with the window's activity on
every pin. Registers, clock gates and macros belong to the unit in their
instance names. A combinational cell belongs to the units of the registers,
macros and output ports in its forward cone. Where that gives several units
and the cell's fan-in registers belong to one unit, the cell goes to that
unit (the lane read multiplexer also feeds the cull unit through the result
port). Clock buffers go to the units of their sinks, and buffers with sinks
in several units stay in the shared row. Cull and Hi-Z contain the Hi-Z
loader, and the rest contains the input parser, record buffer, draw table,
replay, end-of-draw queue, credit counter, registers, counters and resets.
Leakage is in its own column, and the other columns are internal and
switching power. In every window the unit rows sum to the timer's group
totals within 0.001 mW.

The full-load window gives these figures (mW):

======================  =======  ==========  =============  =======  =======
Unit                    Clock    Sequential  Combinational  Leakage  Total
======================  =======  ==========  =============  =======  =======
Lane 0                  0.686    2.006       4.072          0.141    6.905
Lane 1                  0.748    1.966       4.199          0.132    7.046
Lane 2                  0.639    2.002       3.973          0.138    6.752
Issue                   0.007    0.027       0.028          0.001    0.063
Cull and Hi-Z           0.106    0.123       0.115          0.019    0.363
Retire and compactor    0.068    0.169       0.005          0.004    0.247
Survivor buffer         0.030    0.002       0.000          0.000    0.034
Rest                    0.434    0.814       0.360          0.045    1.653
Shared clock tree       0.569    0.000       0.001          0.000    0.571
Sum                     3.287    7.110       12.754         0.481    23.632
======================  =======  ==========  =============  =======  =======

The half-load window gives these figures (mW):

======================  =======  ==========  =============  =======  =======
Unit                    Clock    Sequential  Combinational  Leakage  Total
======================  =======  ==========  =============  =======  =======
Lane 0                  0.580    1.619       3.417          0.142    5.758
Lane 1                  0.646    1.597       3.551          0.133    5.928
Lane 2                  0.134    0.001       0.004          0.164    0.302
Issue                   0.005    0.024       0.028          0.001    0.059
Cull and Hi-Z           0.087    0.072       0.076          0.019    0.254
Retire and compactor    0.068    0.168       0.003          0.004    0.243
Survivor buffer         0.030    0.002       0.000          0.000    0.033
Rest                    0.422    0.726       0.191          0.045    1.384
Shared clock tree       0.569    0.000       0.001          0.000    0.571
Sum                     2.542    4.208       7.272          0.510    14.533
======================  =======  ==========  =============  =======  =======

The idle window gives these figures (mW):

======================  =======  ==========  =============  =======  =======
Unit                    Clock    Sequential  Combinational  Leakage  Total
======================  =======  ==========  =============  =======  =======
Lane 0                  0.148    0.001       0.000          0.167    0.317
Lane 1                  0.184    0.001       0.001          0.155    0.342
Lane 2                  0.134    0.001       0.002          0.163    0.300
Issue                   0.004    0.021       0.024          0.001    0.050
Cull and Hi-Z           0.068    0.018       0.000          0.020    0.106
Retire and compactor    0.068    0.158       0.000          0.004    0.230
Survivor buffer         0.030    0.002       0.000          0.001    0.033
Rest                    0.414    0.637       0.000          0.047    1.098
Shared clock tree       0.569    0.000       0.001          0.000    0.571
Sum                     1.619    0.839       0.029          0.560    3.047
======================  =======  ==========  =============  =======  =======

The bypass window is not in these tables, because the testbench does not
yet print its limits.

3. Diagnosis
============

The table below sets each unit's half-load power against the line through
its idle and full-load power (mW). Only the lanes are off the line.

======================  =======  =======  =======  =======  =======
Unit                    Full     Half     Idle     Line     Excess
======================  =======  =======  =======  =======  =======
Lanes 0 to 2            20.703   11.988   0.959    10.831   1.157
Issue                   0.063    0.059    0.050    0.056    0.002
Cull and Hi-Z           0.363    0.254    0.106    0.234    0.020
Retire and compactor    0.247    0.243    0.230    0.239    0.005
Rest                    1.653    1.384    1.098    1.375    0.009
======================  =======  =======  =======  =======  =======

The issue unit picks the lowest-numbered free lane, so at half load lane 2
stays at its idle power and lanes 0 and 1 each run at 75% of their full
rate (operand clock gates enabled in 74.9% of cycles). Their control clock
gate is enabled in every cycle, because it stays on while any context is
busy. Against idle power plus 75% of the full-load difference, lanes 0 and
1 together draw 1.07 mW more. The largest parts are these (mW):

==============================================  =======  =======  ======
Cells of lanes 0 and 1, by the registers fed    Full     Half     Excess
==============================================  =======  =======  ======
Read multiplexers into the operand registers    2.628    2.403    0.432
Fetch registers, flops                          0.452    0.437    0.097
Fetch registers, clock buffers                  0.160    0.160    0.040
Multiply-add stages, flops and logic            5.408    4.317    0.258
Rounding logic into the context words           2.271    1.776    0.073
==============================================  =======  =======  ======

In a cycle without an issue the fetch registers still load, from the
program ROM entry of the idle context, and the read context register goes
to zero. The read multiplexers (16 words of four contexts, and the three
operand selects) then switch to zero and back, although the operand
registers behind them are gated. This is the first cause.

The multiply-add stages are gated correctly. Their excess comes from the
order of operations. At full load the four contexts of a lane start in
consecutive cycles and run the same operation of the program side by side,
while at half load they start about 21 cycles apart and neighbouring
operations differ. The register-transfer simulation gives 43,253 toggles
per instance inside the multiply-add units at full load, 43,285 for a
full-rate run of the same nine draws as the half-load run, and 46,699 at
half load. The half-load stimulus itself (its choice of draws) therefore
adds nothing, and the extra 8% is the schedule.

The other candidates were measured as follows:

* Registers clocked in every cycle: 795 flops sit on the ungated clock and
  draw 0.82 mW at every load, 0.28 mW of it in the 256 event counter bits.
  They raise the idle figure but add no excess at half load.
* The 384-bit record broadcast: its buffers draw less than 0.01 mW. The
  record macros' simulation model drives X after a cycle without access,
  and at half load every access stands alone, so the bus records no toggles
  at all there. The real bus will cost a few microwatts more than measured.
* A missing lane-level clock gate: lane 2 at half load draws its idle
  0.30 mW, of which 0.13 mW is its clock tree above the context-word gates
  and 0.16 mW leakage. A lane gate would save at most 0.13 mW, and lane 2 is
  already at idle power in both idle and half-load windows.

4. Proposed fix
===============

The lane loads the fetch registers only in a cycle with an issue, and the
read context only with an issue or a result read. The operand multiplexers
then hold in the cycles between issues, as the operand registers do. The
change adds one clock gate per lane and changes no cycle of the interface.
The testbench's workload, half, idle, bypass, backpressure, corner, Hi-Z and
settings runs pass on the changed RTL.

The change was checked by synthesizing the RTL with and without it and
simulating the half-load window on both netlists (no layout, so no wires and
no clock tree). Lanes 0 and 1 gave these figures (mW):

===============================================  ========  =========
Cells of lanes 0 and 1, half load                Original  Fetch hold
===============================================  ========  =========
Read multiplexers into the operand registers     1.184     1.081
Fetch registers, flops                           0.259     0.337
Other control flops                              0.195     0.230
Lanes 0 and 1, every cell                        7.526     7.599
===============================================  ========  =========

The multiplexers lose 9% rather than the 18% of the bound, because the held
operands now change straight from one operation to the next. The flops rise
where synthesis chose faster cells in the changed netlist, so the net
saving lies between zero and 0.2 mW. The event counters each get a clock
gate enabled by their increment, which takes 256 flops off the ungated
clock and 0.27 mW off every load.

The estimated effect of each change, added to the ones above it, is given
below in mW. The savings in the last three rows are estimates from the
breakdown alone.

====================================================  ==============  ==============
Change                                                Saving at half  Half ratio
====================================================  ==============  ==============
Routed netlist as measured                            0               61.5%
Fetch hold in the lanes                               0 to 0.20       60.7% to 61.5%
Gated event counters (saves as much at full load)     0.27            61.1%
Both                                                  0.27 to 0.47    60.2% to 61.1%
Also the other 539 flops on the ungated clock         0.72 to 0.92    59.4% to 60.3%
Also a clock gate above each lane's gates             0.85 to 1.05    58.8% to 59.7%
Also a lane's contexts started in step                1.20 to 1.40    57.3% to 58.2%
====================================================  ==============  ==============

Only the last row, which changes the issue unit so that a lane's contexts
start in consecutive cycles as they do at full load, can reach 58%.

5. Not checked
==============

The bypass window waits for the testbench, so the lanes' power in it is not
measured. No changed layout was built, and the estimates come from the
routed netlist's breakdown, the register-transfer simulation and the
synthesized netlists above.

6. Closure layout
=================

``make power-breakdown`` ran on the routed netlist of run ``final_8``
(commit 3b1a20c), the layout that was signed off, with the activity of the
same testbench runs. Full load is 23.410 mW, half load 59.4% and idle
11.8%. By unit and group at full load (mW):

::

    unit                        clock      seq     comb  leakage    total
    lane 0                      0.799    2.003    4.421    0.176    7.399
    lane 1                      0.724    1.995    3.980    0.148    6.848
    lane 2                      0.756    1.974    3.930    0.153    6.813
    issue                       0.005    0.026    0.033    0.001    0.064
    cull and Hi-Z               0.118    0.125    0.112    0.024    0.380
    retire and compactor        0.051    0.066    0.005    0.004    0.126
    survivor buffer             0.026    0.002    0.000    0.000    0.028
    rest                        0.353    0.465    0.360    0.054    1.232
    shared                      0.519    0.000    0.000    0.000    0.519
    sum                         3.351    6.657   12.841    0.561   23.410
    report                      3.351    6.657   12.841    0.561

Each unit at full, half and idle load, against the straight line through
its idle and full figures at the half-load instance rate (mW):

::

    unit                         full     half     idle     line   excess
    lane 0                      7.399    5.989    0.484    3.941    2.048
    lane 1                      6.848    5.571    0.374    3.611    1.960
    lane 2                      6.813    0.401    0.401    3.607   -3.206
    issue                       0.064    0.062    0.053    0.059    0.003
    cull and Hi-Z               0.380    0.258    0.127    0.253    0.005
    retire and compactor        0.126    0.119    0.113    0.119   -0.000
    survivor buffer             0.028    0.028    0.028    0.028   -0.000
    rest                        1.232    0.958    0.664    0.948    0.010
    shared                      0.519    0.519    0.519    0.519    0.000

The lanes decide the ratio. At half load the issue unit keeps lanes 0 and
1 busy at about 75% of their rate and leaves lane 2 idle; lane 2 then sits
3.2 mW below the line and lanes 0 and 1 2.0 mW above it each. Were a lane's
power linear in its own rate, that split alone would cost nothing. But
lanes 0 and 1 draw 81% of their full-load power at about 75% of their rate,
about 0.3 mW each above the line through their own idle and full figures,
because their multiply-add logic toggles more for each instance when
neighbouring operations differ (closure run record, section 5). The whole
block lies 0.8 mW above its line, 3.5 points of the ratio; the lanes' exact
rates were not measured here, so the split of that figure between the two
lanes' nonlinearity and the rest is approximate. The other units lie on
their lines within 0.01 mW, so the clock tree and the registers clocked at
every rate no longer add to the ratio. In the bypass window the three lanes
draw 1.259 mW, as at idle, which settles the first item of section 5.

Section 4's last row, starting a lane's contexts in consecutive cycles at
every rate, is the one change left that works on this cause. It changes the
issue unit's schedule and was not made.
