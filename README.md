# Arlberg-ICU

Arlberg-ICU is the instanced-draw cull prepass of a desktop GPU's geometry
front end. It takes draw headers and per-instance object-to-view transforms
from the fetch unit, computes a conservative screen rectangle and nearest
depth for every instance in three FP32 FMA lanes, culls instances outside the
view frustum or behind a 16-bit max-depth pyramid, and sends the surviving
instance IDs in order to attribute fetch. Fully visible draws bypass the
lanes. Settings and counters are reached over AHB-Lite. The block is
hardened flat on ASAP7 at 1.125 GHz and is signed off at the slow corner
(SS, 0.63 V, 100 C). Release 1.6.2 is the delivered layout: release 1.6
(its 256 instance records in one 256x256 and one 256x128 SRAM macro, eight
macros in all, in a 28,023 um2 outline) laid out anew with the Hi-Z test's
depth a lower bound of the exact depth for a box at any distance from its
object's origin, so that the reset DEPTH_BIAS of 5 never culls a visible
instance (specification, sections 3.4 and 13.1), and with the design's
assertions off in test mode.

![Layout](runs/layout_wide_record.png)

The picture shows release 1.6.2 (run `widening_3`), and
[runs/density_wide_record.png](runs/density_wide_record.png) its placement
density. The other pictures in runs/ show earlier releases.

## Status

**Release 1.6.2 is commit aa3e564 and is signed off.** `make signoff`
from a clean clone of aa3e564 with an empty build folder and an empty HOME
(run `release_1_6_2`, record `runs/release_1_6_2.rst`, 39 minutes 46
seconds) rebuilt release 1.6 from commit d52852e with its recorded DEF as
the frozen start, built release 1.6.2 with the DEF of its development run
`widening_3`, and gave SIGNOFF PASS (`signoff/arlberg_icu_wide_record.toml`,
30 checks, record 32 of 32) and `checks PASS`. `make ci` passed 8 of 8
steps from a clean clone in 11 minutes 36 seconds on three threads.
Releases 1.0 to 1.6.1 and the grade are signed off at their own commits
(Releases table). [doc/releases.rst](doc/releases.rst) has every release's
history.

## Targets and results

Release 1.6.2's figures come from run `widening_3`, its whole sign-off
`signoff_widening_3`, `make checks CHECK_VARIANT=wide_record`, `make
side-by-side` and `make record-mutants`. Release 1.6.1's come from run
`depth_bound_1` and its sign-off and checks. (s) marks figures of `make
report-macro-margins` on a sign-off run's layout and extraction, (a) on the
flow's own extraction. Macro figures are estimates from typical-only views.
The figures of release 1.6, release 1.5 and the grade are in the releases
document (section 10.5).

