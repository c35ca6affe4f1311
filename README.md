# Arlberg-ICU

Arlberg-ICU is the instanced-draw cull prepass of a desktop GPU's geometry
front end. It takes draw headers and per-instance object-to-view transforms
from the fetch unit, computes a conservative screen rectangle and nearest
depth for every instance in three FP32 FMA lanes, culls instances outside the
view frustum or behind a 16-bit max-depth pyramid, and sends the surviving
instance IDs in order to attribute fetch. Fully visible draws bypass the
lanes. Settings and counters are reached over AHB-Lite. The block is
hardened flat on ASAP7 at 1.125 GHz and is signed off at the slow corner
(SS, 0.63 V, 100 C). Release 1.6.3 is the delivered layout: release 1.6
(its 256 instance records in one 256x256 and one 256x128 SRAM macro, eight
macros in all, in a 28,023 um2 outline) laid out anew with the Hi-Z test's
depth a lower bound of the exact depth for a box at any distance from its
object's origin and at any scale, flushes to zero included, so that the
reset DEPTH_BIAS of 5 never culls a visible instance (specification,
sections 3.2, 3.4 and 13.1), and with the design's assertions off in test
mode.

![Layout](runs/layout_wide_record.png)

The picture shows release 1.6.3 (run `flush_3`), and
[runs/density_wide_record.png](runs/density_wide_record.png) its placement
density. The other pictures in runs/ show earlier releases.

## Status

**Release 1.6.3 is commit dc96f4e and is signed off.** `make signoff`
from a clean clone of dc96f4e with an empty build folder and an empty HOME
(run `release_1_6_3`, record `runs/release_1_6_3.rst`, 44 minutes 32
seconds) rebuilt release 1.6 from commit d52852e with its recorded DEF as
the frozen start, built release 1.6.3 with the DEF of its development run
`flush_3`, and gave SIGNOFF PASS (`signoff/arlberg_icu_wide_record.toml`,
30 checks, record 32 of 32) and `checks PASS`. `make ci` passed 8 of 8
steps from a clean clone in 12 minutes 53 seconds on three threads.
Releases 1.0 to 1.6.2 and the grade are signed off at their own commits
(Releases table). [doc/releases.rst](doc/releases.rst) has every release's
history.

## Targets and results

Release 1.6.3's figures come from run `flush_3`, its whole sign-off
`signoff_flush_3`, `make checks CHECK_VARIANT=wide_record`, `make
side-by-side` and `make record-mutants`. Release 1.6.2's come from run
`widening_3` and its sign-off and checks. (s) marks figures of `make
report-macro-margins` on a sign-off run's layout and extraction, (a) on the
flow's own extraction. Macro figures are estimates from typical-only views.
The figures of release 1.6.1 are in the releases document (section 12.5),
and those of release 1.6, release 1.5 and the grade in its section 10.5.

