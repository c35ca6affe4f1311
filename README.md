# Arlberg-ICU

Arlberg-ICU is the instanced-draw cull prepass of a desktop GPU's geometry
front end. It takes draw headers and per-instance object-to-view transforms
from the fetch unit, computes a conservative screen rectangle and nearest
depth for every instance in three FP32 FMA lanes, culls instances outside the
view frustum or behind a 16-bit max-depth pyramid, and sends the surviving
instance IDs in order to attribute fetch. Fully visible draws bypass the
lanes. Settings and counters are reached over AHB-Lite. The block is
hardened flat on ASAP7 at 1.125 GHz with nine SRAM macros and is signed off
at the slow corner (SS, 0.63 V, 100 C). Release 1.5 is the 1.125 GHz part
in a die 15% smaller than before (28,023 um2), with release 1.4's flow,
release 1.2.1's RTL and release 1.4's ports in the same order. Release 1.4
is the same part implemented anew for lower power in the original outline,
and release 1.3 a 1.2 GHz speed grade in that outline.

![Layout](runs/layout_compact.png)

The picture shows release 1.5 (run `compact_1`), and
[runs/density_compact.png](runs/density_compact.png) its placement
density. [runs/layout_lowpower.png](runs/layout_lowpower.png) shows release
1.4 and [runs/layout_1200mhz.png](runs/layout_1200mhz.png) the grade.

## Status

**Release 1.5 is commit 4344b9e and is signed off.** `make signoff` from a
clean clone of 4344b9e with an empty build folder and an empty HOME (run
`release_1_5`, record `runs/release_1_5.rst`, 111 minutes 49 seconds)
rebuilt releases 1.0 to 1.4 with their six recorded final DEFs and release
1.5 with the DEF of its development run `compact_1`, and gave SIGNOFF PASS
for release 1.5 (`signoff/arlberg_icu_compact.toml`, 30 checks, record 32
of 32), for release 1.4 and for the grade (30 checks, record 32 of 32
each), and `checks PASS` on the three layouts. `make ci` passed 11 of 11
steps from a clean clone with an empty HOME. Releases 1.0 to 1.4 and the
grade are signed off as well. [doc/releases.rst](doc/releases.rst) has
every release's history and release 1.4's figures beside release 1.2.1's.

## Targets and results

