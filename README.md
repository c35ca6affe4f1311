# Arlberg-ICU

Arlberg-ICU is the instanced-draw cull prepass of a desktop GPU's geometry
front end. It takes draw headers and per-instance object-to-view transforms
from the fetch unit, computes a conservative screen rectangle and nearest
depth for every instance in three FP32 FMA lanes, culls instances outside the
view frustum or behind a 16-bit max-depth pyramid, and sends the surviving
instance IDs in order to attribute fetch. Fully visible draws bypass the
lanes. Settings and counters are reached over AHB-Lite. The block is
hardened flat on ASAP7 at 1.125 GHz with nine SRAM macros and is signed off
at the slow corner (SS, 0.63 V, 100 C). A 1.2 GHz speed grade of the
same block in the same outline, release 1.3, has a section of its own
below.

![Layout](runs/layout.png)

## Status

**Release 1.2.1 is commit 5bd47e5, and the 1.2 GHz grade, release 1.3,
is commit f54063f (see its section).** It is a revision of the metal
layers alone on release 1.2, which added 1,261 spare cells in 97 groups to
the base layers of release 1.1. Release 1.2.1 makes DEPTH_BIAS and the core's
copy of the settings reset to 5 instead of 0, and ID read 0x49435502.
With a bias of 0 out of reset the Hi-Z test culls visible instances close
to the near plane once a pyramid is loaded (specification, section 13;
review table, row DR-18; the model test
`test_hiz_culls_visible_instance_without_depth_bias`). The revision uses
nine spares and changes the metal layers M1 to M6 and the vias V1 to V5
(eleven masks). No cell is added, removed, moved or resized, fill
included. Run records: `runs/spares_1.rst`, `runs/spares_2.rst` and
`runs/metal_1.rst`.

`make signoff` from a clean clone of commit 5bd47e5 with an empty build
folder (run `release_1_2_1`, record `runs/release_1_2_1.rst`, 2 hours 13
minutes) rebuilt releases 1.0 and 1.1 with their recorded final DEFs,
built releases 1.2 and 1.2.1, and gave SIGNOFF PASS for release 1.2.1
(`signoff/arlberg_icu-metal.toml`, 30 checks, record 32 of 32) and
`checks PASS` on its layout. Release 1.2.1 is **signed off**. In that run
release 1.2 (`signoff/arlberg_icu-spares.toml`) gave SIGNOFF OPEN with 29
checks passed, because its frozen table excepted nothing, and each of the
97 spare flops is an added register and clock-tree sink by the definitions
of the logic and clock-tree items. The spare cells are now excepted from
those two items by name, and the whole sign-off of release 1.2 on the same
layout gave SIGNOFF PASS with 30 checks passed (run `signoff_spares_3`,
record `runs/spares_2.rst`). Release 1.2 is **signed off** as well, and
`make check-spares` checks the spares themselves. `make ci` passed from a
clean clone with an empty home folder in 17 minutes 7 seconds. The later
work on the 1.2 GHz grade changed shared files (the constraint files, the
tree hook, the sign-off settings), and the clean-clone run of release 1.3
(run `release_1_3`, commit f54063f) rebuilt release 1.2.1 with the same
final DEF and gave SIGNOFF PASS for it again with the same figures (record
32 of 32) and `checks PASS` on its layout.

The table gives every target against the release 1.2.1 layout as the
release run `release_1_2_1` of commit 5bd47e5 built and judged it (the
same layout, DEF 08e7eb09..., and the same figures as the development runs
`metal_1`, `signoff_metal_2` and `make checks CHECK_VARIANT=metal`), with
release 1.2 and 1.1 where they differ.

