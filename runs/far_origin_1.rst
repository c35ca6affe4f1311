.. ----------------------------------------------------------------------------
.. far_origin_1.rst  Release 1.6.2 with widened half-extents
.. ----------------------------------------------------------------------------

=======================================
Release 1.6.2 with widened half-extents
=======================================

1. Fault
========

Release 1.6.1 still culled visible instances at the reset DEPTH_BIAS of 5
when a box lay far from its object's origin, as it does for a mesh stored
in world coordinates. After a load of 512 beats with every texel at 1982,
a header with cz = 6,839.07 and half-extents of 1/64 and one record of a
view turned about y (m23 = -4,103.07) gave an end-of-draw beat with a count
of 0, where the exact depth of 1,981.77 codes lies in front of the texels.
Operation 0 rounds m20 cx + m23 = -4,102.406003 to -4,102.405762, 2.4e-4
high, operation 4 cancels the large terms, and the lanes' zmin came out
2.37e-4 of zmin too large. Operation 9's margin and the bias do not cover
that, and D was 1988. The error grows without limit with the distance from
the origin over zmin, and specification 13.1 had only stated the
condition (terms below 50 times zmin) under which the bound held.

The quiet-lane checkers had no ``test_mode`` input, and the quiet-lane
check left the ``scan_entry`` test out of its runs.

2. Mend
=======

The draw table widens each half-extent as the header is taken, by
2^(E - 146) for E the larger exponent field of the extent and its centre,
which is at least 2^-21 (``|ck|`` + ek) (specification, section 3.4). The
widened box's depth extent then exceeds the rounding of operations 0 to 7,
and the lanes' zmin is at most 2^-22 of zmin above the exact value at any
distance from the origin. The lane program, its 32 operations, the cycles
per instance and the bypass latency are unchanged, and the model and RTL
stay bit-exact (``widened_extent`` and ``table_terms`` in the model,
``icu_pkg::widened_extent`` in the RTL). The exponents of cy and cz are
held from header beat 0 in a gated 16-bit register, each widening sees its
words only in its own header beat, and the carries of the step come from a
prefix AND.

The quiet-lane checkers are the locked copies with ``test_mode``, and the
check runs every bench run again.

3. Tests
========

Each new test failed before the mend and passes after it.

==============================================  =====================  ==================
Test                                            Before                 After
==============================================  =====================  ==================
Model, boxes far from their origin (5,292)      157 culled in front    0 culled
Model, the far-origin example at the reset      D 1988, culled         D 1383, kept
bias
Bench ``depth_bias_reset``, draw 20             ``80280000`` (count 0) pass
Quiet-lane check with ``scan_entry``            left out               12 of 12 clean
==============================================  =====================  ==================

