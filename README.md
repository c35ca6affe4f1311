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

**Release 1.1 is commit ed44266.** It adds a clock gate in front of each of
the nine SRAM macros, made as an ECO on the routed release 1.0 layout
(specification, section 11; run record `runs/eco_1_1.rst`). `make signoff`
from a clean clone of that commit with an empty build folder rebuilt release
1.0 and the ECO and gave SIGNOFF PASS for both configurations,
`signoff/arlberg_icu.toml` (29 checks) and `signoff/arlberg_icu-eco.toml`
(30 checks), with the lock and every recorded figure compared and equal, and
`checks PASS` on the ECO's layout (run `release_1_1`, record
`runs/release_1_1.rst`, 2 hours 7 minutes). `make ci` passed from a clean
clone with an empty home folder in 15 minutes 35 seconds. The macros' power
at idle falls from 28.39 mW to 1.16 mW (estimates of their typical-only
view). `signoff/pending` is empty, so release 1.1 is **signed off** at every
target. Later commits change only the run records, this README and the
layout picture.

Release 1.0 is commit 236d66e (run `release_1_0`, record
`runs/release_1_0.rst`). Its RTL, flow and layout are unchanged in release
1.1: the flow's router-specific commands moved into hooks in `tools/`, and
the rebuilt release 1.0 database is byte for byte the same (run
`tool_hooks`).

The table gives every target against the release 1.1 layout (run `eco_4`,
its sign-off runs `signoff_eco_1` and `signoff_eco_2`, its views and `make
checks CHECK_VARIANT=eco`, all on commit 8b55c63 and the patch of commit
052d24b, and the same in the release run `release_1_1`), with release
1.0's figure where it differs.

| Target | Limit | Release 1.1 | Release 1.0, where different | From | Status |
|---|---|---|---|---|---|
| Core clock, setup at SS with OCV | 889 ps, slack >= 0 | +10.9 ps | | sign-off, slack | met |
| Hold at FF | slack >= 0 | +12.6 ps; SRAM inputs at least +35.6 ps | SRAM inputs +33.6 ps | sign-off, slack | met |
| SRAM clock gates (ECO target) | enable setup at SS, SRAM input hold >= 10 ps at FF | enable setup +72.6 ps, enable hold +124.7 ps, SRAM input hold +35.6 ps | no gates | sign-off, slack | met |
| Macro power at idle (ECO target) | <= 1.5 mW, SS, routed netlist | 1.160 mW (estimate) | 28.393 mW | `make check-power-routed` | met |
| Macro clock edges without access | none in idle, half and workload | 0 of 58,703 edges, RTL and routed netlist | every cycle | `make check-macro-clocks`, `check-macro-clocks-netlist` | met |
| Fabric clock, shift mode | 2.0 ns, 5 ns | met in both modes | | sign-off, slack | met |
| Port budgets, skew at port registers | 356/489/400 ps, 1.0 ns; 44.5 ps | met, port skew 24.8 ps at SS | 27.2 ps | sign-off, slack and clocks | met |
| Throughput, cycles per instance x lanes | <= 32.4 | 10.669 x 3 = 32.007 | | testbench `workload` | met |
| Bypass latency | <= 7 cycles | 4 | | testbench `bypass` | met |
| Lanes and size | 3 to 5 lanes, about 50,000 cells | 3 lanes, 58,035 cells after synthesis of the patched RTL | 57,919 | sign-off, size | met (nearest to 50,000) |
| Outline and utilization | 1.4:1, 52% at start | 1.400:1, 33,043 um2, 51.7% at start | | `make check-floorplan`, sign-off goals | met |
| Pin sides, macro orientation, keep-outs | plan, section 10 | all pass | | `make check-floorplan` | met |
| Signal layers and M7 reservation | M1 to M7, a third of M7 free | 33.5% of M7 tracks free in 7 bands, open in the LEF | | `make check-m7` | met |
| Static IR drop | <= 3% per rail | 0.74% VDD, 0.81% VSS (estimate: macros typical-only) | 1.73% VDD, 2.06% VSS | sign-off, ir | met |
| SLVT share | <= 25% of cells | 9.4% (routed) | 6.6% (placed) | `make check-gating` | met |
| Flops behind clock gates | >= 92% | 97.1% | | `make check-gating` | met |
| Idle standard-cell power | <= 15% of full load | 11.6% | 11.8% | `make check-power-routed` | met |
| Half-load standard-cell power | <= 60% of full load | 59.3% | 59.4% | `make check-power-routed` | met (aim of 58% not reached) |
| Quiet lanes when idle and under bypass | no operand gate enabled, multiplier inputs held | 12 of 12 runs clean on the RTL and the routed netlist | | `make check-quiet-lanes`, `check-quiet-lanes-netlist` | met |
| Scan | 8 chains, shift at 200 MHz | 8 chains of 1,730 to 1,731 flops, every pattern intact (routed netlist) | placed netlist | `make check-scan` | met |
| No unknown control output after reset | none | none, on the patched RTL and the routed netlist | | `make check-reset-x` | met |
| DRC, LVS, antennas | clean | 0 DRC markers judged, LVS clean; the kit has no antenna rules | | sign-off, drc and lvs | met |
| Frozen start | ports, pins, pin order, outline, placement of release 1.0 | kept; 182 cells added, 40 resized, none moved or removed | | sign-off, frozen | met |
| Equivalence to the RTL | proved | proved against the patched RTL | | sign-off, equiv and rtl; `make equivalence` | met |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 (the survivor argued equivalent) | | sign-off, mutants | met |
| Coverage | 90% lines and branches | 99.9% lines, 98.2% branches | | sign-off, coverage | met |

