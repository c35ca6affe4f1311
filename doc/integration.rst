.. ----------------------------------------------------------------------------
.. integration.rst  Notes for chip integration
.. ----------------------------------------------------------------------------

================================
Arlberg-ICU integration notes
================================

1. Hand-off
===========

The block is delivered as one hard macro, ``arlberg_icu``, with the views
below. ``make views`` builds them from a clean checkout into
``build/views``.

============================  ================================================
View                          Content
============================  ================================================
``arlberg_icu.gds``           Layout with the nine SRAM macros merged
``arlberg_icu.lef``           Abstract with pins, obstructions and the open
                              M7 bands
``arlberg_icu_slow.lib``      Timing model at SS, 0.63 V, 100 C
``arlberg_icu_fast.lib``      Timing model at FF, for hold
``arlberg_icu.v``             Routed netlist
``arlberg_icu.spef``          Extracted parasitics
``arlberg_icu.sdc``           Functional constraints as used at sign-off
============================  ================================================

Each timing model is written in a session with its own corner alone, from
constraints without the driving-cell lines, so the fast model carries the
fast clock-to-output.

2. Clocks and resets
====================

``core_clk`` runs at 1.125 GHz and ``fab_clk`` at 500 MHz, asynchronous to
each other. Both enter on the south edge. In ``shift`` mode both run at
200 MHz. The resets are active low and asserted asynchronously, and each
must be held low for at least 8 ns with both clocks running. The fetch unit
must be reset together with the block, and its first beat after the reset is
a header (interface description, section 6). The AHB-Lite master must be
reset with the fabric reset, and the interconnect must include ``hreadyout``
in ``hready`` from reset onwards.

3. Timing at the boundary
=========================

The port budgets of the specification, section 9.7, count from the mean
clock arrival at the port registers. The fetch unit abuts the west edge, so
the instance stream has 356 ps outside. The depth-summary block is across
the front end, so the Hi-Z load has 489 ps outside. Attribute fetch has
400 ps outside on the survivor port. The minimum input and output delay is
0 on every port.

4. Physical
===========

The block uses M1 to M7 for signals and M8 and M9 for power. Its supply pins
are M9 straps. A third of the M7 tracks, in seven vertical bands spread over
the width, carry nothing of the block and are free for the command
processor's buses to the raster blocks. Pins are on M4 on the west and east
edges and on M5 on the north and south edges.

The chip carries eight copies. The block's share of the static drop limit is
3% per rail, measured with its own supply pins as sources, so the top level
must keep its own drop within the chip's budget less that share.

5. Test
=======

Eight scan chains (``scan_in[i]`` to ``scan_out[i]``) cover every flop
except the reset synchronizers, stitched by location and balanced in length.
A chain that crosses from the fabric clock to the core clock does so through
a lockup latch. In ``shift`` mode ``scan_en`` and ``test_mode`` are 1, every
clock gate is enabled through its test input, and the synchronized resets
are held inactive. The chains invert where the kit's scan flop has only an
inverted output, and the scan-shift check derives the expected pattern from
the chain order.
