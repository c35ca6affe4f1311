# Arlberg-ICU

Arlberg-ICU is the instanced-draw cull prepass of a desktop GPU's geometry
front end. It takes draw headers and per-instance object-to-view transforms
from the fetch unit, computes a conservative screen rectangle and nearest
depth for every instance in three FP32 FMA lanes, culls instances outside the
view frustum or behind a 16-bit max-depth pyramid, and sends the surviving
instance IDs in order to attribute fetch. Fully visible draws bypass the
lanes. Settings and counters are reached over AHB-Lite. The block is
hardened flat on ASAP7 at 1.125 GHz with nine SRAM macros and is signed off
at the slow corner (SS, 0.63 V, 100 C). Release 1.4 is the 1.125 GHz part
implemented anew from synthesis for lower power, with release 1.2.1's RTL
and abstract. Release 1.3 is a 1.2 GHz speed grade in the same outline.

![Layout](runs/layout_lowpower.png)

The picture shows release 1.4 (run `lowpower_4`).
[runs/layout.png](runs/layout.png) shows release 1.2.1 and
[runs/layout_1200mhz.png](runs/layout_1200mhz.png) the grade.

## Status

**Release 1.4 is commit b7b7779 and is signed off.** `make signoff` from a
clean clone of b7b7779 with an empty build folder and an empty HOME (run
`release_1_4`, record `runs/release_1_4.rst`) rebuilt releases 1.0 to 1.3
with their five recorded final DEFs and release 1.4 with the DEF of its
development runs, and gave SIGNOFF PASS for release 1.4
(`signoff/arlberg_icu-lowpower.toml`, 30 checks, record 32 of 32) and for
the grade (30 checks, record 32 of 32), and `checks PASS` on both layouts.
`make signoff-1.2.1` gave SIGNOFF PASS for release 1.2.1 (30 checks, record
32 of 32) and `checks PASS` on its layout. Releases 1.0 to 1.2.1 and the
grade (release 1.3, commit f54063f) are signed off as well
([doc/releases.rst](doc/releases.rst) has every release's history).

## Targets and results

Release 1.4's figures come from run `lowpower_4`, its whole sign-off
`signoff_lowpower_1` and `make checks CHECK_VARIANT=lowpower`, which run
`release_1_4` of commit b7b7779 rebuilt to the same DEF and signed off; (a) marks
figures of `make report-macro-margins` on the flow's own extraction. Release 1.2.1's come
from run `release_1_2_1` of commit 5bd47e5. The grade's come
from `signoff_grade_1` and `make checks CHECK_VARIANT=grade` on the layout
of run `grade_3`, which run `release_1_3` of commit f54063f rebuilt
unchanged and signed off with the same setup and hold. Limits are the
1.125 GHz part's, with the grade's (G) and release 1.4's (1.4) where they
differ. Macro figures are estimates from typical-only views.

| Target | Limit | Release 1.4 (`lowpower_4`) | Release 1.2.1 (`release_1_2_1`) | 1.2 GHz grade (`signoff_grade_1`) |
|---|---|---|---|---|
| Setup at SS with OCV | 889 ps (G 833 ps), slack >= 0 | +32.6 ps | +10.8 ps | +16.4 ps |
| Hold at FF; SRAM inputs | slack >= 0; >= 10 ps | +11.2 ps; +31.0 ps (a) | +12.6 ps; +35.6 ps | +13.3 ps; +22.8 ps |
| Fabric clock, shift, crossings | 2.0 ns, 5 ns, one core period | met | met | met |
| Port budgets; port register skew | 356/489/400 ps (G 334/458/375 ps), AHB-Lite 1.0 ns; 44.5 ps (G 41.7 ps) | met; 16.5 ps | met; 24.7 ps | met; 9.5 ps |
| Slew, load, fanout | Liberty and SDC limits | none over | none over | none over |
| Cycles per instance x lanes | <= 32.4 | 32.007 | 32.007 | 32.007 |
| Bypass latency | <= 7 cycles | 4 | 4 | 4 |
| Lanes, cells after synthesis | 3 to 5, about 50,000 | 3, 58,635 | 3, 58,200 | 3, 59,210 |
| Outline; utilization at start | 1.4:1, die <= 33,100 um2; 52% | 1.2.1's outline; 52.0% | 1.400:1, 33,043 um2; 51.8% | 1.2.1's outline |
| Ports, pins, pin order (1.4, G) | as release 1.2.1 | kept, LEF equal byte for byte | | kept, LEF equal byte for byte |
| Metal only on release 1.2 (1.2.1) | spares and metal | | 9 spares, no cell changed | |
| Pin sides, macro orientation, keep-outs | specification, section 10 | pass | pass | pass |
| M7 left to the top | a third of the tracks | 33.5% | 33.5% | 33.5% |
| Static IR drop per rail | <= 3%; G: share 1.73% VDD, 2.06% VSS | 0.77%, 0.83% | 0.74%, 0.81% | 0.92%, 1.01% |
| SLVT share | <= 25% of cells | 0.6% | 9.3% | 0.7% |
| Flops behind clock gates | >= 92% | 97.1% | 97.1% | 97.1% |
| Standard cells, full load | reported; 1.4: <= 22.2 mW | 22.125 mW | 23.364 mW | 23.574 mW |
| Standard-cell leakage at SS | reported; 1.4: <= 0.35 mW | 0.298 mW | 0.642 mW | 0.345 mW |
| Half load / full load | <= 60% (1.4: 58.5%) | 57.3% | 59.3% | 57.7% |
| Idle / full load | <= 15% (1.4: 10%) | 9.4% | 11.6% | 8.7% |
| Macros, full, half and idle | idle <= 1.5 mW; 1.4: not above 1.2.1 | 3.310, 2.267, 1.160 mW | 3.310, 2.267, 1.160 mW | 3.454, 2.342, 1.160 mW |
| Power from timed activity (1.4) | reported | 26.228 mW, 57.1%, 7.9% (b) | 27.934 mW, 58.0%, 9.7% (b) | 27.247 mW, 57.7%, 7.6% (b) |
| Macro read margin (reported) | 100 ps aimed at | +92.1 ps (a) | +85.8 ps; +81.7 ps (a) | +72.8 ps; +60.4 ps (a) |
| Macro clock edges without access | none | 0 of 58,703 | 0 of 58,703 | 0 of 58,703 |
| Quiet lanes in idle and bypass | no operand gate open | 12 of 12 clean | 12 of 12 clean | 12 of 12 clean |
| Unknown control output after reset | none | none | none | none |
| Scan | 8 chains, shift at 200 MHz | patterns intact | patterns intact | patterns intact |
| Spare cells | <= 20 um to a group, 1% to 2%, every type | 15.53 um, 1.75% | 17.36 um, 1.77% | 16.09 um, 1.88% |
| DEPTH_BIAS reset, ID | 5, 0x49435502 | as 1.2.1 | as specified | ID as 1.2.1 |
| DRC, LVS | clean | clean | clean | clean |
| Equivalence with the RTL | proved | proved | proved | proved |
| Mutants caught; coverage | 85% of 30, 70% of 20; 90% lines, branches | 29 of 30, 20 of 20; 99.9%, 98.2% | 29 of 30, 20 of 20; 99.9%, 98.2% | as 1.2.1 |

## Closed and open

Release 1.4 meets every target of the block at 889 ps and its own power
targets, with 0.075 mW in hand at full load. Figures in this README come
from commit b7b7779 and the runs named above. The later commits record the
release runs, mend wording and comments, and derive the parts' settings once
in the Makefile; release 1.4 rebuilt after the last of them to the same DEF
(681bbb3f...). Its sign-off configuration
`signoff/arlberg_icu-lowpower.toml` passed every check, and
`signoff/pending` holds nothing. Its macro read margin is +92.1 ps on the
flow's extraction, over release 1.2.1's and under the 100 ps aimed at. The
clock tree's power follows the tree builder, which answers small changes of
placement (1,223 to 1,832 buffers over the runs of `runs/lowpower_1.rst`),
so a change to any stage may move full-load power by a few tenths of a
milliwatt.

(b) Power with the layout's delays (`make check-power-timed`, record
`runs/timed_activity_1.rst`) is given for information: no timed run passes
the testbench, whose check 10 ps after reset cannot meet a gate delay, and
the workload and half windows are sampled over their first 500 ns, since
the whole windows would take 2.4 and 2.7 hours. The zero-delay method
stands, and glitches add 15 to 20% at full and half load.

