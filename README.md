# Arlberg-ICU

Arlberg-ICU is the instanced-draw cull prepass of a desktop GPU's geometry
front end. It takes draw headers and per-instance object-to-view transforms
from the fetch unit, computes a conservative screen rectangle and nearest
depth for every instance in three FP32 FMA lanes, culls instances outside the
view frustum or behind a 16-bit max-depth pyramid, and sends the surviving
instance IDs in order to attribute fetch. Fully visible draws bypass the
lanes. Settings and counters are reached over AHB-Lite. The block is
hardened flat on ASAP7 at 1.125 GHz with nine SRAM macros and is signed off
at the slow corner (SS, 0.63 V, 100 C).

![Layout](runs/layout.png)

## Status

**Release 1.0 is commit 236d66e.** `make signoff` from a
clean clone of that commit with an empty build folder gave SIGNOFF PASS
(29 checks, the lock and the recorded figures compared) and `checks PASS`,
with the figures below unchanged (run `release_1_0`, record
`runs/release_1_0.rst`). `make ci` passed from a clean clone with an empty
home folder in 13 minutes 20 seconds. Later commits change this README, the
run records in `runs/` and one sentence of the integration notes, and read
the pin-timing tables' periods and uncertainty from the mode's SDC instead of
repeating them in the Makefile (the tables come out the same); they touch
neither the design nor the flow.

The block is **signed off** at its targets. The `signoff` command gives
SIGNOFF PASS on the routed layout of commit 3b1a20c (run `signoff_4` in
`runs/runs.csv`, record `runs/signoff_full_4.rst`, figures in
`runs/signoff.csv`), and every check of the project's own (`make checks`)
passes on the same layout. `signoff/pending` is empty. One aim is not
reached: half-load power meets its 60% limit with 0.6 points to spare, not
the 58% aimed at (see the weaknesses below).

The figures below come from commit 3b1a20c's layout (run `final_8`), its
whole sign-off (run `signoff_4`, made on commit e568afc, which changes only
the views check), its hand-off views and `make checks` on it. The last RTL
changes, at commits 96c48c7 and 3b1a20c, were made for half-load power;
their reasons are in the specification's RTL-change table (section 9.8) and
the closure run record.

| Target | Limit | Measured | From | Status |
|---|---|---|---|---|
| Core clock, setup at SS with OCV | 889 ps, slack >= 0 | +10.9 ps | sign-off, slack | met |
| Hold at FF | slack >= 0 | +12.6 ps; SRAM inputs at least +33.6 ps | sign-off, slack | met |
| Fabric clock, shift mode | 2.0 ns, 5 ns | met in both modes (shift setup +513.6 ps) | sign-off, slack | met |
| Port budgets, skew at port registers | 356/489/400 ps, 1.0 ns; 44.5 ps | met, port skew 27.2 ps at SS | sign-off, slack and clocks | met |
| Throughput, cycles per instance x lanes | <= 32.4 | 10.669 x 3 = 32.007 | testbench `workload` | met |
| Bypass latency | <= 7 cycles | 4 | testbench `bypass` | met |
| Lanes and size | 3 to 5 lanes, about 50,000 cells | 3 lanes, 57,919 cells after synthesis | sign-off, size | met (nearest to 50,000) |
| Outline and utilization | 1.4:1, 52% at start | 1.400:1, 33,043 um2 (goal <= 33,100), 51.7% at start, 56.8% placed, 59% final | `make check-floorplan`, sign-off goals | met |
| Pin sides, macro orientation, keep-outs | plan, section 10 | all pass | `make check-floorplan` | met |
| Signal layers and M7 reservation | M1 to M7, a third of M7 free | 33.5% of M7 tracks free in 7 bands, open in the LEF | `make check-m7` | met |
| Static IR drop | <= 3% per rail | 1.73% VDD, 2.06% VSS (estimate: macros typical-only) | sign-off, ir | met |
| SLVT share | <= 25% of cells | 6.6% | `make check-gating` | met |
| Flops behind clock gates | >= 92% | 97.1% | `make check-gating` | met |
| Idle standard-cell power | <= 15% of full load | 11.8% (routed netlist) | `make check-power-routed` | met |
| Half-load standard-cell power | <= 60% of full load | 59.4% (routed), 57.3% (placed) | `make check-power-routed` | met (aim of 58% not reached) |
| Quiet lanes when idle and under bypass | no operand gate enabled, multiplier inputs held | 12 of 12 runs clean on the RTL and on the routed netlist | `make check-quiet-lanes`, `check-quiet-lanes-netlist` | met |
| Scan | 8 chains, shift at 200 MHz | 8 chains of 1,730 to 1,731 flops, every pattern intact | `make check-scan` | met |
| No unknown control output after reset | none | none, on the RTL and the placed and routed netlists | `make check-reset-x`, `check-reset-x-routed` | met |
| DRC, LVS, antennas | clean | 0 DRC markers judged, LVS clean; the kit has no antenna rules | sign-off, drc and lvs | met |
| Equivalence to the RTL | proved | proved (synthesized and routed netlists) | sign-off, equiv and rtl; `make equivalence` | met |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 (the survivor argued equivalent) | sign-off, mutants | met |
| Coverage | 90% lines and branches | 99.9% lines, 98.2% branches | sign-off, coverage | met |

