.. ----------------------------------------------------------------------------
.. releases.rst  Arlberg-ICU release history
.. ----------------------------------------------------------------------------

===========================
Arlberg-ICU release history
===========================

1. Releases
===========

Arlberg-ICU is hardened flat on ASAP7 at 1.125 GHz with nine SRAM macros.
Release 1.0 is the first full pass. Releases 1.1 and 1.2 are ECOs on the
routed layout of the release before them, release 1.2.1 is a revision of
the metal layers alone, and release 1.3 is a speed grade at 1.2 GHz that is
implemented anew from synthesis in the same outline. Release 1.4 implements
the 1.125 GHz part anew from synthesis, with the RTL and function of
release 1.2.1 in the same outline and abstract, to lower its standard-cell
power and leakage. Release 1.5 is release 1.4's flow in a die 15% smaller,
with the same RTL, ports and pin order. Release 1.6 is release 1.5 with
its records in one 256x256 and one 256x128 macro, eight macros in all, in
the same outline and pins. Release 1.6.1 is release 1.6 laid out anew
from synthesis with the Hi-Z depth made a lower bound and the design's
assertions off in test mode, and release 1.6.2 is laid out anew once more
with each header's half-extents widened, so that the bound holds for a box
at any distance from its object's origin. Release 1.6.3 is laid out anew
with the bound kept where the lanes flush a value to zero. A release run is
``make signoff`` from a clean clone of the release commit with an empty
build folder. Releases 1.0 to 1.6 are rebuilt by ``make signoff`` and the
make targets named in sections 2 to 9 at commit d52852e, releases 1.6.1 to
1.6.3 at their own commits.

The table lists the releases with their commits and release runs. Release
1.2 has no release commit of its own, so its two whole sign-offs stand in
place of a release run.

.. list-table::
   :header-rows: 1
   :widths: 10 30 14 22 24

   * - Release
     - Change
     - Commit
     - Release run
     - Record
   * - 1.0
     - First full pass
     - 236d66e
     - ``release_1_0``
     - Release 1.0: make signoff from a clean clone
   * - 1.1
     - SRAM clock gates, an ECO on release 1.0
     - ed44266
     - ``release_1_1``
     - Release 1.1: make signoff from a clean clone
   * - 1.2
     - Spare cells, an ECO on release 1.1
     - none
     - ``signoff_spares_3`` (commit 1f6e974), ``signoff_1_2`` (commit
       f54063f)
     - Release 1.2 sign-off with the spare cells excepted, and Clean-clone
       sign-off of release 1.3, section 3
   * - 1.2.1
     - DEPTH_BIAS reset and ID, metal layers only
     - 5bd47e5
     - ``release_1_2_1``
     - Clean-clone sign-off of release 1.2.1
   * - 1.3
     - 1.2 GHz speed grade
     - f54063f
     - ``release_1_3``
     - Clean-clone sign-off of release 1.3
   * - 1.4
     - 1.125 GHz part implemented anew for power
     - b7b7779
     - ``release_1_4``
     - Clean-clone sign-off of release 1.4
   * - 1.5
     - 1.125 GHz part in a 15% smaller outline
     - 4344b9e
     - ``release_1_5``
     - Clean-clone sign-off of release 1.5
   * - 1.6
     - Record store in one 256x256 and one 256x128 macro
     - d52852e
     - ``release_1_6``
     - Clean-clone sign-off of release 1.6
   * - 1.6.1
     - Hi-Z depth as a lower bound, laid out anew
     - 2352463
     - ``release_1_6_1``
     - Clean-clone sign-off of release 1.6.1
   * - 1.6.2
     - Widened half-extents, laid out anew
     - aa3e564
     - ``release_1_6_2``
     - Clean-clone sign-off of release 1.6.2
   * - 1.6.3
     - Depth bound kept through flushes, laid out anew
     - dc96f4e
     - ``release_1_6_3``
     - Clean-clone sign-off of release 1.6.3

The layouts of releases 1.0 to 1.6 rebuild unchanged. At commit d52852e,
``make signoff`` stops if the rebuilt final DEF of a release from 1.0 to
1.5 differs from its recorded checksum (``make check-release-defs``). From
release 1.6.1 on, ``make signoff`` rebuilds release 1.6 from commit d52852e
as the start of the frozen comparison and stops if its DEF differs. The
table gives the recorded SHA-256 of each final DEF.

.. list-table::
   :header-rows: 1
   :widths: 10 66 24

   * - Release
     - Final DEF, SHA-256
     - Layout of run
   * - 1.0
     - a918a449fe8dab633e94f632c861471bacdbda70d1522c5ea23af6b9df2e18ae
     - ``release_1_0``
   * - 1.1
     - 6d03e2b8893904d893398d9f6507b0fc3659bc35c02c8a744e8f36c9075956a4
     - ``eco_4``
   * - 1.2
     - 01f4a318ba97aaeb1373b0754614b2918fccbf1fb7d8e3ab2cdcc8f79a9b3698
     - ``spares_1``
   * - 1.2.1
     - 08e7eb0953e6c8934d30de74bb9050f097966479a3ce5b264520ed096429931b
     - ``metal_1``
   * - 1.3
     - 730513037222bcb58ccdc86334271e3f0ec618d8e133f90ea3bcb84c1d57c593
     - ``grade_3``, ``grade_4``
   * - 1.4
     - 681bbb3f6d1f7e8fe315fb55827090eff19e8213381b6d39c8df4c7229bc2d68
     - ``lowpower_4``, ``release_1_4``
   * - 1.5
     - b9c92195053b25f9c270aa963b3df37020fe4b0af88fb8fba318dd5634631178
     - ``compact_1``, ``release_1_5``
   * - 1.6
     - 3c2aaccb42ce5d90cba44185477b5cea03990b3761c1ed53f8e6f66e616f6e8b
     - ``wide_record_4``, ``release_1_6``
   * - 1.6.1
     - 9f442e5eecc135a6c17d2f130783d3fc9e9f39cc473e625a0c745b4860cd9dc0
     - ``depth_bound_1``, ``release_1_6_1``
   * - 1.6.2
     - 0476a87e79c28443f5c401c517847aa7533db7847930db2c301c23bc73fff507
     - ``widening_3``, ``release_1_6_2``
   * - 1.6.3
     - d9d5ad1b6b7fe9054e59fa518d4bc6e63b36d4d10853bfb2d299612263b37ea5
     - ``flush_3``, ``release_1_6_3``

2. Release 1.0
==============

Release 1.0 is commit 236d66e, the first full pass of the block. Its layout
is that of run ``final_8`` (commit 3b1a20c), whose whole sign-off is run
``signoff_4``.

Run ``release_1_0`` ran ``make signoff`` from a clean clone of the commit
with an empty build folder and eight threads on eight cores. It rebuilt
synthesis, the layout to GDS, the hand-off views and the pictures, ran the
whole sign-off and ``make checks``, and took 116 minutes 8 seconds. The
sign-off gave SIGNOFF PASS with 29 checks passed, and its record check
found the 32 figures of run ``signoff_4`` again: setup +10.899 ps at SS,
hold +12.588 ps at FF, 57,919 cells after synthesis, 737,814 um of wire and
65.906 mW at the typical corner. ``make checks`` passed. On the routed
netlist the standard cells drew 23.410 mW at full load, 59.4% of it at half
load and 11.8% at idle, and the macros drew 28.416 mW at full load and
28.393 mW at idle. ``.ci/run`` passed every step (6 of 6) from a clean
clone of the same commit in 13 minutes 20 seconds.

``make signoff-1.0`` builds release 1.0 alone with its views, runs its
whole sign-off and ``make checks``.

3. Release 1.1
==============

Release 1.1 is commit ed44266. It puts a clock gate in front of each of the
nine SRAM macros as an ECO on the routed release 1.0 layout (specification,
section 11), because in release 1.0 the macros drew 28.4 mW at full load
and the same at idle, 91% of the block's idle power. The ECO's runs are
recorded in "ECO runs of release 1.1: SRAM clock gates".

Run ``release_1_1`` ran ``make signoff`` from a clean clone of the commit
with an empty build folder in 2 hours 7 minutes (7,632 s). It rebuilt the
release 1.0 layout with release 1.0's final DEF and the ECO with that of
run ``eco_4``. It ran the whole sign-off of release 1.0 (SIGNOFF PASS, 29
checks) and of the ECO (``signoff/arlberg_icu-eco.toml``, SIGNOFF PASS, 30
checks), each with its record check at 32 of 32, so the figures of runs
``signoff_4`` and ``signoff_eco_1`` stand. ``make checks
CHECK_VARIANT=eco`` passed on the ECO layout. Its standard cells drew
23.363 mW at full load, 59.3% of it at half load and 11.6% at idle, and the
macros 3.310, 2.267 and 1.160 mW at full, half and idle load (estimates,
idle limit 1.5 mW). ``make ci`` passed 7 of 7 steps in 935 s from a clean
clone of commit 423e422.

``make eco`` builds the ECO on the release 1.0 layout. ``make
signoff-1.1`` builds release 1.1 with its views in ``build/views_1_1``,
runs the whole sign-off of release 1.0 and of the ECO, and ``make checks
CHECK_VARIANT=eco``.

4. Release 1.2
==============

Release 1.2 adds 1,261 spare cells in 97 groups of 13 RVT cells to the base
layers of release 1.1, as an ECO on its routed layout (specification,
section 12). The largest distance from a standard cell to a group is
17.36 um, and the spares take 1.77% of the cells. Run ``spares_1`` built
the layout (run record "Spare-cell groups on the release 1.1 layout", final
DEF 01f4a318...).

The first whole sign-off (run ``signoff_spares_1``) passed 28 checks. The
frozen check failed its logic and clock-tree items on the 97 spare flops,
and the record check had no row yet, which run ``signoff_spares_2`` wrote.
In run ``release_1_2_1`` release 1.2 (``signoff/arlberg_icu-spares.toml``)
gave SIGNOFF OPEN with 29 checks passed, because its frozen table excepted
nothing. By the definitions of the logic and clock-tree items each of the
97 spare flops is an added register and clock-tree sink, so the check
counted them correctly. The two rows in ``signoff/pending`` that had called
this a fault of the command were wrong and were removed.