The model test takes origins 10 to 100,000 near-face depths from the box,
log-uniform, at far / near from 1.25 to 1,000, and holds D to the exact
code through the whole block path, at bias 5 and one larger bias. Without
the widening the first box was culled at 8,430 zmin, 5.1% were culled from
10,000 to 31,623 zmin and 19.2% from 31,623 to 100,000. A further run of
20,400 boxes with origins up to 1,000,000 zmin and biases 0 and 5 found no
D above the exact code where the lanes' zmin is beyond the near plane.
With the old RTL (commit 10190f6's parent) and the new vectors, the three
reset runs of the bench failed on the new case::

   ERROR 65117.897 ns, core cycle 73248: depth_bias draw 20 (tag 20, candidate 0) beat 0: received 80280000, expected 00140000

With the earlier quiet-lane checkers, which judge samples taken in test
mode, the check failed the three reset runs that carry ``scan_entry``
(9 of 12 clean), and with the new ones it passed 12 of 12 on the RTL and
on the routed netlist.

``icu_pkg::widened_extent`` matched the model's function on 200,400 words
(special values and random words) in Icarus and Verilator. The comparison
failed on 195,055 of them against a model with a step of 2^(E - 145).

The bench's vectors come from the mended model. Only ``corner_input.hex``
changes in the base set (the tie draw's ex is one widening step below 1.5,
and the boundary and cancellation records move), no expected stream
changes, and the depth_bias set gains the far-origin case with a second
flat pyramid at 1982.

4. Layout
=========

Three layouts were made with release 1.6's flow and floorplan, each with
``make wide_record`` on eight threads (cores 0 to 7) in about 3 minutes.
The first form of the widening, a 32-bit add of the step on the header
bus, took the synthesis from 58,862 to 61,237 cells and its ideal-clock
slack from -92 to -229 ps, and the layout failed the power check. The path
from the tail slot through the widening ran close to the clock, and
synthesis bought LVT across the draw table and the lanes. The second form
(an increment, gated inputs) passed power with leakage 4 uW under the
limit. The third holds the centre exponents and takes the carries from a
prefix AND, and is the release layout.

============================  ================  ================  ================
Figure                        ``widening_1``    ``widening_2``    ``widening_3``
============================  ================  ================  ================
Cells after synthesis         61,237            61,655            60,559
LVT / SLVT cells, final       not counted       20,334 / 604      17,679 / 692
Setup at SS (sign-off)        +11.3 ps          +30.8 ps          +17.6 ps
Hold at FF (sign-off)         +10.2 ps          +10.1 ps          +11.6 ps
Full-load power               22.157 mW         21.639 mW         21.646 mW
Half / idle of full           59.3% / 10.9%     57.2% / 8.2%      57.1% / 9.0%
Leakage at SS, idle           0.326 mW          0.346 mW          0.336 mW
============================  ================  ================  ================

Run ``widening_1`` failed the power check::

   power FAIL: full 22.157 mW (limit 22.2 mW), half 59.3% (limit 58.5%), idle 10.9% (limit 10%), ... over: idle, half

Run ``widening_3`` (final DEF 0476a87e...) starts at 62.3% utilization
(release 1.6.1: 61.6%), is placed at 68.1%, reaches 69.3% after the tree
and 71.2% routed without fill. Global route uses 30.0% of the tracks (M4
42.1%), with one gcell edge one track over the adjusted capacity and free
tracks on it, and 2.8% of the die above 100%. The flow's setup is
+18.9 ps at global route.

5. Sign-off and checks
======================

The whole sign-off ``signoff_widening_3`` (eight threads, cores 0 to 7,
33 minutes, with ``--record``) gave::

   SIGNOFF PASS arlberg_icu_wide_record: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with setup +17.6 ps at SS, hold +11.6 ps at FF, port skew 17.3 ps, drop
0.88% on VDD and 1.18% on VSS, and 0 changes of ports, pins, pin order and
outline against release 1.6's DEF. The mutants check caught 28 of 30 and
20 of 20. One survivor is new::

   survivor 20 (all): ... icu_pkg.sv:81: bit 7 of 'difference[8] ? 8'd0 : difference[7:0]' stuck at 0 in 'gap + 8'(EXTENT_STEP_SHIFT)', in the logic of u_draw_table.header_beat1

The step's mask reads bit 7 of the gap only when the gap is above 19, where
the stored value is the second case of section 3.4 and uses no mask, so no
input tells the mutant apart. A Yosys SAT proof of the function against its
mutated copy (``sat -prove differ 0 -verify`` on a miter) found no
difference, and the same proof failed on a copy with the mask's gap shifted
by one bit. The other survivor is release 1.1's, in the record buffer.

``make checks CHECK_VARIANT=wide_record`` (cores 8 to 11, 16 minutes) gave
``checks PASS``, among them::

   power PASS: full 21.646 mW (limit 22.2 mW), half 57.1% (limit 58.5%), idle 9.0% (limit 10%), standard cells, slow corner, leakage 0.336 mW at idle (limit 0.35 mW), ...
   quiet-lanes-netlist PASS: 12 of 12 bench runs clean on the netlist build/checks_wide_record/final/arlberg_icu.v, 605733 idle, 268650 bypass-only and 609921 held lane-cycles judged
   spares PASS: 77 groups, 1001 spares (1.35% of standard cells), largest distance 16.47 um (limit 20 um), ...

``make report-macro-margins`` gave a read margin of +106.5 ps on the
sign-off run's extraction and +97.0 ps on the flow's, and SRAM input hold
of +22.8 ps and +27.3 ps. ``make side-by-side`` passed 14 runs of 1,007,679
core cycles, and ``make record-mutants`` caught 15 of 15.

6. Not run or not met
=====================

Power with the layout's delays was not run for this layout. The read
margin on the flow's own extraction is 3 ps short of the 100 ps that
specification 9.7 keeps, while the sign-off extraction gives 106.5 ps.
Leakage is 14 uW under its limit. The bound of section 3.4 assumes that no
result of operations 0 to 7 is flushed to zero. Far from its origin a box
loses part of its Hi-Z test, because the widened box can cross the near
plane or outgrow the pyramid's levels. Over the model test's boxes, the
table gives how many reach the Hi-Z test.

======================  =======  ===============  ==================
Origin distance / zmin  Boxes    With widening    Without widening
======================  =======  ===============  ==================
10 to 3,162             3,336    3,260            3,318
3,162 to 10,000         672      646              670
10,000 to 31,623        651      602              649
31,623 to 100,000       633      266              626
======================  =======  ===============  ==================