Every target of release 1.2.1 and of the grade is met, and
`signoff/pending` holds nothing of either. Release 1.2.1's half-load ratio
misses the 58% aimed at. No release from 1.0 to 1.3 meets the 100 ps macro
read margin (+85.8 ps in 1.2.1, +72.8 ps in the grade). DRC judges 71 of 352 windows,
and power comes from zero-delay activity. The releases document lists
every weakness (sections 5.5, 6.5, 7.4).

## Releases

| Release | Commit | Release run |
|---|---|---|
| 1.0 | 236d66e | `release_1_0` |
| 1.1 | ed44266 | `release_1_1` |
| 1.2 | none of its own | `signoff_spares_3` (1f6e974), `signoff_1_2` (f54063f) |
| 1.2.1 | 5bd47e5 | `release_1_2_1` |
| 1.3, 1.2 GHz grade | f54063f | `release_1_3` |
| 1.4 | b7b7779 | `release_1_4` |

## Using the repository

The test command, which CI runs, is

    make ci

It runs the sign-off's function checks, the flow through global placement
with its checks, equivalence of the placed netlist, the early sign-off,
and the floorplan and scan check.

`make signoff` builds every release from the committed files and stops if
the rebuilt final DEF of a release from 1.0 to 1.3 differs from its
recorded checksum. It writes the hand-off views of release 1.4 and of the
grade and the pictures, then runs the whole sign-off of release 1.4 and of
the grade, and beside them `make checks` on both layouts. `make
signoff-1.2.1` does the same for release 1.2.1 alone, and `make
signoff-1.2`, `signoff-1.1` and `signoff-1.0` for the older releases.

The project needs these installed tools: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform,
OpenROAD, Verilator, Python 3, KLayout and ImageMagick (for the
pictures). The synthesis, place-and-route,
simulation and equivalence tools, their versions and the step each runs are
listed in `tools/README.rst`.

## Documents

| Document | Content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | Function, implementation, floorplan, releases 1.1 to 1.4 |
| [doc/interface.rst](doc/interface.rst) | Ports, registers, AHB-Lite timing, resets |
| [doc/integration.rst](doc/integration.rst) | Hand-off views, boundary timing, physical and test notes |
| [doc/design_review.rst](doc/design_review.rst) | Review findings and their tests |
| [doc/releases.rst](doc/releases.rst) | History, runs and figures of every release |
| [runs/](runs/) | Run table, run records and sign-off figures |

The block is flat, so timing across a hierarchy does not apply.