Commit fd492b9 excepts the spare cells from those two items by name
(``spare_*``) with a written reason. The whole sign-off of release 1.2 on
the same layout then gave SIGNOFF PASS with 30 checks passed and its record
at 32 of 32 (run ``signoff_spares_3``, commit 1f6e974, 42 minutes
16 seconds, run record "Release 1.2 sign-off with the spare cells
excepted"). Release 1.2 is **signed off**, and ``make check-spares`` checks
the spares themselves. A first run of the same command, started before the
grade's locked limits were in the project, gave SIGNOFF FAIL on the lock
check alone (run ``signoff_spares_lock``).

``make signoff-1.2`` on commit f54063f (run ``signoff_1_2``, run record
"Clean-clone sign-off of release 1.3", section 3) wrote release 1.2's views
and gave SIGNOFF PASS with 30 checks and its record at 32 of 32, and ``make
checks CHECK_VARIANT=spares`` passed. Its build folder was not empty, so
its layouts came from earlier builds of the same files.

``make spares`` builds the layout of release 1.2 on that of release 1.1.
``make signoff-1.2`` builds release 1.2 with its views in
``build/views_1_2``, runs its whole sign-off and ``make checks
CHECK_VARIANT=spares``.

5. Release 1.2.1
================

5.1 Change
----------

Release 1.2.1 is commit 5bd47e5, a revision of the metal layers alone on
release 1.2. It makes DEPTH_BIAS and the core's copy of the settings reset
to 5 instead of 0, and ID read 0x49435502. With a bias of 0 out of reset
the Hi-Z test culls visible instances close to the near plane once a
pyramid is loaded (specification, section 13, review table, row DR-18, and
the model test ``test_hiz_culls_visible_instance_without_depth_bias``). The
revision uses nine spares and changes the metal layers M1 to M6 and the
vias V1 to V5 (eleven masks). No cell is added, removed, moved or resized,
fill included. The runs are recorded in "Spare-cell groups on the release
1.1 layout", "Release 1.2 sign-off with the spare cells excepted" and
"Metal-only revision for the DEPTH_BIAS reset".

5.2 Release run
---------------

Run ``release_1_2_1`` (run record "Clean-clone sign-off of release 1.2.1")
ran ``make signoff`` from a clean clone of commit 5bd47e5 with an empty
build folder in 2 hours 13 minutes. It rebuilt releases 1.0 and 1.1 with
their recorded final DEFs, built releases 1.2 and 1.2.1, and gave SIGNOFF
PASS for release 1.2.1 (``signoff/arlberg_icu-metal.toml``, 30 checks,
record 32 of 32) and ``checks PASS`` on its layout. Release 1.2.1 is
**signed off**. The same run gave SIGNOFF OPEN for release 1.2 (section 4).
``make ci`` passed 8 of 8 steps from a clean clone of commit f0f0e81 with
an empty home folder in 17 minutes 7 seconds.

The later work on the 1.2 GHz grade changed shared files (the constraint
files, the tree hook and the sign-off settings). The clean-clone run of
release 1.3 (run ``release_1_3``, commit f54063f) rebuilt release 1.2.1
with the same final DEF and gave SIGNOFF PASS for it again with the same
figures (record 32 of 32) and ``checks PASS`` on its layout.

``make metal`` builds the revision: the patched copy of the RTL,
testbench and cases in ``build/metal``, its synthesis, and the metal script
on the routed release 1.2 database. ``make signoff-1.2.1`` builds release
1.2.1 with its views, runs its whole sign-off and ``make checks
CHECK_VARIANT=metal``.

5.3 Targets and figures
-----------------------

The table gives every target against the release 1.2.1 layout as the
release run ``release_1_2_1`` of commit 5bd47e5 built and judged it. The
layout (DEF 08e7eb09...) and the figures are the same as those of the
development runs ``metal_1`` and ``signoff_metal_2`` and of ``make checks
CHECK_VARIANT=metal``. Releases 1.2 and 1.1 are given where they differ.

.. list-table::
   :header-rows: 1
   :widths: 16 18 24 12 18 12

   * - Target
     - Limit
     - Release 1.2.1
     - Release 1.2 / 1.1, where different
     - From
     - Status
   * - Core clock, setup at SS with OCV
     - 889 ps, slack >= 0
     - +10.8 ps
     -
     - sign-off, slack
     - met
   * - Hold at FF
     - slack >= 0
     - +12.6 ps, SRAM inputs at least +35.6 ps
     -
     - sign-off, slack
     - met
   * - SRAM inputs, hold at FF
     - >= 10 ps
     - +35.6 ps
     -
     - sign-off timing facts
     - met
   * - Macro power at idle
     - <= 1.5 mW, SS, routed netlist
     - 1.160 mW (estimate)
     -
     - ``make check-power-routed``
     - met
   * - Macro clock edges without access
     - none
     - 0 of 58,703 edges, RTL and routed netlist
     -
     - ``make check-macro-clocks``, ``check-macro-clocks-netlist``
     - met
   * - DEPTH_BIAS reset and ID (revision target)
     - 5 after every reset row, ID 0x49435502
     - as specified, tests ``reset_values`` and ``depth_bias_reset`` pass,
       and fail on release 1.1's RTL
     - 0 and 0x49435501
     - sign-off, bench
     - met
   * - Metal only (revision target)
     - spares and metal, base layers, placement, clock tree and untouched
       layers kept
     - 9 spares used, 26 nets routed again, 0 cells added, removed, moved
       or resized, V0, V6, M7, V7, M8, V8, M9 and V9 kept
     -
     - sign-off, frozen (against release 1.2)
     - met
   * - Spare cells (release 1.2 target)
     - every cell within 20 um of a group, 1% to 2% of cells, every type in
       every group
     - 17.36 um, 1,261 of 71,103 (1.77%), 97 groups of 13
     - none in 1.1
     - ``make check-spares``
     - met
   * - Spares frozen against release 1.1
     - ports, pins, pin order, outline, placement, logic, clock tree, spare
       cells excepted by name
     - all kept, the 97 spare flops excepted on logic and clock tree
     -
     - sign-off, frozen (run ``signoff_spares_3``)
     - met
   * - Fabric clock, shift mode
     - 2.0 ns, 5 ns
     - met in both modes
     -
     - sign-off, slack
     - met
   * - Port budgets, skew at port registers
     - 356/489/400 ps, 1.0 ns, 44.5 ps
     - met, port skew 24.7 ps at SS
     - 24.8 ps in 1.1
     - sign-off, slack and clocks
     - met
   * - Throughput, cycles per instance x lanes
     - <= 32.4
     - 10.669 x 3 = 32.007
     -
     - testbench ``workload``
     - met
   * - Bypass latency
     - <= 7 cycles
     - 4
     -
     - testbench ``bypass``
     - met
   * - Lanes and size
     - 3 to 5 lanes, about 50,000 cells
     - 3 lanes, 58,200 cells after synthesis of the revision's patched RTL
     - 58,035 in 1.1
     - sign-off, size
     - met (nearest to 50,000)
   * - Outline and utilization
     - 1.4:1, 52% at start
     - 1.400:1, 33,043 um2, 51.8% at start
     - 51.7% in 1.1
     - ``make check-floorplan``, sign-off goals
     - met
   * - Pin sides, macro orientation, keep-outs
     - specification, section 10
     - all pass
     -
     - ``make check-floorplan``
     - met
   * - Signal layers and M7 reservation
     - M1 to M7, a third of M7 free
     - 33.5% of M7 tracks free in 7 bands, open in the LEF
     -
     - ``make check-m7``
     - met
   * - Static IR drop
     - <= 3% per rail
     - 0.74% VDD, 0.81% VSS (estimate, macros typical-only)
     -
     - sign-off, ir
     - met
   * - SLVT share
     - <= 25% of cells
     - 9.3% (routed, spares counted)
     - 9.4% in 1.1
     - ``make check-gating``
     - met
   * - Flops behind clock gates
     - >= 92%
     - 97.1%, the 97 spare flops set apart
     -
     - ``make check-gating``
     - met
   * - Idle standard-cell power
     - <= 15% of full load
     - 11.6%
     -
     - ``make check-power-routed``
     - met
   * - Half-load standard-cell power
     - <= 60% of full load
     - 59.3%
     -
     - ``make check-power-routed``
     - met (aim of 58% not reached)
   * - Quiet lanes when idle and under bypass
     - no operand gate enabled
     - 12 of 12 runs clean, RTL and routed netlist
     -
     - ``make check-quiet-lanes``, ``check-quiet-lanes-netlist``
     - met
   * - Scan
     - 8 chains, shift at 200 MHz
     - 8 chains of 1,730 to 1,731 flops, every pattern intact, 97 spare
       flops off the chains by design
     -
     - ``make check-scan``
     - met
   * - No unknown control output after reset
     - none
     - none, on the revision's RTL and routed netlist
     -
     - ``make check-reset-x``
     - met
   * - DRC, LVS, antennas
     - clean
     - 0 DRC markers judged (71 of 352 windows), LVS clean, the kit has no
       antenna rules
     -
     - sign-off, drc and lvs
     - met
   * - Equivalence
     - proved
     - proved against the synthesized patched RTL
     -
     - sign-off, equiv and rtl, ``make equivalence``
     - met
   * - Mutants
     - 26 of 30, 14 of 20
     - 29 of 30, 20 of 20 (the survivor as in release 1.1)
     -
     - sign-off, mutants
     - met
   * - Coverage
     - 90% lines and branches
     - 99.9% lines, 98.2% branches
     -
     - sign-off, coverage
     - met

5.4 Power
---------

Power is taken from the routed release 1.2.1 netlist at the slow corner
with the testbench's own runs (``make check-power-routed
CHECK_VARIANT=metal``). The macro figures are estimates from the SRAMs'
typical-only views. The table gives the three loads beside release 1.1's
standard cells.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Load
     - Standard cells
     - Macros (estimate)
     - Standard cells, release 1.1
   * - Full (``test=workload``)
     - 23.364 mW
     - 3.310 mW
     - 23.363 mW
   * - Half (``test=half``)
     - 59.3% of full
     - 2.267 mW
     - 59.3%
   * - Idle (``test=idle``)
     - 11.6% of full
     - 1.160 mW
     - 11.6%

