.. ----------------------------------------------------------------------------
.. flush_1.rst  Release 1.6.3 with the depth bound kept through flushes
.. ----------------------------------------------------------------------------

=======================================================
Release 1.6.3 with the depth bound kept through flushes
=======================================================

1. Fault
========

Release 1.6.2 still culled visible instances at the reset DEPTH_BIAS of 5
where the lanes flush a value to zero. Three cases came in with the fault
and two more from a random probe of the model, each a box in front of a
flat pyramid one code behind its exact depth.

===================================  ===============  ==========  ==========
Case                                 Exact depth      D, 1.6.2    Texels
===================================  ===============  ==========  ==========
Near 2^-116, far 2^-115 (flushed     1,937.02 codes   1,974       1,938
``|m22|`` ez)
Flat box, centre below 2^-108,       72.95 codes      299         73
columns near 2^125
ez = -0, cz = 100                    1,981.58 codes   1,988       1,982
Near 2^126, far 2^127, s 32          1,981.51 codes   65,535      1,982
Near 1.5 x 2^106, s 2^-20            1,981.50 codes   65,535      1,982
===================================  ===============  ==========  ==========

In the first, the draw table stores ez as 2^-107 + 2^-126, and operation 5
gives ``|m22|`` ez = 2^-127 + 2^-146, which rule 5 of specification section
3.3 flushes to zero, so the lanes' zmin is m23, 4.8e-4 of zmin too high. A
flushed result loses up to 2^-126 outright, which neither the widening nor
operation 9's margin covers once zmin is within a few thousand times
2^-126. In the second, the widening stored ex and ez as 0x00020000 and
0x00200000, both subnormal, and the lanes flushed them as operands, so the
growth never reached operations 1 and 5 and the rounding of operation 0
(m20 cx + m23 = -42,433.6, to a multiple of 2^-8) went uncovered. In the
third, the widening kept the sign of ek and so made a half-extent of -0
more negative, which shrinks the box by 2^(E - 145) ``|m2k|``. In the last
two qn is zero: the seed of a zmin of 2^126 or more is zero, and operation
17 flushes an s / zmin below 2^-126, so d is A.

2. Mend
=======

The draw table stores each half-extent positive and never below 2^-126
(0x00800000 for a zero half-extent whose gap is 19 or less), so that no
stored value is subnormal and a sign bit widens like +0 or ``|ek|``. The
cull unit leaves an instance out of the Hi-Z test where zmin's exponent
field is below 27 (zmin below 2^-100) or qn's is 0: below 2^-100 the six
flushes that operations 0 to 5 can make move zmin by less than 2^-123,
less than 2^-23 of it, and a zero qn leaves d at A. The lanes pass qn's
exponent beside port A, the cull unit registers it at entry with the
results, and the flag joins stage 1's registers. The lane program, its 32
operations, the cycles per instance and the bypass latency are unchanged,
and the model and RTL stay bit-exact (``widened_extent``, ``depth_bounded``
and ``run_program``'s qn in the model, ``icu_pkg::widened_extent``,
``icu_lane`` and ``icu_cull`` in the RTL). Specification sections 3.2, 3.4,
6.4 and 13.1 give the rule and its derivation with flushed results and
operands. A subnormal word counts as zero in the exact box, as the lanes
read it, and the rule is stated for s > 0 and Bs <= 0.

3. Tests
========

Each new test failed on release 1.6.2 and passes now.

======================================================  ==================  ========
Test                                                    Release 1.6.2       Now
======================================================  ==================  ========
Model, the five cases of section 1                      culled              kept
Model, 324 rotated boxes, near 3e-37 to 3e-36           94 culled           0
Model, 1,728 flat boxes under columns 2^122 to 2^127    94 culled           0
Model, 351 boxes with half-extents of -0                129 culled          0
Model, 624 axis boxes, near 2^110 to 2^126.5            76 culled           0
Bench ``depth_bias_reset``, draws 21 to 25              count 0             pass
Bench ``corner``, draws 30 and 32 (ex or ey of -1e30)   count 0             pass
======================================================  ==================  ========