Power from the routed netlist of run `final_8` at the slow corner (SS,
0.63 V, 100 C), with the activity of the testbench's own runs and the
routed parasitics (`make check-power-routed`). The macro figures are
estimates from the SRAMs' typical-only views, and barely change with load.

| Load | Standard cells | Macros (estimate) | Macros' share |
|---|---|---|---|
| Full (`test=workload`) | 23.410 mW | 28.416 mW | 54.8% |
| Half (`test=half`) | 13.905 mW (59.4%) | 28.408 mW | 67.1% |
| Idle (`test=idle`) | 2.762 mW (11.8%) | 28.393 mW | 91.1% |

Eight blocks, one for each geometry front end of the chip, draw 187.3 mW of
standard-cell power and about 227.3 mW in their macros at full load at the
slow corner, 414.6 mW in all. Sign-off's own figure for one block under the
workload at the typical corner is 65.91 mW, macros included as estimates
(run `signoff_4`).

Known weaknesses and checks that are estimates or not made:

- Half-load power is 59.4% of full load on the routed netlist, 0.6 points
  under the limit; three measured changes did not reach the 58% aimed at.
  The rest comes from the lane schedule at half load, where the lanes'
  operations differ from cycle to cycle and their multiply-add logic
  toggles more per instance (closure run record, section 5).
- The SRAM macros have typical-only timing and power views. Their timing at
  SS and FF is the typical view with a 10% derate, and their power and the
  IR drop that follows from it are estimates. The kit has no layout for
  them: the GDS holds them as empty references.
- Sign-off's DRC ran its deck on 71 of the die's 352 windows, and does not
  judge 43,263 markers in 16 rules that the kit's stock blocks break too.
  The kit has no LVS deck: LVS traces metal and vias to the cells' pins and
  extracts no device.
- Power activity comes from zero-delay simulation, so glitch power is left
  out. The quiet-lane checks on the routed netlist are zero-delay runs too.
- Equivalence compares the netlists with `scan_en` at 0 and leaves
  `scan_out` out; the scan path is covered by `make check-scan`.
- The timing models leave out exceptions with `-through` or `-to`, so they
  may be tighter than the block (integration notes, section 6.4).

## Using the repository

The test command, which CI runs, is

    make ci

It runs the function checks of the sign-off (lock, design, bench, mutants,
coverage), synthesis and the layout through global placement with its own
checks, the equivalence of the placed netlist with the RTL, the early
sign-off on the placed layout, and the floorplan and scan check.

`make signoff` rebuilds every result from the committed files, from
synthesis to GDS and the hand-off views in `build/views` (GDS, LEF, Liberty
at both corners in both modes, netlist, SPEF at both corners, SDC, and the
pin-timing tables of the integration notes), draws the layout pictures in
`runs/`, then runs the whole sign-off and the project's own checks
(`make checks`: floorplan, gating, M7, scan, reset on the RTL and both
netlists, quiet lanes on the RTL and the routed netlist, equivalence, and
power on the placed and routed netlists). `build/` is a scratch folder and
is not committed.

The project needs these installed tools: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform,
OpenROAD, Verilator, Python 3, KLayout and ImageMagick (for the
pictures). The synthesis, place-and-route,
simulation and equivalence tools, their versions and the step each runs are
listed in `tools/README.rst`.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | Formats, arithmetic, lane program, cull rules, pyramid, survivor stream, implementation, floorplan |
| `doc/interface.rst` | Ports, registers, AHB-Lite timing, shared resources, resets |
| `doc/integration.rst` | Hand-off views, clocks, boundary timing, physical and test notes |
| `doc/design_review.rst` | Plan review findings and the test or run that covers each |
| `runs/` | Run table, run records and sign-off figures |

The block is flat, so timing across a hierarchy does not apply.