The spares add 135.77 um2 and 1.924 uW of leakage at the slow corner
(Liberty), 0.23% of the standard cells' leakage as the timer counts it.

5.5 Open items and known weaknesses
-----------------------------------

- The sign-off of release 1.2 (``signoff/arlberg_icu-spares.toml``) keeps
  the ports, pins, pin order, outline, placement, logic and clock tree of
  release 1.1, with the spare cells excepted by name. Each spare flop is an
  added register and clock-tree sink, although its clock, data and reset
  pins sit on its group's TIELO net and its output is open. The frozen
  check therefore does not judge the spares, and ``make check-spares``
  does. Every spare input is on its own group's tie cell and every unused
  spare output is open. Release 1.2.1, frozen against release 1.2, keeps
  its clock tree.
- The revision changes eleven masks. A route of the changed nets held to M5
  failed (run ``metal_try``), so M6 and V5 carry one via of one net.
- The spares near the register block run out first in AOI21. After this
  revision one more fix of the same size fits in groups 00 and 10. After
  that fix no AOI21 is left within 20 um of the registers, and the nearest
  is group 24's at 30.3 um (review table, section 4).
- Headers accepted after a core reset alone and before the settings have
  crossed again use the reset settings (bias 5) rather than the programmed
  ones (review table, R-3). The RTL is unchanged.
- The macro clock check counts a rising edge with an unknown enable (one
  for each macro in the first cycle of a run, before reset reaches the
  enable's registers) apart, and fails it only where the enable is 0.
- Pyramid bank 2 is clocked 14 ps later at SS and 25 ps later at FF than in
  release 1.0, because its clock gate sits 81 um from the mirrored macro's
  pin (ECO runs of release 1.1, section 5). Its inputs keep at least
  35.6 ps of hold at FF.
- Half-load power is 59.3% of full load, 0.7 points under the limit. The
  58% aimed at was not reached (closure run record, section 5).
- The SRAM macros have typical-only timing and power views. Their timing at
  SS and FF is the typical view with a 10% derate, and their power and the
  IR drop are estimates. The kit has no layout for them.
- Sign-off's DRC ran its deck on 71 of the die's 352 windows and does not
  judge markers in 16 rules that the kit's stock blocks break too. The kit
  has no LVS deck, and LVS traces metal and vias to the cells' pins.
- Power activity comes from zero-delay simulation, so glitch power is left
  out. The timer reports no leakage for about 12,000 cells in the idle
  window, so leakage shares are low.
- Equivalence compares the netlists with ``scan_en`` at 0 and leaves
  ``scan_out`` out. The scan path is covered by ``make check-scan``.
- The timing models leave out exceptions with ``-through`` or ``-to``, so
  they may be tighter than the block (integration notes, section 6.4).

6. Release 1.3, the 1.2 GHz grade
=================================

6.1 Change
----------

Release 1.3 is a speed grade of release 1.2.1 with the core clock at
1.2 GHz (833 ps), which takes the 1.125 GHz part's place on the chip. It
implements release 1.2.1's RTL, as the two patches leave it, anew from
synthesis in the same outline, with the same ports, pin shapes and pin
order (specification, section 14, and review table, section 5). Synthesis
and the flow's repairs use RVT and LVT, and SLVT is bought path by path
after the tree with its leakage counted, 720 cells for 33.8 uW. The SRAM
clock gates come from the RTL and stand 2.50 to 2.66 um from their macros'
clock pins, and the flow adds release 1.2's spare cells as its last stage.
Its sign-off configuration is ``signoff/arlberg_icu_1200mhz.toml``, and
``make grade`` builds it. The layout is drawn in
``runs/layout_1200mhz.png``.

The runs are recorded in "Release 1.2.1's layout at the 1.2 GHz grade's
period", "First layout of the 1.2 GHz grade and a stock-SLVT comparison"
and "Spare cells and a slew miss on the 1.2 GHz grade".

6.2 Release run
---------------

Release 1.3 is commit f54063f. Run ``release_1_3`` (run record "Clean-clone
sign-off of release 1.3") ran ``make signoff`` from a clean clone of it
with an empty build folder in 71 minutes 39 seconds. It rebuilt releases
1.0 to 1.2.1 with their four recorded final DEFs and the grade with the
development runs' DEF (73051303...), and gave SIGNOFF PASS for release
1.2.1 and for the grade (``signoff/arlberg_icu_1200mhz.toml``, 30 checks,
record 32 of 32), and ``checks PASS`` on both layouts. The grade is
**signed off**. ``make signoff-1.2`` on the same commit gave SIGNOFF PASS
for release 1.2 (30 checks) and ``checks PASS`` on its layout.

At this release ``make signoff`` built the grade (``make grade``, which
synthesizes the patched RTL at 833 ps and runs the grade's flow and its
spare cells) after releases 1.0 to 1.2.1, wrote the hand-off views (``make
views``) of release 1.2.1 in ``build/views`` and of the grade in
``build/views_grade_1200mhz``, and drew the pictures in ``runs/``. It then
ran the whole sign-off of release 1.2.1 and of the grade one after the
other, and beside them ``make checks CHECK_VARIANT=metal`` and
``CHECK_VARIANT=grade``.

``make ci``, with the grade's lock and design step, passed 9 of 9 steps
from a clean clone of commit 1ba195c, whose build files equal f54063f's,
with an empty home folder in 9 minutes 58 seconds (cores 8 to 14, seven
threads). Later commits change run records and documents, and one (94a89ff)
the trial script of ``make grade-late-paths``, which neither ``make
signoff`` nor ``make ci`` runs. Its two trials give run ``grade_0``'s lines
again.

6.3 Targets and figures
-----------------------

The figures come from the development runs on the same layout, the whole
sign-off ``signoff_grade_1`` (47 minutes, ``--record``, SIGNOFF PASS) and
``make checks CHECK_VARIANT=grade``. Run ``grade_3`` built that layout, and
run ``grade_4`` and the release run rebuilt it unchanged. The release run's
sign-off of the grade gave the same setup and hold figures (+16.4 ps and
+13.3 ps) and passed its record check against them.

The table gives every target of the grade against that layout, with release
1.2.1's figure beside it. Every target is met. Rows marked reported, and
the macro read margin, are figures, not targets, and nothing of the grade
stands in ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 16 16 22 16 18 12

   * - Target
     - Limit at 833 ps
     - 1.2 GHz grade
     - Release 1.2.1 (889 ps)
     - From
     - Status
   * - Core clock, setup at SS with OCV
     - 833 ps, slack >= 0
     - +16.4 ps
     - +10.8 ps at 889 ps
     - sign-off, slack
     - met
   * - Hold at FF
     - slack >= 0
     - +13.3 ps
     - +12.6 ps
     - sign-off, slack
     - met
   * - SRAM inputs, hold at FF
     - >= 10 ps
     - +22.8 ps
     - +35.6 ps
     - sign-off timing facts
     - met
   * - Port budgets, skew at port registers
     - 334/458/375 ps, 1.0 ns, 41.7 ps
     - met, port skew 9.5 ps at SS
     - 356/489/400 ps, 24.7 ps
     - sign-off, slack and clocks
     - met
   * - Port paths through logic (reported)
     - none
     - ``surv_ready`` +21.1 ps, ``hz_valid`` +33.6 ps, ``in_valid``
       +58.8 ps
     -
     - sign-off timing facts
     - reported
   * - Macro read margin (reported)
     - 100 ps aimed at, specification, section 9.7
     - +72.8 ps (record macro 0 to lane 2)
     - +66.8 ps in 1.0, +85.9 ps in 1.1, +85.8 ps in 1.2.1 (run
       ``metal_1``)
     - sign-off timing facts
     - not met in any release
   * - Fabric clock, shift mode
     - 2.0 ns, 5 ns
     - met in both modes
     - met
     - sign-off, slack
     - met
   * - Crossings and asynchronous inputs
     - 833 ps
     - met
     - 889 ps, met
     - sign-off, slack and crossings
     - met
   * - Slew, load, fanout
     - Liberty and SDC limits
     - no pin over
     - none over
     - sign-off, electrical
     - met
   * - Outline, ports, pins, pin order
     - as release 1.2.1
     - all kept, LEF abstract equal byte for byte
     -
     - sign-off, frozen, integration notes, section 10.3
     - met
   * - Static IR drop
     - <= 3% per rail, block share 1.73% VDD, 2.06% VSS
     - 0.92% VDD, 1.01% VSS (estimate, macros typical-only)
     - 0.74%, 0.81%
     - sign-off, ir
     - met
   * - SLVT share
     - <= 25% of cells
     - 0.7% (530 of 71,919, routed, spares counted)
     - 9.3%
     - ``make check-gating``
     - met
   * - Flops behind clock gates
     - >= 92%
     - 97.1%, the 104 spare flops set apart
     - 97.1%
     - ``make check-gating``
     - met
   * - Standard-cell power, full load
     - reported
     - 23.574 mW
     - 23.364 mW
     - ``make check-power-routed``
     - reported
   * - Idle standard-cell power
     - <= 15% of full load
     - 8.7%
     - 11.6%
     - ``make check-power-routed``
     - met
   * - Half-load standard-cell power
     - <= 60% of full load
     - 57.7%
     - 59.3%
     - ``make check-power-routed``
     - met
   * - Standard-cell leakage at SS (idle window, timer)
     - reported
     - 0.345 mW
     - 0.642 mW
     - ``make check-power-routed``
     - reported
   * - Macro power at idle
     - <= 1.5 mW
     - 1.160 mW (estimate)
     - 1.160 mW
     - ``make check-power-routed``
     - met
   * - Macro clock edges without access
     - none
     - 0 of 58,703 edges, RTL and routed netlist
     - 0 of 58,703
     - ``make check-macro-clocks``, ``check-macro-clocks-netlist``
     - met
   * - Quiet lanes when idle and under bypass
     - no operand gate enabled
     - 12 of 12 runs clean, RTL and routed netlist
     - same
     - ``make check-quiet-lanes``, ``check-quiet-lanes-netlist``
     - met
   * - No unknown control output after reset
     - none
     - none, RTL, placed and routed netlist
     - none
     - ``make check-reset-x``, ``check-reset-x-routed``
     - met
   * - Scan
     - 8 chains, shift at 200 MHz
     - 8 chains of 1,730 to 1,731 flops, every pattern intact
     - same lengths
     - ``make check-scan``
     - met
   * - Spare cells
     - every cell within 20 um, every type in every group
     - 16.09 um, 104 groups, 1,352 spares (1.88%)
     - 17.36 um, 97 groups, 1,261
     - ``make check-spares``
     - met
   * - Signal layers and M7 reservation
     - M1 to M7, a third of M7 free
     - 1,127 of 3,361 M7 tracks (33.5%) in 7 bands, open in the LEF
     - 33.5%
     - ``make check-m7``
     - met
   * - Throughput, cycles per instance x lanes
     - <= 32.4
     - 10.669 x 3 = 32.007
     - 32.007
     - testbench ``workload``
     - met
   * - Bypass latency
     - <= 7 cycles
     - 4
     - 4
     - testbench ``bypass``
     - met
   * - DRC, LVS
     - clean
     - 0 DRC markers judged (71 of 352 windows), LVS clean
     - same
     - sign-off, drc and lvs
     - met
   * - Equivalence
     - proved
     - proved against the synthesized patched RTL
     - proved
     - sign-off, equiv and rtl, ``make equivalence``
     - met
   * - Mutants, coverage
     - 85% and 70%, 90% lines and branches
     - 29 of 30, 20 of 20, 99.9% lines, 98.2% branches
     - same
     - sign-off, mutants and coverage
     - met

6.4 Power
---------

Power is taken from the routed netlist at the slow corner with the
testbench's own runs at 833 ps (``make check-power-routed
CHECK_VARIANT=grade``). Release 1.2.1's figures are its own runs at 889 ps
in this build (``make check-power-routed CHECK_VARIANT=metal``). The macro
figures are estimates from the SRAMs' typical-only views. The table gives
the three loads.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Load
     - Standard cells, grade
     - Standard cells, release 1.2.1
     - Macros, grade (estimate)
     - Macros, release 1.2.1
   * - Full (``test=workload``)
     - 23.574 mW
     - 23.364 mW
     - 3.454 mW
     - 3.310 mW
   * - Half (``test=half``)
     - 57.7% of full
     - 59.3% of full
     - 2.342 mW
     - 2.267 mW
   * - Idle (``test=idle``)
     - 8.7% of full
     - 11.6% of full
     - 1.160 mW
     - 1.160 mW

The grade draws about as much as the 1.125 GHz part at full load although
its clock is 6.7% faster, because its standard cells leak about half as
much (0.345 against 0.642 mW). It uses 530 SLVT cells where release 1.2.1
uses 6,582. A run of the same flow with stock SLVT repair (run
``grade_stock``) met 833 ps with 8,599 SLVT cells (12.3%), 0.766 mW of
leakage and 25.605 mW at full load, with half load at 58.9% and idle at
10.3% of it.

6.5 Open items and known weaknesses
-----------------------------------

- The 100 ps margin that section 9.7 of the specification keeps on macro
  read paths is not met. The grade has +72.8 ps from record macro 0 into
  lane 2 (releases 1.0 and 1.1: +66.8 and +85.9 ps). The figure is an
  estimate from the macros' typical-only views.
- Three inputs pass logic before their first register. They are the port
  paths with the least margin at 833 ps (+21.1, +33.6 and +58.8 ps), and
  the RTL is unchanged.
- The grade reads ID 0x49435502 as release 1.2.1 does, so software cannot
  tell the two parts apart by ID.
- The SRAM macros have typical-only views, DRC ran on 71 of 352 windows,
  and power comes from zero-delay activity, as for release 1.2.1.
- The grade's hand-off SDC files set ``ICU_GRADE`` at their head. A timing
  session that reads both parts' constraints must set it again before it
  reads release 1.2.1's (integration notes, section 10.5).

7. Release 1.4
==============

7.1 Change
----------

Release 1.4 is the 1.125 GHz part implemented anew from synthesis for lower
power, in release 1.2.1's outline and with its pins, RTL, function and ID
(specification, section 15, and review table, section 6). It takes the
grade's method at 889 ps: synthesis and the flow's repairs in RVT and LVT,
SLVT bought path by path after the tree (78 cells for 3.2 uW), SRAM clock
gates from the RTL at their pins, and release 1.2's spare cells as the last
stage. Three changes of its own reach the power targets. The tree is built
with a leaf slew aim of 60 ps, which took 1,387 buffers where the default
aim built 1,832 and cut the tree's power at idle by 45% in a trial. The
SRAM clock pins are kept off the tree while it is built, so each gate drives
its macro alone, and the flow stops if one does not. Every session of the
flow sees the macros' reads 1.5 times as late as their views give, which
keeps the read margin. A power recovery step was tried and changed no cell.
Its sign-off configuration is ``signoff/arlberg_icu-lowpower.toml``, and
``make lowpower`` builds it. The layout is drawn in
``runs/layout_lowpower.png``.

The runs are recorded in "Release 1.4 layout runs and the clock tree's slew
aim" and "Power from activity with the layout's delays".

7.2 Development runs
--------------------

The layout of run ``lowpower_4`` (final DEF 681bbb3f6d1f...) was signed off
whole (run ``signoff_lowpower_1``): 29 checks passed, and record failed
only because ``runs/signoff.csv`` had no row for the configuration yet. Run
``signoff_lowpower_record`` (``--record``, the checks that give figures)
wrote those rows. ``make checks CHECK_VARIANT=lowpower`` passed every check,
the power check with release 1.4's targets:

::

   power PASS: full 22.125 mW (limit 22.2 mW), half 57.3% (limit 58.5%), idle 9.4% (limit 10%), standard
     cells, slow corner, leakage 0.298 mW at idle (limit 0.35 mW), spare cells' leakage included (1.448 uW,
     0.49% of leakage); macros 3.310 / 2.267 / 1.160 mW at full, half and idle (idle limit 1.5 mW, each at
     most 3.310 / 2.267 / 1.160 mW)