With release 1.6.2's RTL and the new vectors, signoff ``--only bench``
passed 12 of 16 runs; the three reset runs failed on draws 21 to 25::

   ERROR 65885.993 ns, core cycle 74112: depth_bias draw 21 (tag 21, candidate 0) beat 0: received 802a0000, expected 00150000

With the RTL of the first mend alone (commit 25062b8, no qn check) they
failed on draws 24 and 25 only, and with the delivered RTL all 16 runs
pass. ``icu_pkg::widened_extent`` matched the model on 200,400 words in
Icarus and Verilator. The corner draws 30 and 32 carry a half-extent of
-1e30, whose inverted rectangle was culled and is now visible. No other
expected stream of the base set changes.

A random probe of the model took 5.6 million boxes over view-space scales
from 1e-38 to 3e38, transform columns up to 2^127, origins up to 1e30 box
sizes away, half-extents of 0, -0, subnormal and negative, far / near from
1.0001 to 1e6 and s from 1e-3 to 1e6. After the first mend it found the
zero-qn cases (5,521 boxes, all with near above 7e33 or s below 4). A
second probe of the delivered model (seeds 6001 to 6122, 5.1 million
boxes, 1.41 million reaching the Hi-Z test, subnormal near planes and s
from 2^-30 to 2^-10 included) found no box with s > 0 and Bs <= 0 culled,
and no tested box whose D lay above the texel one code behind its exact
depth. It was random sampling, with flat pyramids only.

4. Layout
=========

Three layouts were made with release 1.6's flow and floorplan, each with
``make wide_record`` on eight threads (cores 0 to 7) in about 3 to 6
minutes.

============================  ==============  ==============  ==============
Figure                        ``flush_1``     ``flush_2``     ``flush_3``
============================  ==============  ==============  ==============
RTL                           25062b8         e173bd9         e173bd9
Cells after synthesis         61,012          59,949          59,949
LVT / SLVT cells, final       17,668 / 1,262  15,669 / 955    18,654 / 353
Setup at SS (sign-off)        +22.9 ps        +30.2 ps        +32.9 ps
Hold at FF (sign-off)         +10.2 ps        +10.5 ps        +11.4 ps
Full-load power               22.037 mW       21.376 mW       21.859 mW
Half / idle of full           56.9% / 9.1%    57.3% / 8.9%    56.2% / 8.7%
Leakage at SS, idle           0.404 mW        0.352 mW        0.322 mW
Spares, largest distance      21.01 um        16.04 um        17.25 um
============================  ==============  ==============  ==============

Run ``flush_1`` failed the power check on leakage and the spare-cell check
on one flop 21.01 um from its group::

   power FAIL: full 22.037 mW (limit 22.2 mW), half 56.9% (limit 58.5%), idle 9.1% (limit 10%), ... leakage 0.404 mW at idle (limit 0.35 mW), ... over: leakage

Run ``flush_2`` took the RTL with the qn check, and its synthesis came out
with 1,063 cells fewer and an ideal-clock slack of -108 ps against -195 ps.
It still failed leakage, by 2 uW. The stock floorplan step repairs setup
with VT swaps after the project's floorplan hook, and it sets no dont-use
list of its own, so that repair put in 4,183 SLVT cells, of which 955 were
left after routing, about a fifth of the standard cells' leakage by the
Liberty figures (42.5 of 210 uW). Release 1.6.2's layout held 692. The
hook now sets the flow's dont-use list before that repair, and SLVT comes
from the purchase after the tree alone (73 cells in ``flush_3``).

Run ``flush_3`` (final DEF d9d5ad1b...) is the release layout. It starts
at 62.3% utilization, is placed at 68.1%, reaches 69.4% after the tree and
71.3% routed without fill. Global route uses 30.7% of the tracks (M4
40.4%), with two gcell edges two tracks over the adjusted capacity and
free tracks on them, and 5.6% of the die above 100% (release 1.6.2: 2.8%).
The flow's setup is +6.8 ps at its end.