| Target | Limit | Release 1.2.1 | Release 1.2 / 1.1, where different | From | Status |
|---|---|---|---|---|---|
| Core clock, setup at SS with OCV | 889 ps, slack >= 0 | +10.8 ps | | sign-off, slack | met |
| Hold at FF | slack >= 0 | +12.6 ps; SRAM inputs at least +35.6 ps | | sign-off, slack | met |
| SRAM inputs, hold at FF | >= 10 ps | +35.6 ps | | sign-off timing facts | met |
| Macro power at idle | <= 1.5 mW, SS, routed netlist | 1.160 mW (estimate) | | `make check-power-routed` | met |
| Macro clock edges without access | none | 0 of 58,703 edges, RTL and routed netlist | | `make check-macro-clocks`, `check-macro-clocks-netlist` | met |
| DEPTH_BIAS reset and ID (revision target) | 5 after every reset row; ID 0x49435502 | as specified; tests `reset_values` and `depth_bias_reset` pass, and fail on release 1.1's RTL | 0 and 0x49435501 | sign-off, bench | met |
| Metal only (revision target) | spares and metal; base layers, placement, clock tree and untouched layers kept | 9 spares used, 26 nets routed again, 0 cells added, removed, moved or resized; V0, V6, M7, V7, M8, V8, M9, V9 kept | | sign-off, frozen (against release 1.2) | met |
| Spare cells (release 1.2 target) | every cell within 20 um of a group; 1% to 2% of cells; every type in every group | 17.36 um; 1,261 of 71,103 (1.77%); 97 groups of 13 | none in 1.1 | `make check-spares` | met |
| Spares frozen against release 1.1 | ports, pins, pin order, outline, placement, logic, clock tree; spare cells excepted by name | all kept; the 97 spare flops excepted on logic and clock tree | | sign-off, frozen (run `signoff_spares_3`) | met |
| Fabric clock, shift mode | 2.0 ns, 5 ns | met in both modes | | sign-off, slack | met |
| Port budgets, skew at port registers | 356/489/400 ps, 1.0 ns; 44.5 ps | met, port skew 24.7 ps at SS | 24.8 ps in 1.1 | sign-off, slack and clocks | met |
| Throughput, cycles per instance x lanes | <= 32.4 | 10.669 x 3 = 32.007 | | testbench `workload` | met |
| Bypass latency | <= 7 cycles | 4 | | testbench `bypass` | met |
| Lanes and size | 3 to 5 lanes, about 50,000 cells | 3 lanes, 58,200 cells after synthesis of the revision's patched RTL | 58,035 in 1.1 | sign-off, size | met (nearest to 50,000) |
| Outline and utilization | 1.4:1, 52% at start | 1.400:1, 33,043 um2, 51.8% at start | 51.7% in 1.1 | `make check-floorplan`, sign-off goals | met |
| Pin sides, macro orientation, keep-outs | plan, section 10 | all pass | | `make check-floorplan` | met |
| Signal layers and M7 reservation | M1 to M7, a third of M7 free | 33.5% of M7 tracks free in 7 bands, open in the LEF | | `make check-m7` | met |
| Static IR drop | <= 3% per rail | 0.74% VDD, 0.81% VSS (estimate: macros typical-only) | | sign-off, ir | met |
| SLVT share | <= 25% of cells | 9.3% (routed, spares counted) | 9.4% in 1.1 | `make check-gating` | met |
| Flops behind clock gates | >= 92% | 97.1%, the 97 spare flops set apart | | `make check-gating` | met |
| Idle standard-cell power | <= 15% of full load | 11.6% | | `make check-power-routed` | met |
| Half-load standard-cell power | <= 60% of full load | 59.3% | | `make check-power-routed` | met (aim of 58% not reached) |
| Quiet lanes when idle and under bypass | no operand gate enabled | 12 of 12 runs clean, RTL and routed netlist | | `make check-quiet-lanes`, `check-quiet-lanes-netlist` | met |
| Scan | 8 chains, shift at 200 MHz | 8 chains of 1,730 to 1,731 flops, every pattern intact; 97 spare flops off the chains by design | | `make check-scan` | met |
| No unknown control output after reset | none | none, on the revision's RTL and routed netlist | | `make check-reset-x` | met |
| DRC, LVS, antennas | clean | 0 DRC markers judged (71 of 352 windows), LVS clean; the kit has no antenna rules | | sign-off, drc and lvs | met |
| Equivalence | proved | proved against the synthesized patched RTL | | sign-off, equiv and rtl; `make equivalence` | met |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 (the survivor as in release 1.1) | | sign-off, mutants | met |
| Coverage | 90% lines and branches | 99.9% lines, 98.2% branches | | sign-off, coverage | met |

