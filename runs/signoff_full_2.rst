.. ----------------------------------------------------------------------------
.. signoff_full_2.rst  Whole sign-off of the recorded layout
.. ----------------------------------------------------------------------------

=====================================
Whole sign-off of the recorded layout
=====================================

1. Run
======

The whole sign-off ran on the layout of ``route_test_enable.rst`` in both
modes, with eight jobs on eight cores, and wrote ``runs/signoff.csv``
(``--record``). It took 27 minutes 32 seconds, and the machine used at most
20.5 GB of memory during it. Every layout, timing, deck and function check
passed:

::

   SIGNOFF FAIL arlberg_icu (not signed off): 26 passed; failed: structure, crossings;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

2. Figures
==========

The table gives the main figures of the run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - Setup slack, func at SS
     - 14.6 ps
     - 0
   * - Hold slack, func at FF
     - 1.5 ps
     - 0
   * - Worst port skew, core_clk at SS
     - 17.6 ps
     - 44.5 ps
   * - Clock latency, core_clk at SS
     - 346 ps
     -
   * - Clock skew
     - 34.4 ps
     -
   * - Clock slew at TT
     - 31.9 ps
     - 60 ps
   * - Worst data slew at SS
     - 250 ps
     - 320 ps
   * - Static drop, VDD and VSS
     - 1.77% and 2.11%
     - 3%
   * - Power, workload at TT
     - 66.6 mW
     -
   * - Utilization
     - 58.6%
     -
   * - Cell area
     - 11,152 um2
     -
   * - Signal wire length
     - 729,629 um (none on M1)
     -
   * - Router markers, deck markers
     - 0, 0
     - 0
   * - Lane cycles per instance
     - 32.0
     - 32.4

The worst hold path ends at the write data of record macro 1, from the
input parser's beat register, which the macro's typical view with its 10%
derate sets. The drop is read with the supply fed over the ten M9 pin
shapes of each net, and it peaks at pyramid bank 2.

3. Open items
=============

Two checks fail on the sign-off configuration, not on the layout. The
structure check asks for an ``[[allow]]`` entry for 22 AHB-Lite inputs that
the slave does not read (``haddr[1:0]``, ``hsize`` and 17 more). The
crossings check asks for ``[[crossing]]`` entries for 292 crossings, in five
groups: the request and acknowledge synchronizers, the two resets, the
settings held under the handshake and the counter snapshot read back on the
fabric side.