The README's table gives every target with release 1.4's figure beside
release 1.2.1's and the grade's.

7.3 Release run
---------------

Release 1.4 is commit b7b7779. ``make signoff`` from a clean clone of it,
with an empty build folder and an empty HOME (run ``release_1_4``, record
"Clean-clone sign-off of release 1.4"), rebuilt releases 1.0 to 1.3 with
their five recorded final DEFs and release 1.4 with the DEF of run
``lowpower_4``, wrote the views of release 1.4 and of the grade (11 of 11
each), and gave SIGNOFF PASS for release 1.4 (30 checks, record 32 of 32)
and for the grade (30 checks, record 32 of 32), with checks PASS on both
layouts, in 82 minutes 45 seconds. ``make signoff-1.2.1``
gave SIGNOFF PASS for release 1.2.1 and checks PASS on its layout.

7.4 Open items and known weaknesses
-----------------------------------

- Full-load power has 0.075 mW in hand. The tree builder answers small
  changes of placement, and its trees drew 2.91 to 3.40 mW at full load
  over the runs, so a change to any stage may cost the target.
- The macro read margin is +92.1 ps on the flow's extraction, above release
  1.2.1's and under the 100 ps of section 9.7 of the specification.
- Power with the layout's delays does not count: no timed run passes the
  testbench, and the workload and half windows are sampled over 500 ns.
- Release 1.4 reads the same ID as release 1.2.1.
- The SRAM macros have typical-only views, DRC runs on 71 of 352
  windows, and power comes from zero-delay activity, as for release 1.2.1.
- Scan patterns must come from release 1.4's own netlist (integration
  notes, section 11.3).

7.5 Figures beside release 1.2.1
--------------------------------