Power from the routed release 1.2.1 netlist at the slow corner with the
testbench's own runs (`make check-power-routed CHECK_VARIANT=metal`). The
macro figures are estimates from the SRAMs' typical-only views.

| Load | Standard cells | Macros (estimate) | Standard cells, release 1.1 |
|---|---|---|---|
| Full (`test=workload`) | 23.364 mW | 3.310 mW | 23.363 mW |
| Half (`test=half`) | 59.3% of full | 2.267 mW | 59.3% |
| Idle (`test=idle`) | 11.6% of full | 1.160 mW | 11.6% |

The spares add 135.77 um2 and 1.924 uW of leakage at the slow corner
(Liberty), 0.23% of the standard cells' leakage as the timer counts it.

Open items and known weaknesses:

- The sign-off of release 1.2 (`signoff/arlberg_icu-spares.toml`) keeps
  the ports, pins, pin order, outline, placement, logic and clock tree of
  release 1.1, with the spare cells excepted by name. Each spare flop is
  an added register and clock-tree sink, although its clock, data and
  reset pins sit on its group's TIELO net and its output is open. The
  frozen check therefore does not judge the spares, and `make
  check-spares` does: every spare input is on its own group's tie cell
  and every unused spare output is open. Release 1.2.1, frozen against release 1.2, keeps its
  clock tree.
- The revision changes eleven masks. A route of the changed nets held to
  M5 failed (run `metal_try`), so M6 and V5 carry one via of one net.
- After this revision, no AOI21 spare is left within 20 um of the
  register block, so a further fix there of the same kind reaches 30 um
  (review table, section 4).
- Headers accepted after a core reset alone and before the settings have
  crossed again use the reset settings (bias 5) rather than the programmed
  ones (review table, R-3). The RTL is unchanged.
