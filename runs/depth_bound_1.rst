.. ----------------------------------------------------------------------------
.. depth_bound_1.rst  Release 1.6.1 with the Hi-Z depth as a lower bound
.. ----------------------------------------------------------------------------

==================================================
Release 1.6.1 with the Hi-Z depth as a lower bound
==================================================

1. Faults
=========

With DEPTH_BIAS at its reset value of 5, release 1.6 culled visible
instances close to the near plane. A flat pyramid at 2017 and a cube of
half-size 1/64 on the view axis with its near face at z = 1.01562727
(near 1.0, far 2.0, s 32) gave an end-of-draw beat with a count of 0,
where the exact depth of 2,016.78 codes lies in front of the texels. The
lanes gave D = 2025. The reciprocal of zmin (seed and one Newton step)
lies up to 7e-5 below 1 / zmin, always on the small side, and operation 31
turns that into up to 4.6 far / (far - near) codes at the near plane. The
reference model's old arithmetic gave the largest D above the exact code
as 21, 13, 9, 7, 6, 5, 5, 4 and 4 codes for far / near of 1.25, 1.5, 2, 3,
4, 6, 10, 100 and 1,000, and with a bias of 5 it culled 105 of 340, 51 of
681, 9 of 956 and 2 of 956 visible instances at 1.25, 1.5, 2 and 3.

The design's concurrent assertions were disabled only by reset and unknown
values. In scan shift with draws in flight, the clock gates open and
registers load out of turn, and the new test failed in round 2 of every
run::

   [70310000] %Error: icu_retire.sv:386: Assertion failed in arlberg_icu_tb.dut.u_survivor.u_retire: 'assert' failed.

CI placed, proved and checked only release 1.0's RTL and configuration.

2. Mend
=======

Operation 9 forms zmin's Newton error against 1 + 2^-12 (0x3F800800, lane
operand source 31) in place of 1.0, so 1 / zmin lies 1.7267e-4 to
2.4421e-4 above the exact value over every mantissa and D is never above
the exact code at the lanes' zmin (specification, sections 3.2 and 13.1).
The lane program keeps its 32 operations. The assertions of ``icu_retire``,
``icu_credit``, ``icu_eod_queue``, ``icu_counters`` and
``icu_settings_sync`` are off while ``test_mode`` is 1; ``test_mode`` is an
input of those modules that drives no logic, and synthesis of the
delivered RTL gave the same netlist byte for byte before and after. The
Makefile builds one layout, and CI places it.

3. Tests
========

Each new test failed before its mend and passes after it.

=====================================  ======================  ========================
Test                                   Before                  After
=====================================  ======================  ========================
Model, bounded reciprocal              bound -6.1e-5           1.73e-4 to 2.44e-4
Model, culled against exact depth      D 896, exact 895.62     D never above exact
Model, the example at the reset bias   D 2025, culled          D 1994, kept
Bench ``depth_bias_reset``             culled (``80000000``)   pass
Bench ``scan_entry``                   icu_retire.sv:386       pass, 16 of 16 runs
=====================================  ======================  ========================

The culled-instance test takes 6,467 boxes at far / near from 1.25 to
1,000 and checks every bias from 0 to 5. The bench's ``depth_bias_reset``
run carries the example in its draw 0, and ``scan_entry`` runs six rounds
of 300 shift cycles.

The bench's vectors come again from the mended model. The hiz, settings,
backpressure and corner sets change, and the depth_bias set of the
DEPTH_BIAS patch now holds the example and an instance 3 codes behind the
texels that tells a bias of 0 from 5.

4. Layout
=========

Run ``depth_bound_1`` is ``make wide_record`` on eight threads, cores 0 to
7, in 4 minutes from synthesis to the final layout with its spare cells,
with release 1.6's flow and floorplan unchanged. Its final DEF is
9f442e5e... The table compares it with release 1.6 (run
``wide_record_4``).