The table gives every target with release 1.4's figure beside release
1.2.1's and the grade's, as the README gave them at release 1.4. Release
1.4's figures come from run ``lowpower_4``, its whole sign-off
``signoff_lowpower_1`` and ``make checks CHECK_VARIANT=lowpower``, release
1.2.1's from run ``release_1_2_1`` and the grade's from ``signoff_grade_1``.
Limits are the 1.125 GHz part's, with the grade's (G) and release 1.4's
(1.4) where they differ. (a) marks figures of ``make report-macro-margins``
on the flow's own extraction, and (b) power with the layout's delays, for
information. Macro figures are estimates from typical-only views.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Target
     - Limit
     - Release 1.4 (``lowpower_4``)
     - Release 1.2.1 (``release_1_2_1``)
     - 1.2 GHz grade (``signoff_grade_1``)
   * - Setup at SS with OCV
     - 889 ps (G 833 ps), slack >= 0
     - +32.6 ps
     - +10.8 ps
     - +16.4 ps
   * - Hold at FF; SRAM inputs
     - slack >= 0; >= 10 ps
     - +11.2 ps; +31.0 ps (a)
     - +12.6 ps; +35.6 ps
     - +13.3 ps; +22.8 ps
   * - Fabric clock, shift, crossings
     - 2.0 ns, 5 ns, one core period
     - met
     - met
     - met
   * - Port budgets; port register skew
     - 356/489/400 ps (G 334/458/375 ps), AHB-Lite 1.0 ns; 44.5 ps (G 41.7 ps)
     - met; 16.5 ps
     - met; 24.7 ps
     - met; 9.5 ps
   * - Slew, load, fanout
     - Liberty and SDC limits
     - none over
     - none over
     - none over
   * - Cycles per instance x lanes
     - <= 32.4
     - 32.007
     - 32.007
     - 32.007
   * - Bypass latency
     - <= 7 cycles
     - 4
     - 4
     - 4
   * - Lanes, cells after synthesis
     - 3 to 5, about 50,000
     - 3, 58,635
     - 3, 58,200
     - 3, 59,210
   * - Outline; utilization at start
     - 1.4:1, die <= 33,100 um2; 52%
     - 1.2.1's outline; 52.0%
     - 1.400:1, 33,043 um2; 51.8%
     - 1.2.1's outline
   * - Ports, pins, pin order (1.4, G)
     - as release 1.2.1
     - kept, LEF equal byte for byte
     -  
     - kept, LEF equal byte for byte
   * - Metal only on release 1.2 (1.2.1)
     - spares and metal
     -  
     - 9 spares, no cell changed
     -  
   * - Pin sides, macro orientation, keep-outs
     - specification, section 10
     - pass
     - pass
     - pass
   * - M7 left to the top
     - a third of the tracks
     - 33.5%
     - 33.5%
     - 33.5%
   * - Static IR drop per rail
     - <= 3%; G: share 1.73% VDD, 2.06% VSS
     - 0.77%, 0.83%
     - 0.74%, 0.81%
     - 0.92%, 1.01%
   * - SLVT share
     - <= 25% of cells
     - 0.6%
     - 9.3%
     - 0.7%
   * - Flops behind clock gates
     - >= 92%
     - 97.1%
     - 97.1%
     - 97.1%
   * - Standard cells, full load
     - reported; 1.4: <= 22.2 mW
     - 22.125 mW
     - 23.364 mW
     - 23.574 mW
   * - Standard-cell leakage at SS
     - reported; 1.4: <= 0.35 mW
     - 0.298 mW
     - 0.642 mW
     - 0.345 mW
   * - Half load / full load
     - <= 60% (1.4: 58.5%)
     - 57.3%
     - 59.3%
     - 57.7%
   * - Idle / full load
     - <= 15% (1.4: 10%)
     - 9.4%
     - 11.6%
     - 8.7%
   * - Macros, full, half and idle
     - idle <= 1.5 mW; 1.4: not above 1.2.1
     - 3.310, 2.267, 1.160 mW
     - 3.310, 2.267, 1.160 mW
     - 3.454, 2.342, 1.160 mW
   * - Power from timed activity (1.4)
     - reported
     - 26.228 mW, 57.1%, 7.9% (b)
     - 27.934 mW, 58.0%, 9.7% (b)
     - 27.247 mW, 57.7%, 7.6% (b)
   * - Macro read margin (reported)
     - 100 ps aimed at
     - +92.1 ps (a)
     - +85.8 ps; +81.7 ps (a)
     - +72.8 ps; +60.4 ps (a)
   * - Macro clock edges without access
     - none
     - 0 of 58,703
     - 0 of 58,703
     - 0 of 58,703
   * - Quiet lanes in idle and bypass
     - no operand gate open
     - 12 of 12 clean
     - 12 of 12 clean
     - 12 of 12 clean
   * - Unknown control output after reset
     - none
     - none
     - none
     - none
   * - Scan
     - 8 chains, shift at 200 MHz
     - patterns intact
     - patterns intact
     - patterns intact
   * - Spare cells
     - <= 20 um to a group, 1% to 2%, every type
     - 15.53 um, 1.75%
     - 17.36 um, 1.77%
     - 16.09 um, 1.88%
   * - DEPTH_BIAS reset, ID
     - 5, 0x49435502
     - as 1.2.1
     - as specified
     - ID as 1.2.1
   * - DRC, LVS
     - clean
     - clean
     - clean
     - clean
   * - Equivalence with the RTL
     - proved
     - proved
     - proved
     - proved
   * - Mutants caught; coverage
     - 85% of 30, 70% of 20; 90% lines, branches
     - 29 of 30, 20 of 20; 99.9%, 98.2%
     - 29 of 30, 20 of 20; 99.9%, 98.2%
     - as 1.2.1

8. Release 1.5
==============

8.1 Change
----------

Release 1.5 is the 1.125 GHz part in a die of 198.072 x 141.480 um
(28,023 um2), 15% under the 33,043 um2 of releases 1.0 to 1.4, so that the
chip's eight front ends give area back (specification, section 16, and
review table, section 7). It implements release 1.2.1's RTL as its patches
leave it, with release 1.2.1's function and ID, by release 1.4's flow, and
keeps release 1.4's ports on the same edges and in the same order. The
floorplan, pin, grid and band scripts derive every place from the core, so
the channels, pin rows, seven M7 bands of 148 tracks and the grid's M7
pads are computed anew for the smaller outline. The placement density
rises from 0.52 to 0.60, since the cells fill 49% of the free area at the
start where release 1.4's filled 40%. Its sign-off configuration is
``signoff/arlberg_icu_compact.toml``, with the compact limits and a frozen
table on release 1.4's ports and pin order, and ``make compact`` builds it.
The layout is drawn in ``runs/layout_compact.png`` and its placement
density in ``runs/density_compact.png``.

The run is recorded in "Release 1.5 layout in the compact outline".

8.2 Development runs
--------------------

The first floorplan (run ``compact_1``, final DEF b9c92195...) met every
target, and no second one was needed. Its whole sign-off
(``signoff_compact_1``) passed 29 checks, and record failed only because
``runs/signoff.csv`` had no rows for the configuration. Run
``signoff_compact_record`` (``--record``, the checks that give figures)
wrote them. ``make checks CHECK_VARIANT=compact`` passed every check, the
power check with release 1.4's targets:

::

   power PASS: full 22.061 mW (limit 22.2 mW), half 56.6% (limit 58.5%), idle 8.1% (limit 10%), standard
     cells, slow corner, leakage 0.324 mW at idle (limit 0.35 mW), spare cells' leakage included (1.222 uW,
     0.38% of leakage); macros 3.310 / 2.267 / 1.160 mW at full, half and idle

The grade, release 1.4 and release 1.5 were rebuilt after the SRAM gate's
cell name moved into the flow settings, to the same three DEFs.

8.3 Release run
---------------

Release 1.5 is commit 4344b9e. ``make signoff`` from a clean clone of it,
with an empty build folder and an empty HOME (run ``release_1_5``, record
"Clean-clone sign-off of release 1.5"), rebuilt releases 1.0 to 1.4 with
their six recorded final DEFs and release 1.5 with the DEF of run
``compact_1``, wrote the views of releases 1.5 and 1.4 and of the grade (11
of 11 each), and gave SIGNOFF PASS for release 1.5, release 1.4 and the
grade (30 checks each, record 32 of 32), with checks PASS on the three
layouts, in 111 minutes 49 seconds. ``make ci`` passed 11 of 11 steps from
a clean clone with an empty HOME in 14 minutes 14 seconds.

8.4 Open items and known weaknesses
-----------------------------------

- Global routing is fuller than in release 1.4. The cells and wires of the
  record column cross record macros 1 and 2 on M6 or pass below the record
  row, which lost all 12.15 um of the core's height. The tightest area
  (121%) lies over macro 2's pin edge and 8.4% of the die is above what
  detailed routing can fill (3.0% in release 1.4). Detailed routing ends
  clean, but a change that adds wires there may not.
- The clock tree is one level deeper (407 to 435 ps in the flow against 348
  to 379 ps), setup falls from +32.6 to +18.1 ps, and the block's outputs
  leave 48 ps less outside at SS.
- The macro read margin is +100.2 ps on sign-off's extraction, 0.2 ps over
  the 100 ps of section 9.7 of the specification. Release 1.4 reads
  +102.7 ps on the same basis, against +92.1 ps on the flow's extraction.
- Full-load power has 0.139 mW in hand and leakage 0.026 mW. The tree
  builder answers small changes of placement, so a change to any stage may
  cost either target.
- Power with the layout's delays does not count, as for release 1.4
  (26.342 mW timed against 22.013 mW).
- Release 1.5 reads the same ID as releases 1.2.1 and 1.4. The SRAM macros
  have typical-only views, DRC runs on 60 of the die's 300 windows, and
  power comes from zero-delay activity.
- Scan patterns must come from release 1.5's own netlist (integration
  notes, section 12.4).

9. Release 1.6
==============

9.1 Change
----------

Release 1.6 is release 1.5 with the 256 instance records stored in one
256x256 macro and one 256x128 macro in place of three 256x128 macros, so
that each block carries eight macros instead of nine (specification,
section 17, and review table, section 8). Rows 0 and 1 of a record go into
one word of the wide macro, row 0 waiting in a gated 128-bit held row until
row 1 arrives, and row 2 into the 256x128 macro. The RTL is release 1.2.1's
with one patch, ``eco/wide_record.patch``, on the record buffer, a wrapper
of its own for the wide macro and the record buffer's instance, with
release 1.2.1's function, ID and DEPTH_BIAS reset. A side-by-side
simulation of releases 1.2.1 and 1.6 (``make side-by-side``) compares every
output port in every cycle. The flow is release 1.5's in release 1.5's
outline and pins, with the record row laid out anew: the wide macro faces
the lanes, a 12 um column keeps its south-east corner out of M7 band 2, two
placement regions hold the input register at its pins and the held row at
the wide macro's write pins, and the column is a soft blockage. Its
sign-off configuration is ``signoff/arlberg_icu_wide_record.toml``, with
the wide-record limits and a frozen table on release 1.5's ports, pins, pin
order and outline, and ``make wide_record`` builds it. The layout is drawn
in ``runs/layout_wide_record.png`` and its placement density in
``runs/density_wide_record.png``.

The runs are recorded in "Release 1.6 layouts with the wide record store"
and "Mutants of release 1.6's record store".

9.2 Development runs
--------------------