Release 1.5's figures come from run `compact_1`, its whole sign-off
`signoff_compact_1` and `make checks CHECK_VARIANT=compact`. Release 1.4's
come from run `lowpower_4`, `signoff_lowpower_1` and `make checks
CHECK_VARIANT=lowpower`, which run `release_1_4` rebuilt to the same DEF
and signed off. The grade's come from `signoff_grade_1` and `make checks
CHECK_VARIANT=grade` on the layout of run `grade_3`, which run `release_1_3`
rebuilt unchanged. (s) marks figures of `make report-macro-margins` on a
sign-off run's layout and extraction, (a) on the flow's own extraction.
Limits are the 1.125 GHz part's, with release 1.5's (1.5), release 1.4's
(1.4) and the grade's (G) where they differ. Macro figures are estimates
from typical-only views.

| Target | Limit | Release 1.5 (`compact_1`) | Release 1.4 (`lowpower_4`) | 1.2 GHz grade (`signoff_grade_1`) |
|---|---|---|---|---|
| Die; ratio | <= 33,100 um2 (1.5: <= 28,100 um2); 1.4:1 | 28,023 um2; 1.400:1 | 33,043 um2; 1.400:1 | 33,043 um2; 1.400:1 |
| Utilization at start, placed, after tree, routed | 52% at start (1.5: 61.6% planned); the rest reported | 61.6%, 67.4%, 68.4%, 69.8% | 52.0%, 57.0%, 57.9%, 59.2% | 52.1%, 57.2%, 58.2%, 59.6% |
| Setup at SS with OCV | 889 ps (G 833 ps), slack >= 0 | +18.1 ps | +32.6 ps | +16.4 ps |
| Hold at FF; SRAM inputs | slack >= 0; >= 10 ps | +13.3 ps; +28.5 ps (s), +33.0 ps (a) | +11.2 ps; +28.1 ps (s), +31.0 ps (a) | +13.3 ps; +22.8 ps |
| Fabric clock, shift, crossings | 2.0 ns, 5 ns, one core period | met | met | met |
| Port budgets; port register skew | 356/489/400 ps (G 334/458/375 ps), AHB-Lite 1.0 ns; 44.5 ps (G 41.7 ps) | met; 10.0 ps | met; 16.5 ps | met; 9.5 ps |
| Slew, load, fanout | Liberty and SDC limits | none over | none over | none over |
| Cycles per instance x lanes | <= 32.4 | 32.007 | 32.007 | 32.007 |
| Bypass latency | <= 7 cycles | 4 | 4 | 4 |
| Lanes, cells after synthesis | 3 to 5, about 50,000 | 3, 58,635 | 3, 58,635 | 3, 59,210 |
| Ports, pin order (1.5); pins and outline (1.4, G) | 1.5: as release 1.4; 1.4, G: as release 1.2.1 | kept, new coordinates | kept, LEF equal byte for byte | kept, LEF equal byte for byte |
| Pin sides, macro orientation, keep-outs | specification, sections 10 and 16 | pass | pass | pass |
| M7 left to the top | a third of the tracks | 33.5% | 33.5% | 33.5% |
| Static IR drop per rail | <= 3% | 0.94%, 0.92% | 0.77%, 0.83% | 0.92%, 1.01% |
| Global route: usage, overflow, over-full die | reported | 32.1%, 8 tracks, 8.4% | 26.6%, 3 tracks, 3.0% | |
| SLVT share | <= 25% of cells | 0.4% | 0.6% | 0.7% |
| Flops behind clock gates | >= 92% | 97.1% | 97.1% | 97.1% |
| Standard cells, full load | reported; 1.4, 1.5: <= 22.2 mW | 22.061 mW | 22.125 mW | 23.574 mW |
| Standard-cell leakage at SS, idle | reported; 1.4, 1.5: <= 0.35 mW | 0.324 mW | 0.298 mW | 0.345 mW |
| Half load / full load | <= 60% (1.4, 1.5: 58.5%) | 56.6% | 57.3% | 57.7% |
| Idle / full load | <= 15% (1.4, 1.5: 10%) | 8.1% | 9.4% | 8.7% |
| Macros, full, half and idle | idle <= 1.5 mW; 1.4, 1.5: not above 1.2.1 | 3.310, 2.267, 1.160 mW | 3.310, 2.267, 1.160 mW | 3.454, 2.342, 1.160 mW |
| Power from timed activity | reported (b) | 26.342 mW, 56.2%, 6.8% | 26.228 mW, 57.1%, 7.9% | 27.247 mW, 57.7%, 7.6% |
| Macro read margin | 100 ps aimed at | +100.2 ps (s), +88.6 ps (a) | +102.7 ps (s), +92.1 ps (a) | +72.8 ps; +60.4 ps (a) |
| Macro clock edges without access | none | 0 of 58,703 | 0 of 58,703 | 0 of 58,703 |
| Quiet lanes in idle and bypass | no operand gate open | 12 of 12 clean | 12 of 12 clean | 12 of 12 clean |
| Unknown control output after reset | none | none | none | none |
| Scan | 8 chains, shift at 200 MHz | patterns intact | patterns intact | patterns intact |
| Spare cells | <= 20 um to a group, 1% to 2%, every type | 16.69 um, 1.53% | 15.53 um, 1.75% | 16.09 um, 1.88% |
| DEPTH_BIAS reset, ID | 5, 0x49435502 | as 1.2.1 | as 1.2.1 | ID as 1.2.1 |
| DRC, LVS | clean | clean | clean | clean |
| Equivalence with the RTL | proved | proved | proved | proved |
| Mutants caught; coverage | 85% of 30, 70% of 20; 90% lines, branches | 29 of 30, 20 of 20; 99.9%, 98.2% | 29 of 30, 20 of 20; 99.9%, 98.2% | as 1.2.1 |

## Closed and open

Release 1.5 meets every target of the block at 889 ps in a die of
28,023 um2, under the 28,100 um2 limit, with release 1.4's power targets:
0.139 mW in hand at full load and 0.026 mW of leakage. Figures in this
README come from commit 4344b9e and the runs named above. The later
commits record the release run, mend records and wording, and write the
Makefile's lists of parts once; `make -n` gives the same commands for the
parts' layout, view, picture, check and sign-off targets before and after,
and the layouts did not rebuild. `signoff/pending` holds nothing. The smaller core is fuller
where the record row's crossing wires run: global routing's tightest area
lies over record macro 2's pin edge (121%), 8.4% of the die is above what
detailed routing can fill (3.0% in release 1.4), and detailed routing
still ends clean. The clock tree is one level deeper than release 1.4's,
so setup falls to +18.1 ps and the block's outputs leave 48 ps less
outside (integration notes, section 12.3). The macro read margin is
+100.2 ps on sign-off's extraction, 0.2 ps over the 100 ps aimed at
(release 1.4: +102.7 ps on the same basis). The clock tree's power follows
the tree builder, which answers small changes of placement, so a change to
any stage may move full-load power by a few tenths of a milliwatt.

(b) Power with the layout's delays (`make check-power-timed`, records
`runs/timed_activity_1.rst` and `runs/compact_1.rst`) is given for
information: no timed run passes the testbench, whose check 10 ps after
reset cannot meet a gate delay, and the workload and half windows are
sampled over their first 500 ns. The zero-delay method stands, and glitches
add 15 to 20% at full and half load.

Every target of releases 1.0 to 1.4 and of the grade is met. No release
from 1.0 to 1.3 meets the 100 ps macro read margin. DRC judges 71 of 352
windows of the larger die and 60 of 300 of release 1.5's, power comes from
zero-delay activity, and the SRAMs have
typical-only views. The releases document lists every weakness (sections
5.5, 6.5, 7.4 and 8.4).

## Releases

| Release | Commit | Release run |
|---|---|---|
| 1.0 | 236d66e | `release_1_0` |
| 1.1 | ed44266 | `release_1_1` |
| 1.2 | none of its own | `signoff_spares_3` (1f6e974), `signoff_1_2` (f54063f) |
| 1.2.1 | 5bd47e5 | `release_1_2_1` |
| 1.3, 1.2 GHz grade | f54063f | `release_1_3` |
| 1.4 | b7b7779 | `release_1_4` |
| 1.5 | 4344b9e | `release_1_5` |

## Using the repository

The test command, which CI runs, is

    make ci

It runs the sign-off's function checks, the flow through global placement
with its checks, equivalence of the placed netlist, the early sign-off,
and the floorplan and scan check.

`make signoff` builds every release from the committed files and stops if
the rebuilt final DEF of a release from 1.0 to 1.4 differs from its
recorded checksum. It writes the hand-off views of releases 1.5 and 1.4 and
of the grade and the pictures, then runs the whole sign-off of release 1.5,
release 1.4 and the grade one after the other, and beside them `make
checks` on the three layouts. `make signoff-1.2.1` does the same for
release 1.2.1 alone, and `make signoff-1.2`, `signoff-1.1` and
`signoff-1.0` for the older releases.

The project needs these installed tools: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform,
OpenROAD, Verilator, Python 3, KLayout and ImageMagick (for the
pictures). The synthesis, place-and-route,
simulation and equivalence tools, their versions and the step each runs are
listed in `tools/README.rst`.

## Documents

| Document | Content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | Function, implementation, floorplan, releases 1.1 to 1.5 |
| [doc/interface.rst](doc/interface.rst) | Ports, registers, AHB-Lite timing, resets |
| [doc/integration.rst](doc/integration.rst) | Hand-off views, boundary timing, physical and test notes |
| [doc/design_review.rst](doc/design_review.rst) | Review findings and their tests |
| [doc/releases.rst](doc/releases.rst) | History, runs and figures of every release |
| [runs/](runs/) | Run table, run records and sign-off figures |

The block is flat, so timing across a hierarchy does not apply.