- The macro clock check counts a rising edge with an unknown enable (one
  for each macro in the first cycle of a run, before reset reaches the
  enable's registers) apart, and fails it only where the enable is 0.
- Pyramid bank 2 is clocked 14 ps later at SS and 25 ps later at FF than in
  release 1.0, because its clock gate sits 81 um from the mirrored macro's
  pin (record `runs/eco_1_1.rst`, section 5). Its inputs keep at least
  35.6 ps of hold at FF.
- Half-load power is 59.3% of full load, 0.7 points under the limit; the
  58% aimed at was not reached (closure run record, section 5).
- The SRAM macros have typical-only timing and power views. Their timing at
  SS and FF is the typical view with a 10% derate, and their power and the
  IR drop are estimates. The kit has no layout for them.
- Sign-off's DRC ran its deck on 71 of the die's 352 windows and does not
  judge markers in 16 rules that the kit's stock blocks break too. The kit
  has no LVS deck: LVS traces metal and vias to the cells' pins.
- Power activity comes from zero-delay simulation, so glitch power is left
  out. The timer reports no leakage for about 12,000 cells in the idle
  window, so leakage shares are low.
- Equivalence compares the netlists with `scan_en` at 0 and leaves
  `scan_out` out; the scan path is covered by `make check-scan`.
- The timing models leave out exceptions with `-through` or `-to`, so they
  may be tighter than the block (integration notes, section 6.4).

Older releases: release 1.1 is commit ed44266 (run `release_1_1`, record
`runs/release_1_1.rst`) and release 1.0 is commit 236d66e (run
`release_1_0`). Their layouts rebuild unchanged: `make signoff` stops if
the rebuilt final DEF of release 1.0, 1.1, 1.2 or 1.2.1 differs from its
recorded checksum.

## 1.2 GHz grade (release 1.3)

Release 1.3 is a speed grade of release 1.2.1 with the core clock at
1.2 GHz (833 ps), which takes the 1.125 GHz part's place on the chip. It
implements release 1.2.1's RTL, as the two patches leave it, anew from
synthesis in the same outline, with the same ports, pin shapes and pin
order (specification, section 14; review table, section 5). Synthesis and
the flow's repairs use RVT and LVT, and SLVT is bought path by path after
the tree with its leakage counted: 720 cells for 33.8 uW. The SRAM clock
gates come from the RTL and stand 2.50 to 2.66 um from their macros' clock
pins, and the flow adds release 1.2's spare cells as its last stage. Its
sign-off configuration is `signoff/arlberg_icu_1200mhz.toml`, and
`make grade` builds it. Run records: `runs/grade_0.rst` (release 1.2.1's
layout at 833 ps), `runs/grade_1.rst` (first layout, and a run with stock
SLVT for comparison) and `runs/grade_2.rst` (spares, a slew miss and its
fix).

![Layout of the 1.2 GHz grade](runs/layout_1200mhz.png)

**Release 1.3 is commit f54063f.** `make signoff` from a clean clone of
it with an empty build folder (run `release_1_3`, record
`runs/release_1_3.rst`, 71 minutes) rebuilt releases 1.0 to 1.2.1 with
their four recorded final DEFs and the grade with the development runs'
DEF (73051303...), and gave SIGNOFF PASS for release 1.2.1 and for the
grade (`signoff/arlberg_icu_1200mhz.toml`, 30 checks, record 32 of 32),
and `checks PASS` on both layouts. The grade is **signed off**. `make
signoff-1.2` on the same commit gave SIGNOFF PASS for release 1.2 (30
checks) and `checks PASS` on its layout. `make ci`, with the grade's lock
and design step, passed 9 of 9 steps from a clean clone of commit 1ba195c,
whose build files equal f54063f's, with an empty home folder in 9 minutes
58 seconds (cores 8 to 14, seven threads). Later commits change run
records and documents, and one (94a89ff) the trial script of `make
grade-late-paths`, which neither `make signoff` nor `make ci` runs; its
two trials give run `grade_0`'s lines again.

The figures below come from the development runs on the same layout: the
whole sign-off `signoff_grade_1` (47 minutes, `--record`, SIGNOFF PASS)
and `make checks CHECK_VARIANT=grade`, on the layout that run `grade_3`
built and `grade_4` and the release run rebuilt unchanged. The release
run's sign-off of the grade gave the same setup and hold figures (+16.4 ps
and +13.3 ps) and passed its record check against them.

The table gives every target of the grade against that layout, with
release 1.2.1's figure beside it. Every target is met (rows marked reported, and the macro read margin, are figures, not targets), and nothing of the
grade stands in `signoff/pending`.

