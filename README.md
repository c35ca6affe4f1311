# Arlberg-ICU

Arlberg-ICU is the instanced-draw cull prepass of a desktop GPU's geometry
front end. It takes draw headers and per-instance object-to-view transforms
from the fetch unit, computes a conservative screen rectangle and nearest
depth for every instance in three FP32 FMA lanes, culls instances outside the
view frustum or behind a 16-bit max-depth pyramid, and sends the surviving
instance IDs in order to attribute fetch. Fully visible draws bypass the
lanes. Settings and counters are reached over AHB-Lite. The block is
hardened flat on ASAP7 at 1.125 GHz and is signed off at the slow corner
(SS, 0.63 V, 100 C). Release 1.6 is the 1.125 GHz part with its 256
instance records in one 256x256 and one 256x128 SRAM macro in place of
three 256x128 macros, eight macros in all, in release 1.5's outline
(28,023 um2) and pins, with release 1.2.1's function. Release 1.5 is the
same part with nine macros, and release 1.3 a 1.2 GHz speed grade in the
original outline.

![Layout](runs/layout_wide_record.png)

The picture shows release 1.6 (run `wide_record_4`), and
[runs/density_wide_record.png](runs/density_wide_record.png) its placement
density. [runs/layout_compact.png](runs/layout_compact.png) shows release
1.5 and [runs/layout_1200mhz.png](runs/layout_1200mhz.png) the grade.

## Status

**Release 1.6 is commit d52852e and is signed off.** `make signoff` from a
clean clone of d52852e with an empty build folder and an empty HOME (run
`release_1_6`, record `runs/release_1_6.rst`, 103 minutes 13 seconds) rebuilt releases 1.0
to 1.5 with their seven recorded final DEFs and release 1.6 with the DEF of
its development run `wide_record_4`, and gave SIGNOFF PASS for release 1.6
(`signoff/arlberg_icu_wide_record.toml`, 30 checks, record 32 of 32), for
release 1.5 and for the grade (30 checks, record 32 of 32 each), and
`checks PASS` on the three layouts. `make ci` passed 13 of 13 steps from a
clean clone with an empty HOME, among them the side-by-side simulation of
releases 1.2.1 and 1.6. Releases 1.0 to 1.5 and the grade are signed off as
well. [doc/releases.rst](doc/releases.rst) has every release's history and
release 1.4's figures beside release 1.5's.

## Targets and results

Release 1.6's figures come from run `wide_record_4`, its whole sign-off
`signoff_wide_record_4`, `make checks CHECK_VARIANT=wide_record` and `make
side-by-side`. Release 1.5's come from run `compact_1`, `signoff_compact_1`
and `make checks CHECK_VARIANT=compact`, which run `release_1_5` rebuilt to
the same DEF and signed off. The grade's come from `signoff_grade_1` and
`make checks CHECK_VARIANT=grade` on the layout of run `grade_3`, which run
`release_1_3` rebuilt unchanged. (s) marks figures of `make
report-macro-margins` on a sign-off run's layout and extraction, (a) on the
flow's own extraction. Limits are the 1.125 GHz part's, with release 1.6's
(1.6), release 1.5's (1.5), release 1.4's (1.4) and the grade's (G) where
they differ. Macro figures are estimates from typical-only views.
Release 1.4's figures are in the releases document (section 9.5).

