.. ----------------------------------------------------------------------------
.. metal_1.rst  Metal-only revision for the DEPTH_BIAS reset
.. ----------------------------------------------------------------------------

============================================
Metal-only revision for the DEPTH_BIAS reset
============================================

1. Change
=========

Release 1.2.1 resets DEPTH_BIAS to 5 and reads ID 0x49435502
(specification, section 13). ``eco/depth_bias_reset.tcl`` makes the change
on the routed release 1.2 database with spare cells and metal only. Each
pin that it moves is first checked against the net that it had in release
1.2, the nearest unused spare of each type is taken, the nets that gained
or lost a pin are routed again, and no cell is placed, moved or resized.

2. Runs
=======

Run ``metal_1`` is ``make build/flow/results/asap7/arlberg_icu/metal/6_final.gds``
on commit 64b8188's script, with one thread on core 14, in 2 minutes 21
seconds. It took nine spares, within 17 um of the logic that they join.

::

   spare_g17_inv_0           13.45 um from (159.68, 7.96)      hwdata[0] inverter
   spare_g11_inv_2           13.77 um from (160.16, 7.70)      hwdata[2] inverter
   spare_g58_inv_1            4.93 um from (160.89, 79.72)     draw_settings bit 3
   spare_g58_inv_2            2.38 um from (161.89, 74.92)     draw_settings bit 5
   spare_g00_nor2_0          14.71 um from (159.03, 4.86)      word 0 decode
   spare_g00_inv_0           14.85 um from (158.81, 5.00)      ID bit 0
   spare_g00_aoi21_0         15.98 um from (158.81, 5.00)      ID bit 0
   spare_g17_aoi21_0         16.74 um from (159.25, 4.72)      ID bit 1
   spare_g00_inv_1           15.39 um from (159.25, 4.72)      ID bit 1
   Spares used: 9
   Nets routed again: 26
   [INFO DRT-0199]   Number of violations = 0.

The 26 nets are the eleven nets of the release 1.2 logic that gained or
lost a pin, the four tie nets of the groups whose spares were taken, and
eleven new nets. A first run of the sign-off's frozen check with every
layer held (``--only frozen``, run ``metal_frozen_1``) gave the layers that
the route touched.

::

   fail layer/M1: 22 changes ... fail layer/M5: 12 changes
   fail layer/V5: 1 changes: _038591_ (VIA56 new at 145.788 5.712)
   fail layer/M6: 1 changes: _038591_ (VIA56 new at 145.788 5.712)

M1 to M6 and V1 to V5 changed, eleven masks. V0, V6, M7, V7, M8, V8, M9
and V9 did not, and the revision's frozen table holds them. Run
``metal_try`` limited the route of the changed nets to M5
(``set_routing_layers -signal M1-M5`` and ``detailed_route
-top_routing_layer M5``), to keep M6 and V5 as well. The router then
re-routed the whole block against old guides and stood at 93,387
violations after three passes and 18 minutes, so it was stopped and the
script keeps the router's own layer choice.

The whole sign-off of the revision ran on ``metal_1`` as run
``signoff_metal_1``, which was stopped after its first 23 checks had
passed, frozen among them with the layers above held, because the
configuration had no row in ``runs/signoff.csv`` yet. The layout was then
built again with eight threads in place of one (the final DEF was the same,
08e7eb09...), and run ``signoff_metal_2`` signed it off with ``--record``.

3. Result
=========

The table compares the revision with release 1.2 (run ``signoff_spares_1``)
and release 1.1 (run ``signoff_eco_1``). SRAM figures were read from the
sign-off's timing facts.

====================================  ===============  ===============  ===============
Figure                                Release 1.1      Release 1.2      Release 1.2.1
====================================  ===============  ===============  ===============
Setup slack, func SS                  +10.9 ps         +10.9 ps         +10.8 ps
Hold slack, func FF                   +12.6 ps         +12.6 ps         +12.6 ps
Hold into an SRAM input, FF           +35.6 ps         +35.6 ps         +35.6 ps
Setup into an SRAM input, SS          +50.6 ps         +50.5 ps         +50.5 ps
Read-data setup from an SRAM, SS      +85.9 ps         +85.8 ps         +85.8 ps
Setup into fab_settings[3], SS        .                +817.4 ps        +771.4 ps
Setup into read_data[0], SS           .                +513.6 ps        +435.5 ps
Setup into read_data[1], SS           .                +538.7 ps        +438.6 ps
Setup into draw_settings[3], SS       .                +591.4 ps        +600.0 ps
Standard cells, full load, SS         23.363 mW        .                23.364 mW
Half load / full                      59.3%            .                59.3%
Idle / full                           11.6%            .                11.6%
Macros at idle (estimate)             1.160 mW         .                1.160 mW
Spares used                           none             none             9 of 1,261
Nets routed again                     337              480              26
Metal and via layers changed          all              all              M1 to M6, V1 to V5
====================================  ===============  ===============  ===============

The worst setup slack fell by 0.15 ps, and the paths that
the change lengthens keep at least 435 ps of setup at SS. Hold at FF and
every SRAM figure are unchanged. ``make checks CHECK_VARIANT=metal`` passed
every check on the layout, the quiet-lane checks after the fix of commit
f6d0b05 (they took the repository's testbench in the first run, which
expects the old ID), and ``make check-selftest CHECK_VARIANT=metal`` gave
``selftest PASS: 10 of 10 checks failed on their corrupted input``.

::

   spares PASS: 97 groups, 1261 spares (1.77% of standard cells), largest distance 17.36 um ...
     pass  in use: 9 spares with their output connected and no input tied
   equivalence PASS: arlberg_icu.v equals the RTL ...
   power PASS: full 23.364 mW, half 59.3% (limit 60%), idle 11.6% (limit 15%), ...
   reset-x PASS: 4 of 4 runs clean (rtl running, rtl stopped, netlist running, netlist stopped)

4. Not checked
==============

``make views`` rebuilt the hand-off views from the revision's database and
read them back (``views PASS: 11 of 11 views opened``). Their pin-timing
tables were not compared with release 1.1's. No scan
pattern set exists to regenerate for the six inverted flops. The power and
IR figures of the macros remain estimates of their typical-only views.