| Target | Limit at 833 ps | 1.2 GHz grade | Release 1.2.1 (889 ps) | From | Status |
|---|---|---|---|---|---|
| Core clock, setup at SS with OCV | 833 ps, slack >= 0 | +16.4 ps | +10.8 ps at 889 ps | sign-off, slack | met |
| Hold at FF | slack >= 0 | +13.3 ps | +12.6 ps | sign-off, slack | met |
| SRAM inputs, hold at FF | >= 10 ps | +22.8 ps | +35.6 ps | sign-off timing facts | met |
| Port budgets, skew at port registers | 334/458/375 ps, 1.0 ns; 41.7 ps | met, port skew 9.5 ps at SS | 356/489/400 ps; 24.7 ps | sign-off, slack and clocks | met |
| Port paths through logic (reported) | none | `surv_ready` +21.1 ps, `hz_valid` +33.6 ps, `in_valid` +58.8 ps | | sign-off timing facts | reported |
| Macro read margin (reported) | 100 ps aimed at, section 9.7 | +72.8 ps (record macro 0 to lane 2) | +66.8 ps in 1.0, +85.9 ps in 1.1 | sign-off timing facts | not met in any release |
| Fabric clock, shift mode | 2.0 ns, 5 ns | met in both modes | met | sign-off, slack | met |
| Crossings and asynchronous inputs | 833 ps | met | 889 ps, met | sign-off, slack and crossings | met |
| Slew, load, fanout | Liberty and SDC limits | no pin over | none over | sign-off, electrical | met |
| Outline, ports, pins, pin order | as release 1.2.1 | all kept; LEF abstract equal byte for byte | | sign-off, frozen; integration notes, section 10.3 | met |
| Static IR drop | <= 3% per rail; block share 1.73% VDD, 2.06% VSS | 0.92% VDD, 1.01% VSS (estimate: macros typical-only) | 0.74%, 0.81% | sign-off, ir | met |
| SLVT share | <= 25% of cells | 0.7% (530 of 71,919, routed, spares counted) | 9.3% | `make check-gating` | met |
| Flops behind clock gates | >= 92% | 97.1%, the 104 spare flops set apart | 97.1% | `make check-gating` | met |
| Standard-cell power, full load | reported | 23.574 mW | 23.364 mW | `make check-power-routed` | reported |
| Idle standard-cell power | <= 15% of full load | 8.7% | 11.6% | `make check-power-routed` | met |
| Half-load standard-cell power | <= 60% of full load | 57.7% | 59.3% | `make check-power-routed` | met |
| Standard-cell leakage at SS (idle window, timer) | reported | 0.345 mW | 0.642 mW | `make check-power-routed` | reported |
| Macro power at idle | <= 1.5 mW | 1.160 mW (estimate) | 1.160 mW | `make check-power-routed` | met |
| Macro clock edges without access | none | 0 of 58,703 edges, RTL and routed netlist | 0 of 58,703 | `make check-macro-clocks`, `check-macro-clocks-netlist` | met |
| Quiet lanes when idle and under bypass | no operand gate enabled | 12 of 12 runs clean, RTL and routed netlist | same | `make check-quiet-lanes`, `check-quiet-lanes-netlist` | met |
| No unknown control output after reset | none | none, RTL, placed and routed netlist | none | `make check-reset-x`, `check-reset-x-routed` | met |
| Scan | 8 chains, shift at 200 MHz | 8 chains of 1,730 to 1,731 flops, every pattern intact | same lengths | `make check-scan` | met |
| Spare cells | every cell within 20 um; every type in every group | 16.09 um; 104 groups, 1,352 spares (1.88%) | 17.36 um; 97 groups, 1,261 | `make check-spares` | met |
| Signal layers and M7 reservation | M1 to M7, a third of M7 free | 1,127 of 3,361 M7 tracks (33.5%) in 7 bands, open in the LEF | 33.5% | `make check-m7` | met |
| Throughput, cycles per instance x lanes | <= 32.4 | 10.669 x 3 = 32.007 | 32.007 | testbench `workload` | met |
| Bypass latency | <= 7 cycles | 4 | 4 | testbench `bypass` | met |
| DRC, LVS | clean | 0 DRC markers judged (71 of 352 windows), LVS clean | same | sign-off, drc and lvs | met |
| Equivalence | proved | proved against the synthesized patched RTL | proved | sign-off, equiv and rtl; `make equivalence` | met |
| Mutants, coverage | 85% and 70%; 90% lines and branches | 29 of 30, 20 of 20; 99.9% lines, 98.2% branches | same | sign-off, mutants and coverage | met |