| Target | Limit | Release 1.6 (`wide_record_4`) | Release 1.5 (`compact_1`) | 1.2 GHz grade (`signoff_grade_1`) |
|---|---|---|---|---|
| Die; ratio | <= 33,100 um2 (1.5, 1.6: <= 28,100 um2); 1.4:1 | 28,023 um2; 1.400:1 | 28,023 um2; 1.400:1 | 33,043 um2; 1.400:1 |
| Utilization at start, placed, after tree, routed | 52% at start (1.5: 61.6%, 1.6: 61.8% planned); the rest reported | 61.8%, 67.7%, 69.1%, 71.2% | 61.6%, 67.4%, 68.4%, 69.8% | 52.1%, 57.2%, 58.2%, 59.6% |
| Setup at SS with OCV | 889 ps (G 833 ps), slack >= 0 | +32.6 ps | +18.1 ps | +16.4 ps |
| Hold at FF; SRAM inputs | slack >= 0; >= 10 ps | +13.2 ps; +33.7 ps (s), +37.3 ps (a) | +13.3 ps; +28.5 ps (s), +33.0 ps (a) | +13.3 ps; +22.8 ps |
| Fabric clock, shift, crossings | 2.0 ns, 5 ns, one core period | met | met | met |
| Port budgets; port register skew | 356/489/400 ps (G 334/458/375 ps), AHB-Lite 1.0 ns; 44.5 ps (G 41.7 ps) | met; 8.0 ps | met; 10.0 ps | met; 9.5 ps |
| Slew, load, fanout | Liberty and SDC limits | none over | none over | none over |
| Cycles per instance x lanes | <= 32.4 | 32.007 | 32.007 | 32.007 |
| Bypass latency | <= 7 cycles | 4 | 4 | 4 |
| Lanes, cells after synthesis | 3 to 5, about 50,000 | 3, 59,758 | 3, 58,635 | 3, 59,210 |
| Ports, pin order (1.5); ports, pins, pin order, outline (1.6); pins and outline (1.4, G) | 1.5: as release 1.4; 1.6: as release 1.5; G: as release 1.2.1 | kept, LEF pins equal release 1.5's | kept, new coordinates | kept, LEF equal byte for byte |
| Pin sides, macro orientation, keep-outs | specification, sections 10, 16 and 17 | pass | pass | pass |
| M7 left to the top | a third of the tracks | 33.5% | 33.5% | 33.5% |
| Static IR drop per rail | <= 3% | 0.97%, 1.08% | 0.94%, 0.92% | 0.92%, 1.01% |
| Global route: usage, overflow, over-full die | 1.6: no overflowing track; the rest reported | 29.7%, 0 tracks, 3.4% | 32.1%, 8 tracks, 8.4% | not recorded |
| SLVT share | <= 25% of cells | 0.5% | 0.4% | 0.7% |
| Flops behind clock gates | >= 92% | 97.1% | 97.1% | 97.1% |
| Standard cells, full load | reported; 1.4 to 1.6: <= 22.2 mW | 21.401 mW | 22.061 mW | 23.574 mW |
| Standard-cell leakage at SS, idle | reported; 1.4 to 1.6: <= 0.35 mW | 0.292 mW | 0.324 mW | 0.345 mW |
| Half load / full load | <= 60% (1.4 to 1.6: 58.5%) | 57.8% | 56.6% | 57.7% |
| Idle / full load | <= 15% (1.4 to 1.6: 10%) | 8.4% | 8.1% | 8.7% |
| Macros, full, half and idle | idle <= 1.5 mW; 1.4, 1.5: not above 1.2.1; 1.6: not above 1.5 | 2.627, 1.851, 1.031 mW | 3.310, 2.267, 1.160 mW | 3.454, 2.342, 1.160 mW |
| Power from timed activity | reported (b) | 25.602 mW, 57.4%, 7.0% | 26.342 mW, 56.2%, 6.8% | 27.247 mW, 57.7%, 7.6% |
| Macro read margin | 100 ps aimed at | +118.2 ps (s), +114.4 ps (a) | +100.2 ps (s), +88.6 ps (a) | +72.8 ps; +60.4 ps (a) |
| Port behaviour against release 1.2.1 | 1.6: equal in every cycle | equal in 974,652 cycles (`make side-by-side`) | same RTL | same RTL |
| Macro clock edges without access | none | 0 of 44,263 | 0 of 58,703 | 0 of 58,703 |
| Quiet lanes in idle and bypass | no operand gate open | 12 of 12 clean | 12 of 12 clean | 12 of 12 clean |
| Unknown control output after reset | none | none | none | none |
| Scan | 8 chains, shift at 200 MHz | patterns intact | patterns intact | patterns intact |
| Spare cells | <= 20 um to a group, 1% to 2%, every type | 16.15 um, 1.38% | 16.69 um, 1.53% | 16.09 um, 1.88% |
| DEPTH_BIAS reset, ID | 5, 0x49435502 | as 1.2.1 | as 1.2.1 | ID as 1.2.1 |
| DRC, LVS | clean | clean | clean | clean |
| Equivalence with the RTL | proved | proved | proved | proved |
| Mutants caught; coverage | 85% of 30, 70% of 20; 90% lines, branches | 29 of 30 (the survivor as in release 1.1), 20 of 20, and 15 of 15 of the record store's own; 99.9%, 98.2% | 29 of 30, 20 of 20; 99.9%, 98.2% | as 1.2.1 |