| Target | Limit | Release 1.6.3 (`flush_3`) | Release 1.6.2 (`widening_3`) |
|---|---|---|---|
| Die; ratio | <= 28,100 um2; 1.4:1 | 28,023 um2; 1.400:1 | 28,023 um2; 1.400:1 |
| Utilization at start, placed, after tree, routed | 61.8% planned at start; the rest reported | 62.3%, 68.1%, 69.4%, 71.3% | 62.3%, 68.1%, 69.3%, 71.2% |
| Setup at SS with OCV | 889 ps, slack >= 0 | +32.9 ps | +17.6 ps |
| Hold at FF; SRAM inputs | slack >= 0; >= 10 ps | +11.4 ps; +26.6 ps (s), +29.2 ps (a) | +11.6 ps; +22.8 ps (s), +27.3 ps (a) |
| Fabric clock, shift, crossings | 2.0 ns, 5 ns, one core period | met | met |
| Port budgets; port register skew | 356/489/400 ps, AHB-Lite 1.0 ns; 44.5 ps | met; 16.7 ps | met; 17.3 ps |
| Slew, load, fanout | Liberty and SDC limits | none over | none over |
| Cycles per instance x lanes | <= 32.4 | 32.007 | 32.007 |
| Bypass latency | <= 7 cycles | 4 | 4 |
| Lanes, cells after synthesis | 3 to 5, about 50,000 | 3, 59,949 | 3, 60,559 |
| Ports, pins, pin order, outline | as release 1.6 | kept (frozen, 0 changes) | kept (frozen, 0 changes) |
| Pin sides, macro orientation, keep-outs | specification, sections 10, 16 and 17 | pass | pass |
| M7 left to the top | a third of the tracks | 33.5% | 33.5% |
| Static IR drop per rail | <= 3% | 1.01%, 0.88% | 0.88%, 1.18% |
| Global route: usage, overflow, over-full die | no overflowing track; the rest reported | 30.7%, 0 tracks (two gcell edges two tracks over the adjusted capacity), 5.6% | 30.0%, 0 tracks (one gcell edge one track over the adjusted capacity), 2.8% |
| SLVT share | <= 25% of cells | 0.5% | 0.9% |
| Flops behind clock gates | >= 92% | 97.1% | 97.1% |
| Standard cells, full load | <= 22.2 mW | 21.859 mW | 21.646 mW |
| Standard-cell leakage at SS, idle | <= 0.35 mW | 0.322 mW | 0.336 mW |
| Half load / full load | <= 58.5% | 56.2% | 57.1% |
| Idle / full load | <= 10% | 8.7% | 9.0% |
| Macros, full, half and idle | idle <= 1.5 mW; not above release 1.5 | 2.627, 1.851, 1.031 mW | 2.627, 1.851, 1.031 mW |
| Macro read margin | 100 ps aimed at | +103.3 ps (s), +93.7 ps (a) | +106.5 ps (s), +97.0 ps (a) |
| Hi-Z depth against the exact depth | never culls a visible instance at DEPTH_BIAS 5 to 65,535 | D never above the exact code where the test reads it (model: 5.1 million probe boxes from 1e-38 to 3e38, none culled in front) | culled boxes whose lanes flush a value to zero, with a half-extent of -0 or a zero qn (D 1974, texels 1938) |
| Port behaviour against release 1.2.1's record store | equal in every cycle | equal in 1,020,633 cycles (`make side-by-side`) | equal in 1,007,679 cycles (`make side-by-side`) |
| Macro clock edges without access | none | 0 of 44,263 | 0 of 44,263 |
| Quiet lanes in idle and bypass | no operand gate open | 12 of 12 clean, `scan_entry` included | 12 of 12 clean, `scan_entry` included |
| Unknown control output after reset | none | none | none |
| Scan | 8 chains, shift at 200 MHz | patterns intact | patterns intact |
| Assertions in scan shift with draws in flight | none fires | none (`scan_entry`, six rounds) | none (`scan_entry`, six rounds) |
| Spare cells | <= 20 um to a group, 1% to 2%, every type | 17.25 um, 1.45% | 16.47 um, 1.35% |
| DEPTH_BIAS reset, ID | 5, 0x49435502 | as 1.2.1 | as 1.2.1 |
| DRC, LVS | clean | clean | clean |
| Equivalence with the RTL | proved | proved | proved |
| Mutants caught; coverage | 85% of 30, 70% of 20; 90% lines, branches | 28 of 30 (release 1.1's survivor and one equivalent mutant), 20 of 20, and 15 of 15 of the record store's own; 99.9%, 99.8% | 28 of 30 (release 1.1's survivor and one equivalent mutant), 20 of 20, and 15 of 15 of the record store's own; 99.9%, 99.8% |

## Closed and open

Release 1.6.3 meets every target of the block at 889 ps in release 1.6's
outline and pins, with the power targets of releases 1.4 to 1.6, and its
Hi-Z test never culls an instance whose exact nearest depth lies in front
of its texels, at any DEPTH_BIAS from 5 to 65,535, any distance of the box
from its object's origin and any scale, with 0 < near < far, s > 0 and
Bs <= 0. Figures in this README come from the runs named above on commit
dc96f4e. The commits after it record the release run, name qn's exponent
among the lanes' outputs in specification section 9.2, join two twin
pieces of the model's tests (the same boxes, the same asserts) and correct
a count in a run record. None of them changes the RTL, the flow or a built
file. `signoff/pending` holds nothing.

Open and known weaknesses:

- The exact box of the depth rule is the one that the lanes read: a
  subnormal word counts as zero and a half-extent by its magnitude. A
  subnormal centre or transform word under a word near the top of the
  range can move the true box by more than the rule's margin, which the
  rule does not cover. With s < 0 and Bs <= 0 a random probe found visible
  instances culled; the rule is stated for s > 0.
- Boxes whose lanes' zmin lies below 2^-100, or whose qn is zero (zmin of
  2^126 or more, or s / zmin below 2^-126), never take the Hi-Z test, and a
  stored half-extent of 2^-126 under transform columns above about 2^90
  widens the box enough that few such boxes reach it (probe: 25% of boxes
  between 1e-25 and 1e-3 reached it, against 57% between 1e-3 and 1e3).
- The frustum rules act on the lanes' zmin and zmax, so a box within
  rounding of the near or far plane, or within flushing distance of it
  below 2^-100, can be culled by them although its exact box touches the
  frustum (532 of 5.1 million probe boxes).
- One surviving mutant of the sign-off's draw (bit 7 of the widening's
  gap) is equivalent to the design, which a Yosys SAT proof of the
  delivered function against its mutated copy confirmed (the same proof
  fails on a copy with the gap shifted by one bit), but sign-off's own
  proof did not decide it.