Power from the routed ECO netlist at the slow corner (SS, 0.63 V, 100 C),
with the activity of the testbench's own runs (`make check-power-routed
CHECK_VARIANT=eco`). The macro figures are estimates from the SRAMs'
typical-only views.

| Load | Standard cells | Macros (estimate) | Macros in release 1.0 |
|---|---|---|---|
| Full (`test=workload`) | 23.363 mW | 3.310 mW | 28.416 mW |
| Half (`test=half`) | 13.854 mW (59.3%) | 2.267 mW | 28.408 mW |
| Idle (`test=idle`) | 2.701 mW (11.6%) | 1.160 mW | 28.393 mW |

Eight blocks draw 186.9 mW of standard-cell power and 26.5 mW in their
macros at full load at the slow corner, 213.4 mW in all, against 414.6 mW
in release 1.0.

Known weaknesses and checks that are estimates or not made:

- The ECO's frozen table keeps the release 1.0 ports, pins, pin order,
  outline and placement, but not its logic or clock tree, which the gates
  and the nine moved SRAM clock buffers change by design. The table excepts
  nothing, since added and resized cells break none of the kept items.
- The macro clock check counts a rising edge with an unknown enable (one
  for each macro in the first cycle of a run, before reset reaches the
  enable's registers) apart, and fails it only where the enable is 0.
- Pyramid bank 2 is clocked 14 ps later at SS and 25 ps later at FF than in
  release 1.0, while the other macros are clocked earlier; its inputs keep
  at least 35.6 ps of hold at FF.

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
coverage), the ECO configuration's lock, design and bench on the patched
copy of the RTL, synthesis and the layout through global placement with its
own checks, the equivalence of the placed netlist with the RTL, the early
sign-off on the placed layout, and the floorplan and scan check.

`make signoff` rebuilds every result from the committed files: synthesis
and the release 1.0 layout to GDS, the ECO (`make eco`: the patched RTL copy
in `build/eco/rtl`, its synthesis, and the gate script on the routed
database), the release 1.1 hand-off views in `build/views` (GDS, LEF,
Liberty at both corners in both modes, netlist, SPEF at both corners, SDC,
and the pin-timing tables of the integration notes) and the pictures in
`runs/`. It then runs the whole sign-off of release 1.0
(`signoff/arlberg_icu.toml`) and of the ECO
(`signoff/arlberg_icu-eco.toml`) one after the other, and beside them the
project's own checks on the ECO's layout (`make checks CHECK_VARIANT=eco`:
floorplan, gating, M7, scan, reset, quiet lanes, equivalence, power and
the macro clock check). `build/` is a scratch folder and is not committed.

Release 1.0 alone is built and signed off with `make signoff-1.0`: its
layout, its views in `build/views_1_0`, its whole sign-off and `make
checks` on it.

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
| `doc/design_review.rst` | Plan and change review findings and the test or run that covers each |
| `runs/` | Run table, run records and sign-off figures |

The block is flat, so timing across a hierarchy does not apply.