The plan's floorplan (run ``wide_record_1``) signed off in 29 checks but
left one overflowing track in global routing, at the wide macro's
south-east corner under M7 band 2. A 12 um column moved the corner out of
the band. The review then found the held row without a clock gate (W-1)
and the input register placed up to 116 um from its pins (W-2). With the
gate added, two placement regions and the column kept free of placed logic
(run ``wide_record_t8``), the global route had no overflowing track again.
Its release variant ``wide_record_3`` failed sign-off's crossing check,
because scan chain 7's fabric part ended on a synchronizer's first stage in
front of the lockup latch, and the stitching now avoids that. Run
``wide_record_4`` (final DEF 3c2aaccb...) is the release layout. Its whole
sign-off ``signoff_wide_record_4`` ran with ``--record`` and wrote the
configuration's rows in ``runs/signoff.csv``. The earlier releases were
rebuilt after each change to the floorplan and scan scripts, to the seven
recorded DEFs.

9.3 Release run
---------------

Release 1.6 is commit d52852e. ``make signoff`` from a clean clone of it,
with an empty build folder and an empty HOME (run ``release_1_6``, record
"Clean-clone sign-off of release 1.6"), rebuilt releases 1.0 to 1.5 with
their seven recorded final DEFs and release 1.6 with the DEF of run
``wide_record_4``, wrote the views of releases 1.6 and 1.5 and of the grade
(11 of 11 each, release 1.6's LEF pins equal to release 1.5's), and gave
SIGNOFF PASS for release 1.6, release 1.5 and the grade (30 checks each,
record 32 of 32), with checks PASS on the three layouts, in 103 minutes 13 seconds.
``make ci`` passed 13 of 13 steps from a clean clone with an empty HOME in
10 minutes 53 seconds.

9.4 Open items and known weaknesses
-----------------------------------

- The macro power figures are estimates from the kit's views, whose macros
  draw the same energy per access at every size. A real 256x256 macro
  would draw about twice a 256x128's energy per access, and the record
  store would then cost about what three 256x128 macros cost (specification,
  section 17.6).
- Half-load power is 57.8% of full load against the 58.5% target, 0.7 points
  in hand, since full load fell more than half load.
- The floorplan check does not report the distance from each pin to its
  register. The input register's region holds it within 33 um of its pins,
  against 29 um in release 1.5, and a change of the region's box would go
  unnoticed by the checks.
- The side-by-side simulation does not cover scan shift, starts both
  designs from unknown state rather than from a random one, and runs at the
  889 ps period with two fabric phases only. Scan shift is covered by the
  scan check on the routed netlist.
- Three mutants of the record store change no port (an extra wide write in
  a read cycle, twice, and the wide macro's gate held open). Only the
  side-by-side simulation's access and clock-edge checks catch them.
- ``scan_in[7]`` needs its data 450 ps before the fabric clock at SS, where
  release 1.5 needed 120 ps (integration notes, section 13.3).
- Power with the layout's delays does not count, as for releases 1.4 and
  1.5. The SRAM macros have typical-only views, DRC runs on 60 of the die's
  300 windows, and power comes from zero-delay activity. Release 1.6 reads
  the same ID as releases 1.2.1, 1.4 and 1.5.
- Scan patterns must come from release 1.6's own netlist.

9.5 Figures of release 1.4
--------------------------

The table gives every target with release 1.4's figure beside release
1.5's, as the README gave them at release 1.5. Release 1.4's figures come
from run ``lowpower_4``, its whole sign-off ``signoff_lowpower_1`` and
``make checks CHECK_VARIANT=lowpower``, release 1.5's from run
``compact_1``, ``signoff_compact_1`` and ``make checks
CHECK_VARIANT=compact``. Limits are the 1.125 GHz part's, with release
1.4's (1.4), release 1.5's (1.5) and the grade's (G) where they differ.
(s) marks figures of ``make report-macro-margins`` on a sign-off run's
layout and extraction, (a) on the flow's own extraction, and (b) power
with the layout's delays, for information. Macro figures are estimates
from typical-only views. Release 1.4's whole sign-off and checks run by
``make signoff-1.4``.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Target
     - Limit
     - Release 1.4 (``lowpower_4``)
     - Release 1.5 (``compact_1``)
   * - Die; ratio
     - <= 33,100 um2 (1.5: <= 28,100 um2); 1.4:1
     - 33,043 um2; 1.400:1
     - 28,023 um2; 1.400:1
   * - Utilization at start, placed, after tree, routed
     - 52% at start (1.5: 61.6% planned); the rest reported
     - 52.0%, 57.0%, 57.9%, 59.2%
     - 61.6%, 67.4%, 68.4%, 69.8%
   * - Setup at SS with OCV
     - 889 ps (G 833 ps), slack >= 0
     - +32.6 ps
     - +18.1 ps
   * - Hold at FF; SRAM inputs
     - slack >= 0; >= 10 ps
     - +11.2 ps; +28.1 ps (s), +31.0 ps (a)
     - +13.3 ps; +28.5 ps (s), +33.0 ps (a)
   * - Fabric clock, shift, crossings
     - 2.0 ns, 5 ns, one core period
     - met
     - met
   * - Port budgets; port register skew
     - 356/489/400 ps (G 334/458/375 ps), AHB-Lite 1.0 ns; 44.5 ps (G 41.7 ps)
     - met; 16.5 ps
     - met; 10.0 ps
   * - Slew, load, fanout
     - Liberty and SDC limits
     - none over
     - none over
   * - Cycles per instance x lanes
     - <= 32.4
     - 32.007
     - 32.007
   * - Bypass latency
     - <= 7 cycles
     - 4
     - 4
   * - Lanes, cells after synthesis
     - 3 to 5, about 50,000
     - 3, 58,635
     - 3, 58,635
   * - Ports, pin order (1.5); pins and outline (1.4, G)
     - 1.5: as release 1.4; 1.4, G: as release 1.2.1
     - kept, LEF equal byte for byte
     - kept, new coordinates
   * - Pin sides, macro orientation, keep-outs
     - specification, sections 10 and 16
     - pass
     - pass
   * - M7 left to the top
     - a third of the tracks
     - 33.5%
     - 33.5%
   * - Static IR drop per rail
     - <= 3%
     - 0.77%, 0.83%
     - 0.94%, 0.92%
   * - Global route: usage, overflow, over-full die
     - reported
     - 26.6%, 3 tracks, 3.0%
     - 32.1%, 8 tracks, 8.4%
   * - SLVT share
     - <= 25% of cells
     - 0.6%
     - 0.4%
   * - Flops behind clock gates
     - >= 92%
     - 97.1%
     - 97.1%
   * - Standard cells, full load
     - reported; 1.4, 1.5: <= 22.2 mW
     - 22.125 mW
     - 22.061 mW
   * - Standard-cell leakage at SS, idle
     - reported; 1.4, 1.5: <= 0.35 mW
     - 0.298 mW
     - 0.324 mW
   * - Half load / full load
     - <= 60% (1.4, 1.5: 58.5%)
     - 57.3%
     - 56.6%
   * - Idle / full load
     - <= 15% (1.4, 1.5: 10%)
     - 9.4%
     - 8.1%
   * - Macros, full, half and idle
     - idle <= 1.5 mW; 1.4, 1.5: not above 1.2.1
     - 3.310, 2.267, 1.160 mW
     - 3.310, 2.267, 1.160 mW
   * - Power from timed activity
     - reported (b)
     - 26.228 mW, 57.1%, 7.9%
     - 26.342 mW, 56.2%, 6.8%
   * - Macro read margin
     - 100 ps aimed at
     - +102.7 ps (s), +92.1 ps (a)
     - +100.2 ps (s), +88.6 ps (a)
   * - Macro clock edges without access
     - none
     - 0 of 58,703
     - 0 of 58,703
   * - Quiet lanes in idle and bypass
     - no operand gate open
     - 12 of 12 clean
     - 12 of 12 clean
   * - Unknown control output after reset
     - none
     - none
     - none
   * - Scan
     - 8 chains, shift at 200 MHz
     - patterns intact
     - patterns intact
   * - Spare cells
     - <= 20 um to a group, 1% to 2%, every type
     - 15.53 um, 1.75%
     - 16.69 um, 1.53%
   * - DEPTH_BIAS reset, ID
     - 5, 0x49435502
     - as 1.2.1
     - as 1.2.1
   * - DRC, LVS
     - clean
     - clean
     - clean
   * - Equivalence with the RTL
     - proved
     - proved
     - proved
   * - Mutants caught; coverage
     - 85% of 30, 70% of 20; 90% lines, branches
     - 29 of 30, 20 of 20; 99.9%, 98.2%
     - 29 of 30, 20 of 20; 99.9%, 98.2%

10. Release 1.6.1
=================

10.1 Change
-----------

Release 1.6.1 is release 1.6 laid out anew from synthesis with release
1.6's flow, floorplan, outline and pins. Lane program operation 9 forms
zmin's Newton error against 1 + 2^-12, so that s / zmin is an upper bound
and the Hi-Z test's depth D a lower bound of the exact depth (specification,
sections 3.2 and 13.1). With the reset DEPTH_BIAS of 5, releases 1.0 to
1.6 could cull a visible instance where ``far`` is less than about ten
times ``near``. The design's assertions are off while ``test_mode`` is 1,
which changes no netlist, and the testbench gains the ``scan_entry`` test,
which enters scan shift with draws in flight. The change is in ``rtl/``,
the model and the bench's vectors, and ``eco/scan_entry.patch`` adds the
test to the testbench copy. ``make wide_record`` builds the layout, and its
sign-off configuration stays ``signoff/arlberg_icu_wide_record.toml``, with
its frozen table now on release 1.6's ports, pins, pin order and outline.
``make ci`` places and checks this layout, and ``make signoff`` builds it
alone, with release 1.6 rebuilt from commit d52852e as the frozen start.
ID reads 0x49435502, as in releases 1.2.1 to 1.6.

The runs are recorded in "Release 1.6.1 with the Hi-Z depth as a lower
bound".

10.2 Development runs
---------------------

Run ``depth_bound_1`` (final DEF 9f442e5e...) is the release layout. Its
whole sign-off ``signoff_depth_bound_1`` gave SIGNOFF PASS in 29 checks and
wrote the configuration's rows in ``runs/signoff.csv`` with ``--record``,
and ``make checks CHECK_VARIANT=wide_record`` passed once the views were
written and the quiet-lane check left the shift test out.