5. Sign-off and checks
======================

The whole sign-off ``signoff_flush_3`` (eight threads, cores 0 to 7, 33
minutes, with ``--record``) gave::

   SIGNOFF PASS arlberg_icu_wide_record: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with setup +32.9 ps at SS, hold +11.4 ps at FF, port skew 16.7 ps, drop
1.01% on VDD and 0.88% on VSS, and 0 changes of ports, pins, pin order and
outline against release 1.6's DEF. The mutants check caught 28 of 30 and
20 of 20, with coverage of 99.9% of lines and 99.8% of branches. The two
survivors are release 1.1's, in the record buffer, and release 1.6.2's
equivalent mutant of the widening::

   survivor 24 (all): ... icu_pkg.sv:82: bit 7 of 'difference[8] ? 8'd0 : difference[7:0]' stuck at 0 in 'gap + 8'(EXTENT_STEP_SHIFT)', in the logic of u_draw_table.header_beat1

A gap with bit 7 set is above 19, where the function returns before it
reads the mask, and the new zero-extent case comes after that return. A
Yosys SAT proof of the delivered function against its mutated copy
(``sat -prove differ 0 -verify`` on a miter) found no difference, and the
same proof failed on a copy with the gap shifted by one bit.

``make checks CHECK_VARIANT=wide_record`` (cores 8 to 11, 16 minutes) gave
``checks PASS``, among them::

   power PASS: full 21.859 mW (limit 22.2 mW), half 56.2% (limit 58.5%), idle 8.7% (limit 10%), standard cells, slow corner, leakage 0.322 mW at idle (limit 0.35 mW), ...
   gating PASS: gated 97.1% (82 spare flops apart), SLVT 0.5%, utilization 62.2% at the start and 71.3% without fill
   quiet-lanes-netlist PASS: 12 of 12 bench runs clean on the netlist build/checks_wide_record/final/arlberg_icu.v, 641982 idle, 300564 bypass-only and 646350 held lane-cycles judged
   spares PASS: 82 groups, 1066 spares (1.45% of standard cells), largest distance 17.25 um (limit 20 um), ...

``make report-macro-margins`` gave a read margin of +103.3 ps on the
sign-off run's extraction and +93.7 ps on the flow's, and SRAM input hold
of +26.6 ps and +29.2 ps. ``make side-by-side`` passed 14 runs of 1,020,633
core cycles, ``make record-mutants`` caught 15 of 15, and ``make
check-selftest`` saw each of its 10 checks fail on its corrupted input.

6. Not run or not met
=====================

Power with the layout's delays was not run for this layout. The read
margin on the flow's own extraction is 6 ps short of the 100 ps that
specification 9.7 keeps, while the sign-off extraction gives 103.3 ps. The
probes of section 3 ran from scripts outside the repository, which are not
kept, on the model alone and with flat pyramids only. They covered s > 0
with Bs <= 0; with s < 0 and Bs <= 0 they found 57,848 of 162,819 boxes in
front culled, which the rule, stated for s > 0, does not cover. They also
found 532 boxes in front of the near plane culled by the frustum rules,
which act on the lanes' zmin and zmax, where a plane lies within rounding
of the box or the box below 2^-100.

The mend costs Hi-Z tests. An instance whose zmin lies below 2^-100 or
whose qn is zero never takes it, and a stored half-extent of 2^-126 under
columns above about 2^90 makes many such boxes cross the near plane (probe:
25% of in-front boxes between 1e-25 and 1e-3 reached the test, against 57%
between 1e-3 and 1e3). Far from its origin a box still loses part of its
test. Over the far-origin model test's boxes, the table gives how many
reach it.

======================  =======  ============
Origin distance / zmin  Boxes    Reach test
======================  =======  ============
10 to 3,162             3,359    3,280
3,162 to 10,000         670      651
10,000 to 31,623        611      554
31,623 to 100,000       652      235
======================  =======  ============