==================================  ==================  ==================
Figure                              ``wide_record_4``   ``depth_bound_1``
==================================  ==================  ==================
Cells after synthesis               59,758              58,854
Utilization at the start            61.8%               61.6%
Utilization placed                  67.7%               67.5%
Utilization routed, without fill    71.2%               70.3%
Tree buffers                        1,621               1,648
Hold buffers at the tree stage      1,629               1,717
Global route usage (M4)             29.7% (41.5%)       29.2% (41.4%)
Overflowing tracks at global route  0                   0
Die above 100% at global route      3.4%                4.1%
Setup at global route (flow)        +18.0 ps            +24.5 ps
SLVT cells bought after the tree    205                 207
Spare groups, cells                 79, 1,027           81, 1,053
==================================  ==================  ==================

5. Sign-off and checks
======================

The whole sign-off ``signoff_depth_bound_1`` (eight threads, cores 0 to 7,
29 minutes, with ``--record``) gave::

   SIGNOFF PASS arlberg_icu_wide_record: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with setup +30.0 ps at SS, hold +10.9 ps at FF, port skew 14.9 ps, drop
0.93% on VDD and 1.14% on VSS, frozen ports, pins, pin order and outline
against release 1.6's DEF (0 changes each), and mutants 29 of 30 and 20 of
20. ``make checks CHECK_VARIANT=wide_record`` (cores 8 to 11) passed every
check but three on its first run: check-m7 found no abstract, since the
views had not been written yet, and the quiet-lane checks on the RTL and
on the netlist failed in the ``scan_entry`` test, whose shift opens every
clock gate by design. With the views written and the quiet-lane check
leaving that test out, both passed::

   power PASS: full 21.857 mW (limit 22.2 mW), half 56.7% (limit 58.5%), idle 8.8% (limit 10%), standard cells, slow corner, leakage 0.307 mW at idle (limit 0.35 mW), spare cells' leakage included (1.222 uW, 0.40% of leakage); macros 2.627 / 1.851 / 1.031 mW at full, half and idle (idle limit 1.5 mW, each at most 3.310 / 2.267 / 1.160 mW)
   m7 PASS: layout pass, declared bands pass, LEF abstract pass; 1036 of 3095 M7 tracks declared for the top level
   quiet-lanes-netlist PASS: 12 of 12 bench runs clean on the netlist build/checks_wide_record/final/arlberg_icu.v, 553677 idle, 218898 bypass-only and 557613 held lane-cycles judged; left out, as they enter scan shift: scan_entry

``make report-macro-margins`` gave a read margin of +124.1 ps on the
sign-off run's extraction and +117.6 ps on the flow's, and SRAM input hold
of +21.0 ps and +25.5 ps (release 1.6: +33.7 and +37.3 ps). ``make
side-by-side`` passed 14 runs of 1,005,087 core cycles, and ``make
record-mutants`` caught 15 of 15. Full-load power rose by 0.46 mW against
release 1.6 in the new placement and tree.

``make check-selftest`` (cores 8 to 11, 14 minutes), whose inputs are now
the delivered RTL and the spare-cell layout, gave::

   selftest PASS: 10 of 10 checks failed on their corrupted input

``make ci`` from a clean clone on three threads (cores 12 to 14, empty
HOME) passed 7 of 8 steps in 10 minutes 40 seconds before the quiet-lane
check left ``scan_entry`` out; check-quiet-lanes failed as above.

6. Not run or not met
=====================

No mutant of the sign-off's draw fell on the changed operand select; the
changed arithmetic is covered by the bench runs, which fail on the old
lanes (12 of 16 passed there). Power with the layout's delays was not run
for this layout. Boxes whose depth terms lie thousands of times their zmin
from their object's origin can still be culled at the reset bias, through
the rounding of zmin in operations 0 to 7 (specification, section 13.1).
The quiet-lane checkers have no ``test_mode`` input, so the shift of
``scan_entry`` is not judged by them.