10.3 Release run
----------------

Release 1.6.1 is commit 2352463. ``make signoff`` from a clean clone of
it, with an empty build folder and an empty HOME (run ``release_1_6_1``,
record "Clean-clone sign-off of release 1.6.1"), rebuilt release 1.6 from
commit d52852e with its recorded DEF, built release 1.6.1 with the DEF of
run ``depth_bound_1``, wrote its views (11 of 11) and pictures, and gave
SIGNOFF PASS (30 checks, record 32 of 32) and checks PASS in 36 minutes 57
seconds. ``make ci`` passed 8 of 8 steps from a clean clone in 9 minutes
17 seconds.

10.4 Open items and known weaknesses
------------------------------------

- A box whose depth terms lie thousands of times its zmin from its object's
  origin can still be culled at the reset bias, through the rounding of
  zmin in operations 0 to 7 (specification, section 13.1). The bound holds
  for terms below 50 times zmin.
- The quiet-lane checkers have no ``test_mode`` input, so the quiet-lane
  check leaves the ``scan_entry`` test out.
- No mutant of the sign-off's draw fell on the changed operand select. The
  bench runs that carry the example fail on the old lanes.
- SRAM input hold is +21.0 ps on the sign-off's extraction, against
  +33.7 ps in release 1.6, and full-load power 21.857 mW, 0.34 mW under the
  target.
- Core inputs need 21 ps more hold at FF than in release 1.6 (integration
  notes, section 14), and ``scan_in[7]`` 50 ps of setup in place of 450 ps.
- The other weaknesses of release 1.6 (section 9.4) stand, power with the
  layout's delays was not run for this layout, and the ID does not tell
  release 1.6.1 from releases 1.2.1 to 1.6.

10.5 Figures at release 1.6
---------------------------

The table gives every target with the figures of release 1.6, release 1.5
and the grade, as the README gave them at release 1.6. The runs are named
in the heading of each column. (s) marks figures of ``make
report-macro-margins`` on a sign-off run's layout and extraction, (a) on
the flow's own extraction, and (b) power with the layout's delays, for
information. Macro figures are estimates from typical-only views.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Target
     - Limit
     - Release 1.6 (``wide_record_4``)
     - Release 1.5 (``compact_1``)
     - 1.2 GHz grade (``signoff_grade_1``)
   * - Die; ratio
     - <= 33,100 um2 (1.5, 1.6: <= 28,100 um2); 1.4:1
     - 28,023 um2; 1.400:1
     - 28,023 um2; 1.400:1
     - 33,043 um2; 1.400:1
   * - Utilization at start, placed, after tree, routed
     - 52% at start (1.5: 61.6%, 1.6: 61.8% planned); the rest reported
     - 61.8%, 67.7%, 69.1%, 71.2%
     - 61.6%, 67.4%, 68.4%, 69.8%
     - 52.1%, 57.2%, 58.2%, 59.6%
   * - Setup at SS with OCV
     - 889 ps (G 833 ps), slack >= 0
     - +32.6 ps
     - +18.1 ps
     - +16.4 ps
   * - Hold at FF; SRAM inputs
     - slack >= 0; >= 10 ps
     - +13.2 ps; +33.7 ps (s), +37.3 ps (a)
     - +13.3 ps; +28.5 ps (s), +33.0 ps (a)
     - +13.3 ps; +22.8 ps
   * - Fabric clock, shift, crossings
     - 2.0 ns, 5 ns, one core period
     - met
     - met
     - met
   * - Port budgets; port register skew
     - 356/489/400 ps (G 334/458/375 ps), AHB-Lite 1.0 ns; 44.5 ps (G
       41.7 ps)
     - met; 8.0 ps
     - met; 10.0 ps
     - met; 9.5 ps
   * - Slew, load, fanout
     - Liberty and SDC limits
     - none over
     - none over
     - none over
   * - Cycles per instance x lanes
     - <= 32.4
     - 32.007
     - 32.007
     - 32.007
   * - Bypass latency
     - <= 7 cycles
     - 4
     - 4
     - 4
   * - Lanes, cells after synthesis
     - 3 to 5, about 50,000
     - 3, 59,758
     - 3, 58,635
     - 3, 59,210
   * - Ports, pin order (1.5); ports, pins, pin order, outline (1.6);
       pins and outline (1.4, G)
     - 1.5: as release 1.4; 1.6: as release 1.5; G: as release 1.2.1
     - kept, LEF pins equal release 1.5's
     - kept, new coordinates
     - kept, LEF equal byte for byte
   * - Pin sides, macro orientation, keep-outs
     - specification, sections 10, 16 and 17
     - pass
     - pass
     - pass
   * - M7 left to the top
     - a third of the tracks
     - 33.5%
     - 33.5%
     - 33.5%
   * - Static IR drop per rail
     - <= 3%
     - 0.97%, 1.08%
     - 0.94%, 0.92%
     - 0.92%, 1.01%
   * - Global route: usage, overflow, over-full die
     - 1.6: no overflowing track; the rest reported
     - 29.7%, 0 tracks, 3.4%
     - 32.1%, 8 tracks, 8.4%
     - not recorded
   * - SLVT share
     - <= 25% of cells
     - 0.5%
     - 0.4%
     - 0.7%
   * - Flops behind clock gates
     - >= 92%
     - 97.1%
     - 97.1%
     - 97.1%
   * - Standard cells, full load
     - reported; 1.4 to 1.6: <= 22.2 mW
     - 21.401 mW
     - 22.061 mW
     - 23.574 mW
   * - Standard-cell leakage at SS, idle
     - reported; 1.4 to 1.6: <= 0.35 mW
     - 0.292 mW
     - 0.324 mW
     - 0.345 mW
   * - Half load / full load
     - <= 60% (1.4 to 1.6: 58.5%)
     - 57.8%
     - 56.6%
     - 57.7%
   * - Idle / full load
     - <= 15% (1.4 to 1.6: 10%)
     - 8.4%
     - 8.1%
     - 8.7%
   * - Macros, full, half and idle
     - idle <= 1.5 mW; 1.4, 1.5: not above 1.2.1; 1.6: not above 1.5
     - 2.627, 1.851, 1.031 mW
     - 3.310, 2.267, 1.160 mW
     - 3.454, 2.342, 1.160 mW
   * - Power from timed activity
     - reported (b)
     - 25.602 mW, 57.4%, 7.0%
     - 26.342 mW, 56.2%, 6.8%
     - 27.247 mW, 57.7%, 7.6%
   * - Macro read margin
     - 100 ps aimed at
     - +118.2 ps (s), +114.4 ps (a)
     - +100.2 ps (s), +88.6 ps (a)
     - +72.8 ps; +60.4 ps (a)
   * - Port behaviour against release 1.2.1
     - 1.6: equal in every cycle
     - equal in 974,652 cycles (``make side-by-side``)
     - same RTL
     - same RTL
   * - Macro clock edges without access
     - none
     - 0 of 44,263
     - 0 of 58,703
     - 0 of 58,703
   * - Quiet lanes in idle and bypass
     - no operand gate open
     - 12 of 12 clean
     - 12 of 12 clean
     - 12 of 12 clean
   * - Unknown control output after reset
     - none
     - none
     - none
     - none
   * - Scan
     - 8 chains, shift at 200 MHz
     - patterns intact
     - patterns intact
     - patterns intact
   * - Spare cells
     - <= 20 um to a group, 1% to 2%, every type
     - 16.15 um, 1.38%
     - 16.69 um, 1.53%
     - 16.09 um, 1.88%
   * - DEPTH_BIAS reset, ID
     - 5, 0x49435502
     - as 1.2.1
     - as 1.2.1
     - ID as 1.2.1
   * - DRC, LVS
     - clean
     - clean
     - clean
     - clean
   * - Equivalence with the RTL
     - proved
     - proved
     - proved
     - proved
   * - Mutants caught; coverage
     - 85% of 30, 70% of 20; 90% lines, branches
     - 29 of 30 (the survivor as in release 1.1), 20 of 20, and 15 of 15
       of the record store's own; 99.9%, 98.2%
     - 29 of 30, 20 of 20; 99.9%, 98.2%
     - as 1.2.1

11. Release 1.6.2
=================

11.1 Change
-----------

Release 1.6.2 is release 1.6 laid out anew from synthesis with release
1.6's flow, floorplan, outline and pins. The draw table widens each
header's half-extents by at least 2^-21 (``|ck|`` + ek) as it takes them,
which covers the rounding of lane operations 0 to 7, so that the Hi-Z
test's depth D is a lower bound of the exact depth for a box at any
distance from its object's origin (specification, sections 3.4 and 13.1).
Release 1.6.1 held that bound only where the box's depth terms were below
50 times its nearest depth, and culled a box 6,839 units from its origin
at the reset bias. The lane program, the cycles per instance and the bypass
latency are unchanged. The change is in ``rtl/``, the model and the bench's
vectors, and the bench's ``depth_bias_reset`` test gains the far-origin
case through ``eco/depth_bias_reset.patch``. The quiet-lane checkers take
``test_mode``, and the quiet-lane check runs every bench run again,
``scan_entry`` included. ``make wide_record`` builds the layout, its
sign-off configuration stays ``signoff/arlberg_icu_wide_record.toml``,
frozen on release 1.6's ports, pins, pin order and outline, and ``make
signoff`` rebuilds release 1.6 from commit d52852e as the frozen start.
ID reads 0x49435502, as in releases 1.2.1 to 1.6.1.

The runs are recorded in "Release 1.6.2 with widened half-extents".

11.2 Development runs
---------------------

Runs ``widening_1`` and ``widening_2`` laid out two earlier forms of the
widening. The first failed the power check at half load and idle, and the
second passed it with leakage 4 uW under the limit. Run ``widening_3``
(final DEF 0476a87e...) is the release layout. Its whole sign-off
``signoff_widening_3`` gave SIGNOFF PASS in 29 checks and wrote the
configuration's rows in ``runs/signoff.csv`` with ``--record``, and ``make
checks CHECK_VARIANT=wide_record`` passed.