Power is taken from the routed netlist at the slow corner with the
testbench's own runs at 833 ps (`make check-power-routed
CHECK_VARIANT=grade`); release 1.2.1's figures are its own runs at 889 ps
in this build (`make check-power-routed CHECK_VARIANT=metal`). The macro
figures are estimates from the SRAMs' typical-only views.

| Load | Standard cells, grade | Standard cells, release 1.2.1 | Macros, grade (estimate) | Macros, release 1.2.1 |
|---|---|---|---|---|
| Full (`test=workload`) | 23.574 mW | 23.364 mW | 3.454 mW | 3.310 mW |
| Half (`test=half`) | 57.7% of full | 59.3% of full | 2.342 mW | 2.267 mW |
| Idle (`test=idle`) | 8.7% of full | 11.6% of full | 1.160 mW | 1.160 mW |

The grade draws about as much as the 1.125 GHz part at full load although
its clock is 6.7% faster, because its standard cells leak about half as
much (0.345 against 0.642 mW): it uses 530 SLVT cells where release 1.2.1
uses 6,582. A run of the same flow with stock SLVT repair (run
`grade_stock`) met 833 ps with 8,599 SLVT cells (12.3%), 0.766 mW of
leakage and 25.605 mW at full load, with half load at 58.9% and idle at
10.3% of it.

Open items and known weaknesses of the grade:

- The 100 ps margin that section 9.7 of the specification keeps on macro
  read paths is not met: +72.8 ps from record macro 0 into lane 2
  (releases 1.0 and 1.1: +66.8 and +85.9 ps). The figure is an estimate
  from the macros' typical-only views.
- Three inputs pass logic before their first register; they are the port
  paths with the least margin at 833 ps (+21.1, +33.6 and +58.8 ps), and
  the RTL is unchanged.
- The grade reads ID 0x49435502 as release 1.2.1 does, so software cannot
  tell the two parts apart by ID.
- The SRAM macros have typical-only views, DRC ran on 71 of 352 windows,
  and power comes from zero-delay activity, as for release 1.2.1.
- The grade's hand-off SDC files set `ICU_GRADE` at their head; a timing
  session that reads both parts' constraints must set it again before it
  reads release 1.2.1's (integration notes, section 10.5).

## Using the repository

The test command, which CI runs, is

    make ci

It runs the function checks of the sign-off (lock, design, bench, mutants,
coverage), the lock, design and bench of the release 1.1 and release 1.2.1
configurations on their patched copies, the lock and design of the 1.2 GHz
grade's configuration, synthesis and the layout through global placement
with its own checks, the equivalence of the placed netlist with the RTL, the
early sign-off on the placed layout, and the floorplan and scan check.

`make signoff` rebuilds every result from the committed files: synthesis
and the release 1.0 layout, the release 1.1 ECO (`make eco`), the spare
cells of release 1.2 (`make spares`) and the revision 1.2.1 (`make metal`:
the patched copy of the RTL, testbench and cases in `build/metal`, its
synthesis, and the metal script on the routed release 1.2 database), whose
four final DEFs must equal the recorded ones (`make check-release-defs`).
It then builds the 1.2 GHz grade (`make grade`: synthesis of the patched
RTL at 833 ps, the grade's flow and its spare cells), the hand-off views of
release 1.2.1 in `build/views` and of the grade in
`build/views_grade_1200mhz` (`make views`), and the pictures in `runs/`.
It then runs the whole sign-off of release 1.2.1
(`signoff/arlberg_icu-metal.toml`) and of the grade
(`signoff/arlberg_icu_1200mhz.toml`) one after the other, and beside them
the project's own checks on both layouts (`make checks CHECK_VARIANT=metal`
and `CHECK_VARIANT=grade`: floorplan, gating, M7, scan, reset, quiet lanes,
equivalence, power, macro clocks and spares). `build/` is a scratch folder
and is not committed.

The older releases keep their own runs: `make signoff-1.2` builds release
1.2 with its views in `build/views_1_2`, runs its whole sign-off and `make
checks CHECK_VARIANT=spares`; `make signoff-1.1` builds release 1.1 with
its views in `build/views_1_1`, runs the whole sign-off of release 1.0 and
of the ECO and `make checks CHECK_VARIANT=eco`, and `make signoff-1.0` does
the same for release 1.0 alone.

The project needs these installed tools: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform,
OpenROAD, Verilator, Python 3, KLayout and ImageMagick (for the
pictures). The synthesis, place-and-route,
simulation and equivalence tools, their versions and the step each runs are
listed in `tools/README.rst`.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | Formats, arithmetic, lane program, cull rules, pyramid, survivor stream, implementation, floorplan, releases 1.1 to 1.3 |
| `doc/interface.rst` | Ports, registers, AHB-Lite timing, shared resources, resets |
| `doc/integration.rst` | Hand-off views, clocks, boundary timing, physical and test notes, releases 1.1 to 1.2.1 and the 1.2 GHz grade |
| `doc/design_review.rst` | Plan and change review findings and the test or run that covers each |
| `runs/` | Run table, run records and sign-off figures |

The block is flat, so timing across a hierarchy does not apply.