## Closed and open

Release 1.6 meets every target of the block at 889 ps in release 1.5's
outline and pins, with release 1.5's power targets, and its ports behave
as release 1.2.1's in every cycle of the side-by-side simulation. Global
routing has no overflowing track (release 1.5: 8), and 3.4% of the die is
above what detailed routing can fill (release 1.5: 8.4%). Figures in this
README come from the commits named in the Releases table and the runs
named above. The commit after d52852e records the release run and the
timed power of `wide_record_4`, and changes only comments and help texts
in the Makefile and the side-by-side files, whose `make side-by-side`
passed again with the same counts. The next writes release 1.6's macro
list in its flow settings as an addition to the shared list, and the flow
reran to the same routed database. `signoff/pending` holds nothing.

The macro power figures are estimates from the kit's views, whose macros
draw the same energy per access at every size. The saving of 0.68 mW at
full load comes from four macro accesses a record in place of six and from
one macro's leakage, and a real 256x256 macro would draw about twice a
256x128's energy per access, so the real saving would be smaller. Half-load power is 57.8% of full load
against the 58.5% target. The floorplan holds the input register at its
pins and the held row at the wide macro by placement regions, which no
check of the project reports on. `scan_in[7]` needs its data 450 ps before
the fabric clock at SS, against 120 ps in release 1.5 (integration notes,
section 13.3). The side-by-side simulation covers neither scan shift nor a
random start state.

(b) Power with the layout's delays (`make check-power-timed`) is given for
information: no timed run passes the testbench, whose check 10 ps after
reset cannot meet a gate delay, and the workload and half windows are
sampled over their first 500 ns. The zero-delay method stands.

Every target of releases 1.0 to 1.5 and of the grade is met. No release
from 1.0 to 1.3 meets the 100 ps macro read margin. DRC judges 71 of 352
windows of the larger die and 60 of 300 of the compact one, power comes
from zero-delay activity, and the SRAMs have typical-only views. The
releases document lists every weakness (sections 5.5, 6.5, 7.4, 8.4 and
9.4).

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
| 1.6 | d52852e | `release_1_6` |

## Using the repository

The test command, which CI runs, is

    make ci

It runs the sign-off's function checks, release 1.6's bench and the
side-by-side simulation of releases 1.2.1 and 1.6, the flow through global
placement with its checks, equivalence of the placed netlist, the early
sign-off, and the floorplan and scan check.

`make signoff` builds every release from the committed files and stops if
the rebuilt final DEF of a release from 1.0 to 1.5 differs from its
recorded checksum. It writes the hand-off views of releases 1.6 and 1.5 and
of the grade and the pictures, then runs the whole sign-off of release 1.6,
release 1.5 and the grade one after the other, and beside them `make
checks` on the three layouts. `make signoff-1.4` does the same for release
1.4 alone, `make signoff-1.2.1` for release 1.2.1, and `make signoff-1.2`,
`signoff-1.1` and `signoff-1.0` for the older releases. `make
side-by-side`, `side-by-side-selftest` and `record-mutants` run the
comparison of releases 1.2.1 and 1.6, its self-test and the record store's
mutants.

The project needs these installed tools: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform,
OpenROAD, Verilator, Python 3, KLayout and ImageMagick (for the
pictures). The synthesis, place-and-route,
simulation and equivalence tools, their versions and the step each runs are
listed in `tools/README.rst`.

## Documents

| Document | Content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | Function, implementation, floorplan, releases 1.1 to 1.6 |
| [doc/interface.rst](doc/interface.rst) | Ports, registers, AHB-Lite timing, resets |
| [doc/integration.rst](doc/integration.rst) | Hand-off views, boundary timing, physical and test notes |
| [doc/design_review.rst](doc/design_review.rst) | Review findings and their tests |
| [doc/releases.rst](doc/releases.rst) | History, runs and figures of every release |
| [runs/](runs/) | Run table, run records and sign-off figures |

The block is flat, so timing across a hierarchy does not apply.