11.3 Release run
----------------

Release 1.6.2 is commit aa3e564. ``make signoff`` from a clean clone of
it, with an empty build folder and an empty HOME (run ``release_1_6_2``,
record "Clean-clone sign-off of release 1.6.2"), rebuilt release 1.6 from
commit d52852e with its recorded DEF, built release 1.6.2 with the DEF of
run ``widening_3``, wrote its views (11 of 11) and pictures, and gave
SIGNOFF PASS (30 checks, record 32 of 32) and checks PASS in 39 minutes 46
seconds. ``make ci`` passed 8 of 8 steps from a clean clone in 11 minutes
36 seconds.

11.4 Open items and known weaknesses
------------------------------------

- Mutant 20 of the sign-off's draw survives. It is equivalent to the
  design: bit 7 of the widening's gap reaches the step's mask only where
  the mask is not used, which a SAT proof of the function confirmed.
- The read margin of the macros is +106.5 ps on the sign-off's extraction
  and +97.0 ps on the flow's own, 3 ps short of the 100 ps of
  specification, section 9.7. Leakage is 0.336 mW against 0.35 mW, and
  setup +17.6 ps against +30.0 ps in release 1.6.1.
- ``in_ready`` leaves the top 166 ps at SS in place of 233 ps (integration
  notes, section 15).
- A box far from its origin loses part of its Hi-Z test: from 31,623 to
  100,000 zmin, 266 of 633 of the model test's boxes reach it, against 626
  without the widening.
- Release 1.6.2 culls visible instances where the lanes flush a sum of
  operations 0 to 5 or a stored half-extent, where a half-extent is -0 or
  negative, and where qn is zero (section 12.1).
- Power with the layout's delays was not run for this layout, the weaknesses
  of release 1.6 (section 9.4) stand, and the ID does not tell release 1.6.2
  from releases 1.2.1 to 1.6.1.

12. Release 1.6.3
=================

12.1 Change
-----------

Release 1.6.3 is release 1.6 laid out anew from synthesis with release
1.6's flow, floorplan, outline and pins. The Hi-Z test's depth D stays a
lower bound of the exact depth where the lanes flush a value to zero. The
draw table stores each half-extent positive and never below 2^-126, and
the Hi-Z test passes an instance whose zmin lies below 2^-100 or whose qn
is zero (specification, sections 3.2, 3.4, 6.4 and 13.1). Release 1.6.2
culled visible instances in five such cases: a sum of operations 0 to 5
flushed near 1e-35, a stored half-extent left subnormal under transform
columns near 2^125, a half-extent of -0, which its widening made more
negative, and a zero qn beyond 2^126 or at a small s. The lanes pass qn's
exponent beside their results, and the cull unit registers it. The lane
program, the cycles per instance and the bypass latency are unchanged. The
change is in ``rtl/``, the model and the bench's vectors, and the bench's
``depth_bias_reset`` test gains the five cases through
``eco/depth_bias_reset.patch``. The project's floorplan hook sets the
flow's dont-use list before the stock floorplan repair, which had put SLVT
cells in. ``make wide_record`` builds the layout, its sign-off
configuration stays ``signoff/arlberg_icu_wide_record.toml``, frozen on
release 1.6's ports, pins, pin order and outline, and ``make signoff``
rebuilds release 1.6 from commit d52852e as the frozen start. ID reads
0x49435502, as in releases 1.2.1 to 1.6.2.

The runs are recorded in "Release 1.6.3 with the depth bound kept through
flushes".

12.2 Development runs
---------------------

Run ``flush_1`` laid out the first mend, without the check of qn, and
failed the power check on leakage (0.404 mW) and the spare-cell check (one
flop 21.01 um from its group). Run ``flush_2`` took the delivered RTL and
failed on leakage by 2 uW. Run ``flush_3`` (final DEF d9d5ad1b...), with
the dont-use list set before the floorplan repair, is the release layout.
Its whole sign-off ``signoff_flush_3`` gave SIGNOFF PASS and wrote the
configuration's rows in ``runs/signoff.csv`` with ``--record``, and ``make
checks CHECK_VARIANT=wide_record`` passed.

12.3 Release run
----------------

Release 1.6.3 is commit dc96f4e. ``make signoff`` from a clean clone of
it, with an empty build folder and an empty HOME (run ``release_1_6_3``,
record "Clean-clone sign-off of release 1.6.3"), rebuilt release 1.6 from
commit d52852e with its recorded DEF, built release 1.6.3 with the DEF of
run ``flush_3``, wrote its views (11 of 11) and pictures, and gave SIGNOFF
PASS (30 checks, record 32 of 32) and checks PASS in 44 minutes 32
seconds. ``make ci`` passed 8 of 8 steps from a clean clone in 12 minutes
53 seconds.

12.4 Open items and known weaknesses
------------------------------------

- The exact box of the depth rule is the one that the lanes read, with a
  subnormal word as zero and each half-extent by its magnitude, so a
  subnormal centre or transform word under a word near the top of the
  range is not covered. The rule is stated for s > 0 and Bs <= 0, and a
  random probe found visible instances culled with s < 0.
- An instance whose zmin lies below 2^-100 or whose qn is zero never takes
  the Hi-Z test, and a stored half-extent of 2^-126 under columns above
  about 2^90 makes most such boxes cross the near plane.
- The frustum rules act on the lanes' zmin and zmax, so a box within
  rounding of a plane can be culled by them although its exact box touches
  the frustum (532 of 5.1 million probe boxes).
- Mutant 24 of the sign-off's draw survives. It is release 1.6.2's
  equivalent mutant (bit 7 of the widening's gap), which sign-off's own
  proof does not decide. The read margin of the macros is +103.3 ps on the
  sign-off's extraction and +93.7 ps on the flow's own, 6 ps short of the
  100 ps of specification, section 9.7.
- Power with the layout's delays was not run for this layout, the weaknesses
  of release 1.6 (section 9.4) stand, and the ID does not tell release 1.6.3
  from releases 1.2.1 to 1.6.2.

12.5 Figures of release 1.6.1
-----------------------------

The table gives every target with the figures of release 1.6.1 (run
``depth_bound_1``, its sign-off and checks), as the README gave them at
release 1.6.2. (s) marks figures of ``make report-macro-margins`` on a
sign-off run's layout and extraction and (a) on the flow's own extraction.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Target
     - Limit
     - Release 1.6.1 (``depth_bound_1``)
   * - Die; ratio
     - <= 28,100 um2; 1.4:1
     - 28,023 um2; 1.400:1
   * - Utilization at start, placed, after tree, routed
     - 61.8% planned at start; the rest reported
     - 61.6%, 67.5%, 68.8%, 70.3%
   * - Setup at SS with OCV
     - 889 ps, slack >= 0
     - +30.0 ps
   * - Hold at FF; SRAM inputs
     - slack >= 0; >= 10 ps
     - +10.9 ps; +21.0 ps (s), +25.5 ps (a)
   * - Fabric clock, shift, crossings
     - 2.0 ns, 5 ns, one core period
     - met
   * - Port budgets; port register skew
     - 356/489/400 ps, AHB-Lite 1.0 ns; 44.5 ps
     - met; 14.9 ps
   * - Slew, load, fanout
     - Liberty and SDC limits
     - none over
   * - Cycles per instance x lanes
     - <= 32.4
     - 32.007
   * - Bypass latency
     - <= 7 cycles
     - 4
   * - Lanes, cells after synthesis
     - 3 to 5, about 50,000
     - 3, 58,854
   * - Ports, pins, pin order, outline
     - as release 1.6
     - kept (frozen, 0 changes)
   * - Pin sides, macro orientation, keep-outs
     - specification, sections 10, 16 and 17
     - pass
   * - M7 left to the top
     - a third of the tracks
     - 33.5%
   * - Static IR drop per rail
     - <= 3%
     - 0.93%, 1.14%
   * - Global route: usage, overflow, over-full die
     - no overflowing track; the rest reported
     - 29.2%, 0 tracks, 4.1%
   * - SLVT share
     - <= 25% of cells
     - 0.4%
   * - Flops behind clock gates
     - >= 92%
     - 97.1%
   * - Standard cells, full load
     - <= 22.2 mW
     - 21.857 mW
   * - Standard-cell leakage at SS, idle
     - <= 0.35 mW
     - 0.307 mW
   * - Half load / full load
     - <= 58.5%
     - 56.7%
   * - Idle / full load
     - <= 10%
     - 8.8%
   * - Macros, full, half and idle
     - idle <= 1.5 mW; not above release 1.5
     - 2.627, 1.851, 1.031 mW
   * - Macro read margin
     - 100 ps aimed at
     - +124.1 ps (s), +117.6 ps (a)
   * - Hi-Z depth against the exact depth
     - never culls a visible instance at DEPTH_BIAS 5 to 65,535
     - culled a box 6,839 units from its origin (D 1988, texels 1982)
   * - Port behaviour against release 1.2.1's record store
     - equal in every cycle
     - equal in 1,005,087 cycles
   * - Macro clock edges without access
     - none
     - 0 of 44,263
   * - Quiet lanes in idle and bypass
     - no operand gate open
     - 12 of 12 clean (shift test left out)
   * - Unknown control output after reset
     - none
     - none
   * - Scan
     - 8 chains, shift at 200 MHz
     - patterns intact
   * - Assertions in scan shift with draws in flight
     - none fires
     - none
   * - Spare cells
     - <= 20 um to a group, 1% to 2%, every type
     - 15.79 um, 1.50%
   * - DEPTH_BIAS reset, ID
     - 5, 0x49435502
     - as 1.2.1
   * - DRC, LVS
     - clean
     - clean
   * - Equivalence with the RTL
     - proved
     - proved
   * - Mutants caught; coverage
     - 85% of 30, 70% of 20; 90% lines, branches
     - 29 of 30, 20 of 20, 15 of 15; 99.9%, 99.8%