- The macro read margin is +103.3 ps on the sign-off's extraction and
  +93.7 ps on the flow's own, 6 ps short of the 100 ps that specification
  9.7 keeps.
- A box far from its object's origin loses part of its Hi-Z test, since
  its widened box can cross the near plane: from 31,623 to 100,000 zmin,
  235 of the model test's 652 boxes reach the test.
- The macro power figures are estimates from the kit's views, whose macros
  draw the same energy per access at every size, so a real 256x256 macro
  would save less than the 0.68 mW that release 1.6 showed against
  release 1.5.
- The floorplan holds the input register at its pins and the held row at
  the wide macro by placement regions, which no check of the project
  reports on. The side-by-side simulation covers neither scan shift nor a
  random start state.
- Power with the layout's delays (`make check-power-timed`) was not run
  for releases 1.6.2 and 1.6.3; for earlier releases it is given for
  information only, since no timed run passes the testbench's check 10 ps
  after reset. DRC judges 60 of the die's 300 windows, power comes from
  zero-delay activity, and the SRAMs have typical-only views. The ID reads
  0x49435502 as in releases 1.2.1 to 1.6.2.

The releases document lists every weakness (sections 5.5, 6.5, 7.4, 8.4,
9.4, 10.4, 11.4 and 12.4).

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
| 1.6.1 | 2352463 | `release_1_6_1` |
| 1.6.2 | aa3e564 | `release_1_6_2` |
| 1.6.3 | dc96f4e | `release_1_6_3` |

## Using the repository

The test command, which CI runs, is

    make ci

It runs the reference model's tests, the sign-off's function checks with
the bench, mutants and coverage on the delivered RTL, the quiet-lane check
and the side-by-side simulation of the record stores, then places release
1.6.3 (`make wide_record-place`) with the placement checks, proves the
placed netlist equal to the RTL, and runs the early sign-off and the
floorplan and scan check on it.

`make signoff` rebuilds release 1.6 from its release commit d52852e as the
start of the frozen comparison and stops if its final DEF differs from the
recorded one, then builds release 1.6.3 from the committed files, writes its
hand-off views (`build/views_wide_record`) and pictures, and runs its whole
sign-off beside `make checks`. `make side-by-side`, `side-by-side-selftest`
and `record-mutants` run the comparison of the record stores, its
self-test and the record store's mutants. The delivered RTL is `rtl/` with
the patches `eco/macro_clock_gates.patch`, `eco/depth_bias_reset.patch` and
`eco/wide_record.patch`, and `eco/scan_entry.patch` adds a test to the
testbench copy. Releases 1.0 to 1.6, the grade, their layouts, views and
sign-offs, and the routed-database ECO scripts of releases 1.1, 1.2 and
1.2.1 (`eco/*.tcl`) are built by `make signoff` and the targets of the
releases document at commit d52852e, which also runs their sign-off
configurations in `signoff/`.

The project needs these installed tools: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform,
OpenROAD, Verilator, Python 3, git, KLayout and ImageMagick (for the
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