| Target | Limit | Release 1.6.2 (`widening_3`) | Release 1.6.1 (`depth_bound_1`) |
|---|---|---|---|
| Die; ratio | <= 28,100 um2; 1.4:1 | 28,023 um2; 1.400:1 | 28,023 um2; 1.400:1 |
| Utilization at start, placed, after tree, routed | 61.8% planned at start; the rest reported | 62.3%, 68.1%, 69.3%, 71.2% | 61.6%, 67.5%, 68.8%, 70.3% |
| Setup at SS with OCV | 889 ps, slack >= 0 | +17.6 ps | +30.0 ps |
| Hold at FF; SRAM inputs | slack >= 0; >= 10 ps | +11.6 ps; +22.8 ps (s), +27.3 ps (a) | +10.9 ps; +21.0 ps (s), +25.5 ps (a) |
| Fabric clock, shift, crossings | 2.0 ns, 5 ns, one core period | met | met |
| Port budgets; port register skew | 356/489/400 ps, AHB-Lite 1.0 ns; 44.5 ps | met; 17.3 ps | met; 14.9 ps |
| Slew, load, fanout | Liberty and SDC limits | none over | none over |
| Cycles per instance x lanes | <= 32.4 | 32.007 | 32.007 |
| Bypass latency | <= 7 cycles | 4 | 4 |
| Lanes, cells after synthesis | 3 to 5, about 50,000 | 3, 60,559 | 3, 58,854 |
| Ports, pins, pin order, outline | as release 1.6 | kept (frozen, 0 changes) | kept (frozen, 0 changes) |
| Pin sides, macro orientation, keep-outs | specification, sections 10, 16 and 17 | pass | pass |
| M7 left to the top | a third of the tracks | 33.5% | 33.5% |
| Static IR drop per rail | <= 3% | 0.88%, 1.18% | 0.93%, 1.14% |
| Global route: usage, overflow, over-full die | no overflowing track; the rest reported | 30.0%, 0 tracks (one gcell edge one track over the adjusted capacity), 2.8% | 29.2%, 0 tracks, 4.1% |
| SLVT share | <= 25% of cells | 0.9% | 0.4% |
| Flops behind clock gates | >= 92% | 97.1% | 97.1% |
| Standard cells, full load | <= 22.2 mW | 21.646 mW | 21.857 mW |
| Standard-cell leakage at SS, idle | <= 0.35 mW | 0.336 mW | 0.307 mW |
| Half load / full load | <= 58.5% | 57.1% | 56.7% |
| Idle / full load | <= 10% | 9.0% | 8.8% |
| Macros, full, half and idle | idle <= 1.5 mW; not above release 1.5 | 2.627, 1.851, 1.031 mW | 2.627, 1.851, 1.031 mW |
| Macro read margin | 100 ps aimed at | +106.5 ps (s), +97.0 ps (a) | +124.1 ps (s), +117.6 ps (a) |
| Hi-Z depth against the exact depth | never culls a visible instance at DEPTH_BIAS 5 to 65,535 | D never above the exact code (model: origins up to 1,000,000 zmin) | culled a box 6,839 units from its origin (D 1988, texels 1982) |
| Port behaviour against release 1.2.1's record store | equal in every cycle | equal in 1,007,679 cycles (`make side-by-side`) | equal in 1,005,087 cycles |
| Macro clock edges without access | none | 0 of 44,263 | 0 of 44,263 |
| Quiet lanes in idle and bypass | no operand gate open | 12 of 12 clean, `scan_entry` included | 12 of 12 clean (shift test left out) |
| Unknown control output after reset | none | none | none |
| Scan | 8 chains, shift at 200 MHz | patterns intact | patterns intact |
| Assertions in scan shift with draws in flight | none fires | none (`scan_entry`, six rounds) | none |
| Spare cells | <= 20 um to a group, 1% to 2%, every type | 16.47 um, 1.35% | 15.79 um, 1.50% |
| DEPTH_BIAS reset, ID | 5, 0x49435502 | as 1.2.1 | as 1.2.1 |
| DRC, LVS | clean | clean | clean |
| Equivalence with the RTL | proved | proved | proved |
| Mutants caught; coverage | 85% of 30, 70% of 20; 90% lines, branches | 28 of 30 (release 1.1's survivor and one equivalent mutant), 20 of 20, and 15 of 15 of the record store's own; 99.9%, 99.8% | 29 of 30, 20 of 20, 15 of 15; 99.9%, 99.8% |

## Closed and open

Release 1.6.2 meets every target of the block at 889 ps in release 1.6's
outline and pins, with the power targets of releases 1.4 to 1.6, and its
Hi-Z test never culls an instance whose exact nearest depth lies in front
of its texels, at any DEPTH_BIAS from 5 to 65,535 and any distance of the
box from its object's origin. Figures in this README come from the runs
named above on commit aa3e564. The commit after it records the release run
and changes no built file. `signoff/pending` holds nothing.

Open and known weaknesses:

- One surviving mutant of the sign-off's draw (bit 7 of the widening's
  gap) is equivalent to the design, which a SAT proof of the function
  confirmed, but sign-off's own proof did not decide it.
- The macro read margin is +106.5 ps on the sign-off's extraction and
  +97.0 ps on the flow's own, 3 ps short of the 100 ps that specification
  9.7 keeps. Leakage is 14 uW under its limit, and setup slack +17.6 ps
  against +30.0 ps in release 1.6.1.
- `in_ready` leaves the top 166 ps at SS in place of 233 ps in release
  1.6.1 (integration notes, section 15).
- A box far from its object's origin loses part of its Hi-Z test, since
  its widened box can cross the near plane: from 31,623 to 100,000 zmin,
  266 of the model test's 633 boxes reach the test, against 626 without
  the widening. The depth bound assumes that no result of lane operations
  0 to 7 is flushed to zero.
- The macro power figures are estimates from the kit's views, whose macros
  draw the same energy per access at every size, so a real 256x256 macro
  would save less than the 0.68 mW that release 1.6 showed against
  release 1.5.
- The floorplan holds the input register at its pins and the held row at
  the wide macro by placement regions, which no check of the project
  reports on. The side-by-side simulation covers neither scan shift nor a
  random start state.
- Power with the layout's delays (`make check-power-timed`) was not run
  for release 1.6.2; for earlier releases it is given for information only,
  since no timed run passes the testbench's check 10 ps after reset. DRC
  judges 60 of the die's 300 windows, power comes from zero-delay
  activity, and the SRAMs have typical-only views. The ID reads 0x49435502
  as in releases 1.2.1 to 1.6.1.

The releases document lists every weakness (sections 5.5, 6.5, 7.4, 8.4,
9.4, 10.4 and 11.4).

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

## Using the repository

The test command, which CI runs, is

    make ci

It runs the reference model's tests, the sign-off's function checks with
the bench, mutants and coverage on the delivered RTL, the quiet-lane check
and the side-by-side simulation of the record stores, then places release
1.6.2 (`make wide_record-place`) with the placement checks, proves the
placed netlist equal to the RTL, and runs the early sign-off and the
floorplan and scan check on it.

`make signoff` rebuilds release 1.6 from its release commit d52852e as the
start of the frozen comparison and stops if its final DEF differs from the
recorded one, then builds release 1.6.2 from the committed files, writes its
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
