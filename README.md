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

The block is **not signed off**. The `signoff` command gives SIGNOFF PASS on
the routed layout of commit 5963b06 (run `signoff_3` in `runs/runs.csv`,
record `runs/signoff_full_3.rst`, figures in `runs/signoff.csv`), but two of
the project's own checks miss their targets: half-load standard-cell power
and an unknown `scan_out` after reset on the placed netlist. Both are listed
in `signoff/pending`.

The RTL is frozen at commit 08d1266, the last change to `rtl/`, which the
whole sign-off above passed. A later RTL change needs a reason from a report,
a review or a failing test.

The table gives each target of the requirements against the measured figure
and the run that measured it. Sign-off figures come from the whole sign-off
of commit 5963b06; testbench figures from the same run's bench; the
project's own checks from `make checks` on the placed and routed layout of the
same commit.

| Target | Limit | Measured | From | Status |
|---|---|---|---|---|
| Core clock, setup at SS with OCV | 889 ps, slack >= 0 | +14.6 ps | sign-off, slack | met |
| Hold at FF | slack >= 0 | +1.5 ps | sign-off, slack | met |
| Fabric clock, shift mode | 2.0 ns, 5 ns | met in both modes (shift setup +512 ps) | sign-off, slack | met |
| Port budgets, skew at port registers | 356/489/400 ps, 1.0 ns | met, port skew 17.6 ps | sign-off, slack and clocks | met |
| Throughput, cycles per instance x lanes | <= 32.4 | 10.669 x 3 = 32.007 | testbench `workload` | met |
| Bypass latency | <= 7 cycles | 4 | testbench `bypass` | met |
| Lanes and size | 3 to 5 lanes, about 50,000 cells | 3 lanes, 58,726 cells after synthesis | sign-off, size | met (nearest to 50,000) |
| Outline and utilization | 1.4:1, 52% at start | 1.400:1, 51.8% at start, 56.9% placed, 58.6% final | `make check-floorplan`, sign-off | met |
| Pin sides, macro orientation, keep-outs | plan, section 10 | all pass | `make check-floorplan` | met |
| Signal layers and M7 reservation | M1 to M7, a third of M7 free | 33.5% of M7 tracks free in 7 bands, open in the LEF | `make check-m7` | met |
| Static IR drop | <= 3% per rail | 1.77% VDD, 2.11% VSS (estimate: macros typical-only) | sign-off, ir | met |
| SLVT share | <= 25% of cells | 5.7% | `make check-gating` | met |
| Flops behind clock gates | >= 92% | 94.3% | `make check-gating` | met |
| Idle standard-cell power | <= 15% of full load | 12.9% (routed netlist) | `make check-power-routed` | met |
| Half-load standard-cell power | <= 60% of full load | 61.5% (routed), 59.2% (placed) | `make check-power-routed` | **missed** |
| Scan | 8 chains, shift at 200 MHz | 8 chains of 1,730 to 1,731 flops, every pattern intact | `make check-scan` | met |
| No unknown control output after reset | none | RTL passes; placed netlist leaves `scan_out[5:0]` unknown | `make check-reset-x` | **missed** |
| DRC, LVS, antennas | clean | 0 DRC, LVS clean | sign-off, drc and lvs | met |
| Equivalence to the RTL | proved | proved (synthesized and routed netlists) | sign-off, equiv and rtl; `make equivalence` | met |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | sign-off, mutants | met |
| Coverage | 90% lines and branches | 99.9% lines, 99.8% branches | sign-off, coverage | met |

Known weaknesses: hold at the fast corner has only 1.5 ps of margin, on a
write-data input of record macro 1, whose timing view is typical-only; the
unknown scan outputs after reset and the half-load power above are open.

Full-load power with the workload's activity is 66.6 mW at the typical
corner, of which 36.9 mW are the macros (sign-off, power; an estimate, as the
macros have a typical view only).

## Using the repository

The test command, which CI runs, is

    make ci

It runs the function checks of the sign-off (lock, design, bench, mutants,
coverage), synthesis and the layout through global placement with its own
checks, the equivalence of the placed netlist with the RTL, the early
sign-off on the placed layout, and the floorplan and scan check.

`make signoff` rebuilds every result from the committed files, from
synthesis to GDS and the hand-off views in `build/views` (GDS, LEF, Liberty
at both corners, netlist, SPEF, SDC), then runs the whole sign-off and the
project's own checks. `build/` is a scratch folder and is not committed.

The project needs these installed tools: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform,
OpenROAD, Verilator, Python 3 and KLayout. The synthesis, place-and-route,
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
