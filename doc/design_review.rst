.. ----------------------------------------------------------------------------
.. design_review.rst  Plan review findings and their cover
.. ----------------------------------------------------------------------------

=============================
Arlberg-ICU plan review table
=============================

1. Findings
===========

The plan was reviewed against the requirements before design work, from
ordinary operation, from limits and mode changes, and from budgets. A second
review added four cases (R-1 to R-4). DR-18 was found against release 1.1
and is fixed by release 1.2.1. Each row gives the failing case, its
severity, the fix taken into the plan and this specification, and the test or
run that covers it. Testbench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR-1
     - A header with a count of 0 never retires an instance, so its slot is
       never freed; four such headers stop ``in_ready`` for good.
     - Serious
     - A zero-count draw retires at the head of the draw table with an
       end-of-draw beat of count 0 and frees its slot.
     - ``test=corner`` (zero-count draws between normal and bypass draws)
   * - DR-2
     - A bypass draw of 2,000 to 4,096 IDs overruns the 2,048-ID buffer, and
       short draws behind it overflow a four-entry end-of-draw queue.
     - Serious
     - End-of-draw entries are reserved with the header, the queue has eight
       entries, and the bypass generator takes buffer credits like issue.
     - ``test=corner`` (4,096-ID bypass draw, then five one-instance draws)
   * - DR-3
     - The last IDs of a draw wait in a half-full staging word until a later
       draw fills it.
     - Serious
     - Replay reads per ID over the macros and the staging words.
     - ``test=corner`` (six visible instances, then idle input, with a bound)
   * - DR-4
     - A bypass draw behind a culled draw cannot reach the port seven cycles
       after its header, because survivors leave in order.
     - Serious
     - The latency counts from the later of the header's last beat in the
       input register and the cycle after the previous end beat.
     - ``test=bypass`` prints ``bypass_latency_cycles``
   * - DR-5
     - Four slots cap the rate of back-to-back small draws.
     - Serious
     - No further slots. The specification states the slot rule and the
       full rate that no draw size beats (section 9.3).
     - ``test=bypass`` measures draws of 1, 2 and 4 instances
   * - DR-6
     - The header was described as twelve FP32 words and a control word.
     - Minor
     - Eleven FP32 words and one control word.
     - Specification section 2.1 and the model
   * - DR-7
     - A core reset in mid-load shifts every later texel, because loads were
       framed only by counting beats.
     - Serious
     - ``hz_last`` frames a load, and the valid flag sets only on ``hz_last``
       with beat 512.
     - ``test=hiz`` (reset mid-load, short and long loads)
   * - DR-8
     - A handshake can complete on the edge that starts a reset.
     - Serious
     - ``in_ready``, ``hz_ready`` and ``surv_valid`` are gated by the
       asynchronously asserted reset after their port registers.
     - ``test=reset`` and the four-state reset simulation
   * - DR-9
     - The pattern ``h*`` for AHB-Lite also matched ``hz_*``.
     - Serious
     - The AHB-Lite budget names its ports one by one.
     - Early sign-off on the placed layout (sdc check)
   * - DR-10
     - A registered AHB-Lite read cannot complete without a wait state.
     - Serious
     - Writes take no wait state and reads one.
     - ``test=ahb``
   * - DR-11
     - Two of three record macros in a row face the back of a neighbour.
     - Serious
     - Macros 0 and 1 mirrored about a shared logic column, macro 2 back to
       back with macro 1.
     - Floorplan script and placement picture
   * - DR-12
     - The cell budget undercounted the lanes and the header-term ports.
     - Serious
     - ``LANES`` is set from the first synthesis to come nearest 50,000
       cells.
     - First synthesis run record
   * - DR-13
     - Add, normalize, round and write do not fit one cycle.
     - Serious
     - Five-stage lane, and the program never reads the result of the
       operation just before it in a context.
     - Model program check, placed timing of the lane
   * - DR-14
     - Budgets assumed too little clock-to-output and setup.
     - Minor
     - Restated budgets and 100 ps margin on macro read paths.
     - Placed timing at the slow corner
   * - DR-15
     - Cell area was underestimated.
     - Minor
     - The outline is sized from the first synthesis.
     - First synthesis run record
   * - DR-16
     - Macro inputs fail hold at the fast corner.
     - Minor
     - Macro clock pins are balanced sinks of the register tree, and hold
       cells are budgeted near the macro pins.
     - Hold at the fast corner after the clock tree
   * - DR-17
     - M7 was both a signal layer and the power via layer.
     - Minor
     - M8 straps over M6 straps, joined through M7 pads outside the reserved
       bands, and no M7 straps.
     - Static drop at sign-off and the M7 reservation check
   * - R-1
     - A normal draw issued behind a long bypass draw reaches retire while
       the bypass draw still generates, and its IDs are lost or interleaved.
     - Serious
     - Issue starts no instance of a draw while an older bypass or
       zero-count draw is still in the draw table.
     - ``test=corner`` (four-draw sequence with a 4,000-ID bypass draw)
   * - R-2
     - A counter read waiting for a snapshot hangs the bus when the core is
       reset.
     - Serious
     - A counter read during a core reset, or met by one, ends with an ERROR
       response within eight fabric cycles.
     - ``test=ahb``
   * - R-3
     - A reset of the block or of the fetch unit alone loses the framing of
       the instance stream for good.
     - Serious
     - No fix in the block. The interface requires both resets together and
       a header as the first beat after them.
     - Interface description, section 7
   * - R-4
     - The AHB-Lite slave can accept a transfer while it is still in reset.
     - Serious
     - ``hreadyout`` is low from the fabric reset until the slave accepts
       transfers, and the interconnect must include it in ``hready``.
     - ``test=reset``
   * - DR-18
     - After any reset CONTROL is 0x3 and DEPTH_BIAS 0, so once a pyramid is
       loaded a block whose DEPTH_BIAS was never written culls visible
       instances. Near 1.0, far 100, s 32 and a cube of half-size 1/32 on
       the view axis with its near face at z = 1.0625: the exact depth is
       3,893.999 codes and the lanes give D = 3,898, so against texels of
       3,894 the Hi-Z test culls it with a bias of 0 and keeps it with 5.
     - Serious
     - DEPTH_BIAS resets to 5 with the fabric reset and the core's copy
       with every reset, and ID reads 0x49435502, in the metal-only release
       1.2.1 (specification, section 13). A bias below 5 is not allowed
       (interface description, section 2).
     - Model tests ``test_culled_instances_hold_to_the_exact_depth``,
       ``test_example_kept_at_the_reset_bias``,
       ``test_boxes_far_from_their_origin_hold_to_the_exact_depth``,
       ``test_world_coordinate_example_kept_at_the_reset_bias``,
       ``test_flushed_depth_extent_example_kept_at_the_reset_bias``,
       ``test_flat_box_example_kept_at_the_reset_bias``,
       ``test_negative_zero_extent_example_kept_at_the_reset_bias``,
       ``test_zero_reciprocal_example_kept_at_the_reset_bias``,
       ``test_flushed_near_factor_example_kept_at_the_reset_bias``,
       ``test_boxes_near_the_smallest_normal_hold_to_the_exact_depth``,
       ``test_boxes_near_the_largest_normal_hold_to_the_exact_depth``,
       ``test_flat_boxes_under_large_columns_hold_to_the_exact_depth`` and
       ``test_negative_zero_extents_hold_to_the_exact_depth``;
       ``test=depth_bias_reset`` (with the far-origin,
       flushed, flat-box, signed-zero, zero-reciprocal and flushed-factor
       cases) and ``test=reset_values`` of the release 1.2.1 testbench

2. Review of the first full pass
================================

The routed layout of commit 5963b06 passed the whole sign-off, and its own
checks and sign-off reports were then reviewed for the faults that sign-off
does not catch. The table gives each finding in the same form as above.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - F-1
     - After reset, ``scan_out[5:0]`` are unknown on the placed netlist,
       because chains 0 to 5 end on flops without a reset.
     - Serious
     - Each ``scan_out`` bit leaves through an AND with ``scan_en``
       (specification, section 9.5).
     - ``make check-reset-x`` and ``check-reset-x-routed``;
       ``make check-scan``
   * - F-2
     - Standard-cell power at half load is 61.5% of full load on the routed
       netlist, over the 60% limit. Lanes 0 and 1, at 75% of their rate,
       swing their read path to zero between issues and keep their clock
       branch running.
     - Serious
     - Lane read path held between issues, a gate for each event counter,
       and gates on the data registers of retire and replay (specification,
       section 9.8). A lane gate above the context-word gates was tried and
       taken out again: its branch of the tree cost more at full load than
       it saved at half load (closure run record, section 5).
     - ``make check-power-routed`` and ``make power-breakdown``; half-load
       power run record
   * - F-3
     - Hold at the fast corner is +1.5 ps at sign-off on a write-data input
       of record macro 1, while the flow repaired to 10 ps. The flow's wire
       estimate put 80 ps on that wire where extraction found 35, so the
       repairs never saw the path.
     - Serious
     - Every stage estimates wires from the extraction rules with the
       sign-off via resistances, SRAM inputs are repaired to 10 ps more hold
       slack, and an ECO stage repairs the routed database on extracted
       parasitics.
     - Sign-off slack; SRAM inputs at least 10 ps of hold at FF
   * - F-4
     - ``shift`` declared the two clocks asynchronous and cut hold between
       them, which hid the chain 7 crossing through its lockup latch.
     - Serious
     - Both shift clocks come from one tester edge at 200 MHz. The crossing
       is timed through the latch, and only the functional data pins keep
       the asynchronous bound (interface description, section 6).
     - Sign-off slack in ``shift``; ``make check-scan``
   * - F-5
     - The requirement that idle lanes and bypass draws leave every lane
       quiet had no check.
     - Minor
     - Assertions on every lane's operand gates and multiplier inputs, on
       the RTL in every testbench run and on the netlist where the names
       survive; a bypass window in the power check.
     - ``make check-quiet-lanes`` and ``check-quiet-lanes-netlist``;
       bypass window of ``make check-power``
   * - F-6
     - One mutant of 30 and one of 20 survived the bench.
     - Minor
     - A sweep of bypass draws over every staging lane kills the control
       mutant. The other is equivalent to the design.
     - Sign-off mutants; closure run record

3. Review of the SRAM clock gates
=================================

The change of release 1.1 (specification, section 11) was reviewed apart
from its design work, from the requirements, the specification, the
interface description, the RTL patch, the RTL and simulation models to
trace each enable, and the kit's Liberty views only. The
cases worked were enable timing at SS, hold into each macro at FF, shift
mode, reset, and a read in the first cycle after an idle one. The table
gives the findings and what was done about each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - G-1
     - The patch builds each macro gate from the project's gate wrapper,
       which holds ICGx1. Kept in the layout, it would delay the macro
       clock by 176 to 216 ps at SS with a 357 to 427 ps edge, over the
       macro's 227 ps limit, and take 35 to 68 ps of hold from the macro
       inputs at FF.
     - Serious
     - The ECO places ICGx8DC in SLVT for each of the nine gates
       (specification, section 11.1). The RTL keeps the project's wrapper,
       and the equivalence checks compare the gates as enables.
     - ECO sign-off slack and electrical checks at SS and FF; the ECO run
       record lists the nine gate cells
   * - G-2
     - The gate delay and the ICGx1 figure quoted in the specification were
       those of the RVT cells. With the RVT ICGx8DC, whose enable setup is
       108 to 125 ps, the margin argument for the enable would not hold.
     - Minor
     - The specification gives the SLVT figures, and the RVT cell is not
       used (section 11.2).
     - ECO sign-off slack (clock-gating checks of the nine gates)
   * - G-3
     - With the buffer one level up, the macros are clocked earlier than in
       release 1.0, which the setup of every macro input loses. The
       specification checked only read-data setup and input hold, and its
       enable rule referred to release 1.0 slack.
     - Minor
     - The specification states the earlier arrival and what it costs
       (section 11.6), and the enable is judged by the gates' own
       clock-gating checks (section 11.2).
     - ECO sign-off slack at SS on every macro input
   * - G-4
     - With the gate, read data hold after a cycle without access, so the
       bench cannot see a gate held open or a test enable tied high:
       mutants of the enable or test enable would survive.
     - Minor
     - Each wrapper asserts that its macro takes an edge only in a cycle
       with ``ce``. The project's macro clock check counts edges against
       accesses in the idle, half and workload runs on the patched RTL and
       the routed ECO netlist.
     - ``make check-macro-clocks``, ``check-macro-clocks-netlist`` and
       ``check-selftest`` (a gate held open); ECO sign-off mutants
   * - G-5
     - The shift-mode section said that every clock gate is enabled
       through its test input, while the macro gates tie it low.
     - Minor
     - The shift-mode section names the exception (specification,
       sections 9.5 and 11.3).
     - ECO sign-off timing in ``shift``

The review found no fault in the other cases. The gate's enable meets its
setup with at least 49 ps left at SS, and whenever it does, ``ce_in`` meets
its own. Hold into the macros gains at least 3 ps at FF. In shift mode the
macros are clocked only when the scan state asserts ``ce``, as in release
1.0. Every ``ce`` comes from synchronously reset flops through shallow
logic, so the latch cannot pass a glitch, and the first edge after power-up
with an unknown enable leaves the memory unwritten (a short simulation of
the patched record wrapper with the kit's gate model and the macro model).
Every consumer reads ``rd_out`` only in the cycle after a read, so a read in
the first cycle after an idle one returns its data as before. The write
enable is unchanged, since ``we`` implies ``ce`` in every wrapper, and the
gates' minimum pulse widths lie far below the half period.

4. Review of the DEPTH_BIAS reset revision
==========================================

The review read the owner's requirements, the specification (sections 3.2,
8, 9.5, 9.7, 12 and 13), the interface description (sections 2 to 7), the
change description of release 1.2.1 with its layout items 1 to 5, and the
RTL patch against the release 1.1 settings and register modules. The cases
were worked by hand and then in a short simulation of the two modules, with
stand-in synchronizers (asynchronous assertion, two-flop release) and a
stand-in counter block. The simulation ran the patched RTL in lockstep with
a model of the described gate-level change (the release 1.1 RTL with the
inverter on the write data, readback from QN, an inverter into the draw
table and the ID logic of item 5) and with the release 1.1 RTL. It ran
directed resets of each domain alone and both in each order of release, a
sweep of a CONTROL and DEPTH_BIAS write pair from 12 ns before to 16 ns
after the start of each kind of reset, and nine random runs of about 4,000
resets each against a register model. The layout, the netlist and the
testbench were not examined, and the positions and cell functions of the
change description were taken as given.

The table lists the findings. No finding is Serious. The RTL and the
described gate-level change agree bit by bit, and the reset values are met
wherever the reset table of the interface description asks for them.

.. list-table::
   :header-rows: 1
   :widths: 5 22 33 8 20 12

   * - ID
     - Finding
     - Failing case (concrete)
     - Severity
     - Fix
     - Covered by
   * - R-1
     - The specification, section 13.2, last paragraph, says that the
       reset values (DEPTH_BIAS 0x5) hold after every row of the reset
       table, a core reset alone included, and the change's stated goal
       says the same. The interface description, section 5, keeps the
       settings registers on a core reset alone, and the RTL does so.
     - DEPTH_BIAS = 0x14 is written, then ``core_rst_n`` is held low for
       8 ns with ``fab_rst_n`` high. A DEPTH_BIAS read after the release
       returns 0x00000014, as in release 1.1. A test written from
       section 13.2 expects 0x00000005 and fails on a correct design.
     - Minor
     - Reword section 13.2 and the change's goal. DEPTH_BIAS reads 0x5
       after a fabric reset, alone or with the core reset. After a core
       reset alone it keeps its value, and the core's copy holds 5 until
       that value has crossed.
     - Testbench test ``reset_values``: after a core reset alone
       DEPTH_BIAS reads the written 0xFFFA. Section 13.2 reworded.
   * - R-2
     - The interface description, section 5, says below the table that
       every row leaves the core's copy with ``hiz_enable`` set and a bias
       of 5 until software writes the registers. The table's cell for both
       resets gives only "Reset values". Neither holds where only the core
       resets or where the two resets end apart.
     - Core reset alone: CONTROL = 0x1 and DEPTH_BIAS = 0x14 are
       programmed, then the core resets alone. The core's copy holds 0x3
       and 5 from the first core edge of the reset until 6 core cycles
       after the synchronized core reset ends, then returns to 0x1 and 20
       with no write. With ``hiz_enable`` programmed to 0, it returns
       to 0. Both resets, with the fabric released 20 ns before the core:
       DEPTH_BIAS = 0x21 written while the core is still in reset is taken
       by the register and reaches the core's copy after the core reset
       ends, so this row ends at 33, not at the reset values.
     - Minor
     - Give the cell for both resets the wording of the core-alone cell
       ("Reset values, then the fabric's values once both are out of
       reset"). Reword the paragraph: every row leaves the core's copy at
       the reset values until the fabric's values have crossed, and after
       a fabric reset these are the reset values.
     - Interface section 5 reworded. Testbench test ``reset_values``
       (core reset alone, and both resets with the fabric held in reset).
       A write between two releases that end apart is not tested (open).
   * - R-3
     - After a core reset alone, the first draws are sampled with the
       reset settings and not the programmed ones. The interface
       description, section 4, gives no outcome for this meeting of the
       resend with header acceptance, and section 7 makes the first beat
       after the reset a header. The revision makes the bias in this
       window conservative (5 instead of 0), but the draws still differ
       from the programmed settings.
     - CONTROL = 0x4 (``cull_disable``) and DEPTH_BIAS = 20 are programmed,
       then the core resets alone for 8 ns, and the fetch unit sends a
       header as soon as ``in_ready`` rises. The core's copy changes about
       5 to 9 core cycles after the synchronized core reset ends (6 in the
       simulated phase: fabric endpoint release on the second fabric edge,
       request on the third, two core synchronizer edges and the load).
       The header is therefore sampled with ``cull_disable`` 0,
       ``hiz_enable`` 1 and bias 5. A bit-exact check that uses the
       programmed settings fails on this draw, although no visible
       instance is lost.
     - Note
     - Add a row to section 4: headers accepted after a reset and before
       STATUS bit 0 clears may use the reset values, and which draw first
       sees the fabric's values is free. Holding ``in_ready`` low until the
       first resend is taken would remove the window in a later RTL
       release.
     - Interface section 5 now states the window. The RTL is unchanged
       (open for a later RTL release).
   * - R-4
     - The programming rule has two forms. The interface description,
       section 2, and the specification, section 13.1, say software may
       only raise the bias, and section 13.1 also gives the legal range as
       5 to 65,535.
     - Software that programmed 40 for one scene and writes 12 for the
       next stays within the range but lowers the bias. A check written
       from "only raise" flags this legal sequence, and one written from
       the range accepts it.
     - Note
     - State the rule once. DEPTH_BIAS must hold a value from 5 to 65,535,
       and any such value may be written at any time.
     - Document fix, made in the interface section 2 and specification
       section 13.1
   * - R-5
     - ID bits 7:0 are called the layout revision, yet releases 1.0, 1.1
       and 1.2 are three different layouts (the ECOs of specification
       sections 11 and 12) that all read 0x01.
     - Software that reads 0x49435501 cannot tell release 1.0, without the
       SRAM clock gates and spares, from release 1.2. The value 0x02 only
       separates the releases with the old and the new DEPTH_BIAS reset.
     - Note
     - Describe bits 7:0 as the revision visible at the registers (0x01
       for releases 1.0 to 1.2, 0x02 from release 1.2.1), or count every
       layout from the next revision on.
     - Testbench ID read, 0x49435502. Interface section 2 and
       specification section 13.2 reworded.
   * - R-6
     - The six flops that hold ``depth_bias`` bits 0 and 2 in the fabric
       register, the held copy and the core's copy (settings bits 3 and 5)
       now hold the complement of the register value on the scan chains.
       The ``draw_settings`` flops hold the true bits. Neither the
       interface description, section 6, nor the specification, section
       13.3, says so for scan.
     - A scan-load image made from register values, which intends
       DEPTH_BIAS = 5, shifts 1s into those positions. It leaves a
       functional bias of 0 (DEPTH_BIAS reads 0x0) and a Hi-Z test from
       that state that is not conservative. An unload after reset that
       expects the value 5 at those positions finds the stored 0s.
     - Note
     - Add a sentence to section 13.3 and to interface section 6 that the
       six positions hold the inverted bits. Take every scan expectation
       from the release 1.2.1 netlist and regenerate the patterns.
     - Sentences added to interface section 6 and specification section
       13.3. Scan shift check on the release 1.2.1 netlist. The project
       has no scan patterns to regenerate.

The following cases were worked and found correct.

- Core reset alone, 8 ns. The core's copy takes 0x3 and a bias of 5 at the
  first core edge after the reset asserts and keeps them through the reset.
  DEPTH_BIAS keeps its programmed value throughout and in the first cycle
  after the release, and STATUS bit 0 is set until the resend is taken. In
  the first core cycle after the synchronized release the core's copy
  still holds 0x3 and 5. The settings are then resent once, and the core's
  copy takes the fabric's values 6 core cycles later in the simulated
  phase (R-3). It never holds a bias below 5.
- Fabric reset alone, 8 ns. The register's stored bits 0 and 2 clear to 0
  at the first fabric edge of the reset, so DEPTH_BIAS holds 5 and CONTROL
  0x3. ``hreadyout`` stays low until one cycle after the synchronized
  release, and the first read then returns 0x00000005. The core's copy
  keeps its old values during the reset and takes 5 and 0x3 about five
  core cycles after the synchronized release, through the crossing, as the
  reset table says.
- Both resets, released together, fabric first and core first (20 ns
  apart). DEPTH_BIAS and the core's copy hold 5 from the first edge of each
  domain's reset. With the core released first, the core's copy holds 5
  for the whole 20 ns, where release 1.1 held 0. ID reads 0x49435502 after
  the release.
- Writes that cross a reset. A CONTROL write followed one cycle later by a
  DEPTH_BIAS write, placed from 12 ns before to 16 ns after the start of a
  core, fabric or combined reset, always ended with the registers and the
  core's copy equal. Writes taken during a core reset are sent after it.
  Writes that complete before a fabric reset are overwritten by it, and no
  write can complete during it. The second write, made in the cycle in
  which the first one's update started, was sent after that update, and
  the random runs placed writes at every point of a handshake. Whenever
  STATUS bit 0 was clear outside a reset, the core's copy equalled the
  registers (about 50,000 checks per random run).
- Equivalence of the RTL with the described gate-level change. Bit 3 of
  the fabric register is written with the inverse of ``hwdata[0]`` and
  bit 5 with the inverse of ``hwdata[2]``. Both reset to 0 and are read
  back from QN, so DEPTH_BIAS bits 0 and 2 read the written value and 1
  after reset. The held copy and the core's copy carry the stored form, and
  the added inverter gives ``draw_settings`` the true bits. For ID, bit 0
  becomes ``data0 & ~(t & r)`` and bit 1 becomes ``data1 | (t & r)``. Here
  ``t & r`` is true only for a register read of word 0. ``r`` includes
  ``~select_counter``, so counter reads are unchanged even without the
  decode's exclusion, and unmapped reads still return 0. The lockstep runs
  found no difference in ``hrdata``, ``hreadyout``, ``hresp``, the stored
  forms or the core's copy.
- The claim that the held copy needs nothing holds. ``send_data`` copies
  the stored form and feeds only the core's copy, which keeps the stored
  form on its hold path.
- The CONTROL bits on ``hwdata[0]`` and ``hwdata[2]`` keep their
  connection and their reset value 0x3. The inverters sit only on the A1
  pins of the two ``depth_bias`` bits.
- DEPTH_BIAS bits 1 and 3 to 15 keep their path through the existing
  inverters and reset to 0. Every 16-bit read in the random runs (about
  9,500 per run) matched the register model.
- Spares. The change uses 4 INV, 1 NOR2 and 2 AOI21 at the registers, and
  2 INV at the ``draw_settings`` bits. A group holds one AOI21, so the
  registers need two groups, 17 (15.5 um) and 11 (16.5 um), which also hold
  6 INV and 2 NOR2. After this change, groups 17, 11, 00 and 10 (within
  22.7 um) keep 8 INV, 3 NOR2 and 2 AOI21, and group 24 (30.3 um) adds 3
  INV, 1 NOR2 and 1 AOI21. One more fix of the same size fits in groups 00
  and 10. After it, no AOI21 is left within 20 um of the registers and the
  nearest is group 24's at 30.3 um, so the AOI21 is the type that runs out
  first. The five OAI21 and five NAND2 near the registers are still unused.
  At the draw table, group 58 (3.8 um) keeps 1 INV after this change, and
  a second fix can take its other INV from group 69 (19.7 um).
- Scan. No chain connection, chain length or flop changes, and no spare
  flop is used, so the scan shift simulation sees the same chains. After a
  scan test, a reset with both clocks running clears the six inverted flops
  to 0, so DEPTH_BIAS and the core's copy hold 5. ``send_data`` has no
  reset but is reloaded from the fabric register before the core takes it.
- Reset length. The 8 ns minimum still covers the settings handshake,
  because the revision changes no flop of the crossing.

Timing was not worked. The paths that the change lengthens are
``hwdata[0]`` and ``hwdata[2]`` into the fabric register (within the
1.0 ns AHB-Lite input budget), and ``read_data[1:0]``, including the
counter snapshot crossing from ``snapshot_counts`` (bounded by one core
period, specification section 9.7). The path from the core's copy into the
draw table is also lengthened. The run record of the revision should give
their slack at SS and their hold at FF.

5. 1.2 GHz speed grade
======================

The review read the owner's requirements, the whole specification with its
section 14 on the 1.2 GHz grade (release 1.3), the grade's sign-off limits
beside those of the 1.125 GHz part, the interface description, the
integration notes and the functional and shift constraints with their grade
table. Budgets were recomputed by hand from the kit's Liberty views at SS.
The cases were then checked on the layout of run ``grade_1`` with a sign-off
run of the grade's configuration limited to the frozen, electrical, slack,
clocks and sdc checks, and with a timing query on the same database and
extracted parasitics for the macro clock pins and two input paths. The
other sign-off checks, the project's own checks and the power runs of the
grade were not run.

The table lists the findings.

.. list-table::
   :header-rows: 1
   :widths: 5 22 33 8 20 12

   * - ID
     - Finding
     - Failing case (concrete)
     - Severity
     - Fix
     - Covered by
   * - S-1
     - The grade's layout fails the electrical check, and the targets of
       section 14.8 name no check for slew, capacitance or fanout.
     - In run ``grade_1`` the repair has used ``rebuffer855``, an
       HB1xp67 delay cell, as a repeater on a 14.5 fF net into the INVx1
       ``rebuffer856``. Sign-off reads 335.4 ps of slew at
       ``rebuffer856/A`` and 334.4 ps at ``rebuffer855/Y`` against the
       limit of 320 ps, in ``func`` and in ``shift``, so the grade gives
       SIGNOFF FAIL while slack, clocks, sdc and frozen pass.
     - Serious
     - Fixed. The grade's routed repair works to a slew limit 10% under
       the kit's, in its own session (run ``grade_3``), and section 14.8
       has a row for slew, load and fanout.
     - Sign-off of the grade, items slew/func/SS and slew/shift/SS
   * - S-2
     - Section 9.7 says that every port is registered next to its pins and
       that only the AND of three outputs with the reset lies between a
       port register and its pin. Three inputs pass logic first, and at
       833 ps they are the port paths with the least margin. The grade
       takes 34, 25 and 31 ps more from the instance, Hi-Z and survivor
       inputs than the 1.125 GHz part (56 ps of period against 22, 31 and
       25 ps of budget).
     - ``surv_ready`` reaches ``u_replay.out_data[23]`` through INV, AND2,
       two buffers (fan-out 31), AND2, AO331 and four hold cells that
       take 136 ps at SS, with +19.7 ps of setup slack, the block's
       fourth-worst endpoint. ``hz_valid`` reaches ``port_valid`` through
       AND3, AO32 and an HB4xp67 of 109 ps (+32.2 ps). ``in_valid`` drives
       the enable of clock gate ``u_input.u_beat_gate`` (setup 78.8 ps),
       whose clock arrives about 140 ps before the 338.6 ps mean arrival
       that the budget counts from (+57.2 ps). The port-skew check does
       not see that gate, since it is no register.
     - Minor
     - Section 14.8 names the three paths, and their slack is reported
       in the grade's run record. The grade keeps release 1.2.1's RTL, so
       no change is made to them.
     - Sign-off of the grade, item setup/func/SS on the paths from
       ``surv_ready``, ``hz_valid`` and ``in_valid``
   * - S-3
     - Sections 14.2 and 14.8 hold the grade to 3% of static drop per
       rail. The integration notes (section 4.3) fixed the levels' shares
       with the release figures, so the top level keeps 1.27% on VDD and
       0.94% on VSS and the block 1.73% and 2.06%.
     - A grade with 2.2% on VSS passes its sign-off, and the chip then
       sees 2.2 + 0.94 = 3.14%. The grade itself is not at risk: release
       1.2.1's 0.74% and 0.81%, scaled by at most 1.2/1.125 for the
       standard cells' dynamic power and the stated macro power, give
       about 0.79% and 0.86%.
     - Minor
     - Section 14.8 holds the grade to the block's share (1.73% VDD,
       2.06% VSS) as well, and the README gives the figure against it.
     - Sign-off of the grade, item ir, figures of each rail
   * - S-4
     - The SLVT purchase checks its leakage budget after each round, not
       after each move, so the 200 uW of section 14.4 bounds the start of
       the last round only.
     - A round that starts at 199 uW may move up to 2,000 cells. At the
       46.9 nW a move of run ``grade_1`` (33.8 uW for 720 cells) that
       adds 94 uW, so the purchase can end near 294 uW, 0.51 points of
       the half-load ratio rather than the 0.35 stated.
     - Minor
     - Fixed. The purchase stops at the move that reaches the budget. A
       trial with a 5 uW budget stopped after 147 of a round's 230 moves
       at 5.0 uW (run ``grade_0``, second trial).
     - The purchase's table of moves; ``make check-power-routed`` on the
       grade
   * - S-5
     - Section 9.7 keeps at least 100 ps of margin on macro read paths,
       and section 14.8 has no row for it.
     - Record macro 0 ``rd_out[9]`` to ``s1_raw_b[9]`` of lane 2 has
       +72.8 ps at SS (estimate of the typical-only view). A read of the
       310 ps that section 9.7 allows for silicon, 70 ps over the derated
       240 ps, leaves 2.8 ps. Releases 1.0 and 1.1 had +66.8 and +85.9 ps.
     - Minor
     - Reported beside releases 1.0 and 1.1 and not made a target of the
       grade, since no release has met it (section 14.8).
     - Sign-off of the grade, item setup/func/SS on the macros'
       ``rd_out`` paths
   * - S-6
     - Section 14.1 counts release 1.2.1's 71,103 cells with its 1,261
       spares, and section 14.4 counts the grade's 70,269 without its
       1,339 (103 groups of 13). Section 14.4 also says that flops are
       RVT as before.
     - The grade's final netlist holds 51,603 RVT, 19,482 LVT and 523
       SLVT cells, 71,608 in all (0.73% SLVT). It holds 241 LVT flops
       (216 SDFHx1, 24 SDFHx2, 1 DFFASRHQNx1), among them the port
       register ``out_data[23]``, and release 1.2.1 held 239 LVT and 118
       SLVT flops.
     - Note
     - Fixed in section 14.4: both layouts are counted with their
       spares, and flops are RVT or LVT.
     - ``make check-gating`` on the grade
   * - S-7
     - Section 14 changes none of the values that the interface
       description and the integration notes give to integration.
     - The interface description gives ``core_clk`` as 1.125 GHz and
       takes scan patterns from the release 1.2.1 netlist (section 6),
       while the grade's chains are stitched anew on its own placement.
       The integration notes give 889 ps, budgets of 356, 489 and 400 ps,
       444 ps on the scan ports in ``func`` and a port-skew limit of
       44.5 ps. The grade has 334, 458, 375 and 416 ps, and 41.7 ps (5%
       of 833 ps), a figure that section 14.8 does not give either.
     - Minor
     - Section 14.2 lists the port-skew limit, and the integration notes
       and the interface description get the grade's values, with the pin
       timing of its views.
     - ``make grade-views`` (pin-timing tables); ``make check-scan`` on
       the grade

The following cases were worked and found correct.

- Port budgets. From the mean arrival at the port registers, 833 ps less
  the budget and 27 ps of uncertainty leaves 472 ps for the instance
  stream, 348 ps for the Hi-Z load and 431 ps for the survivor port. The
  5% derates on about 340 ps of clock insertion and the skew take about
  60 ps more (input delay launched at 369.5 ps, capture at 307.0 ps on
  ``port_valid``). An output needs the SDFHx1 clock-to-output of 91 to
  112 ps at 2.9 to 5.8 fF, an AND2x2 of about 48 ps and its wire, and an
  input the SDFHx1 setup of 13 to 40 ps, so a register next to its pin
  fits with room at every interface. The layout gives +109.3 ps on
  ``hz_ready``, +136.6 ps on ``surv_valid``, +153.4 ps on ``in_ready``,
  +214.7 ps on ``surv_data``, +61.2 ps on ``hz_data`` and +122.0 ps on
  ``in_data``. Output hold is at least +106.7 ps at FF, and the port
  registers lie within 9.5 ps of their mean.
- Crossings at 833 ps. The worst is the snapshot into ``read_data``, a
  332.7 ps path with +463.6 ps. The settings data into the core's copy
  has +558.6 ps, the request synchronizer's first stage +600.3 ps and the
  reset recovery at least +709.9 ps. The 8 ns minimum reset holds 9.6 core
  cycles, so the nine cycles of section 9.5 still hold.
- Hold at FF. The worst hold slack is +10.5 ps on a scan path and every
  SRAM input keeps at least +27.8 ps (record macro 2, ``wd_in[114]``).
  With each gate a sink of the register tree, the gates' clock pins are
  reached at 325.9 to 340.5 ps at SS and the macro clock pins at 357.2 to
  371.9 ps, against a mean register arrival of 338.6 ps, so the macros are
  clocked with the registers that feed them.
- Scan shift. The period is unchanged, and the lockup latch of chain 7
  gives +2.384 ns of hold at FF and +2.519 ns of setup into lane 2 on the
  new chain order. The worst shift setup is the functional crossing bound
  of 833 ps, with +463.6 ps.
- Static drop. With about 0.86% on VSS expected, neither 3% nor the
  block's share of S-3 is at risk.
- Leakage arithmetic of section 14.4. dr/dL = (1 - 0.593) / 23.364 mW
  gives 1.74 points per mW, 0.17 points per 0.1 mW and 0.40 mW for the
  0.7 points (0.41 mW solved exactly), the 200 uW budget takes 0.35
  points, and the idle margin of 3.4 points at 3.78 points per mW holds
  0.93 mW. Dynamic power rising by
  889/833 with leakage fixed lowers both ratios slightly. At SS the kit's
  LVT cells leak about 6.8 times their RVT twins (INVx1 2.42 against
  0.35 nW, NAND2x1 3.62 against 0.51 nW, FAx1 9.81 against 1.44 nW) and
  the SLVT cells about 6.4 times the LVT. Summed over the netlists with
  the Liberty mean, the LVT cells go from 65.2 to 124.5 uW (+59 uW, 0.10
  points of the half-load ratio), while the SLVT cells fall from 271.7 to
  23.5 uW, so the standard cells leak 212.3 uW against release 1.2.1's
  404.9 uW.
- Pins and macros. The macros keep the places and orientations of
  section 10.2 (record macros 0 and 2 and pyramid banks 0 and 2 mirrored),
  and the nine gates stand 2.50 to 2.66 um from their pins, the two gates
  of each pyramid pair in the pair's 8 um channel.
- Register values. The grade's registers behave as release 1.2.1's, so
  ID 0x49435502 follows the rule of section 13.2.
- Limits. The grade's limits equal the table of section 14.2, and 334,
  458 and 375 ps keep 40%, 55% and 45% of the period within a picosecond.

6. Release 1.4 power recovery
=============================

The review read the requirements, the whole specification with its
section 15 on release 1.4 and the sections it rests on (9.7, 10, 11 and 14),
the 1.125 GHz sign-off limits, the release 1.4 sign-off configuration, the
power breakdown and closure run records, the grade's run records and the
flow settings and hooks of release 1.4 (``lowpower.mk``,
``lowpower_post_cts.tcl`` and the grade's files that they include). The
estimates of section 15.3 were recomputed by hand. The cases were then
checked on the first layout of the release 1.4 flow (run ``lowpower_1``),
from its flow log, from the full, half and idle windows of its routed
power check, and with timing queries on its routed database and the flow's
extracted parasitics at SS and FF. The same queries were made on release
1.2.1's and the grade's routed databases. No sign-off run was made, and the
power check's verdict line was not read.

The table lists the findings.

.. list-table::
   :header-rows: 1
   :widths: 5 22 33 8 20 12

   * - ID
     - Finding
     - Failing case (concrete)
     - Severity
     - Fix
     - Covered by
   * - P-1
     - The full-load estimate of section 15.3 counts two measures twice,
       and the layout misses 22.2 mW.
     - The grade's 23.574 mW already holds its tree with the SRAM gates at
       their pins (sections 14.5 and 14.6), and its repair after the tree
       already sizes cells on paths that meet for area and power (19,481
       cells resized, 2,345 down and 12,711 to another threshold voltage).
       Scaling the grade by 833/889 therefore already includes measures 3
       and 4. Measure 2 is 22.797 - 21.766 = 1.03 mW, not 1.07. Without
       measures 3 and 4 the sum is 22.0 to 22.5 mW, and the grade's own
       figures give 22.08 mW, only 0.12 mW under the target. ``lowpower_1``
       draws 22.552 mW at full load, 0.35 mW over 22.2 mW and only 3.5%
       under release 1.2.1. Against release 1.2.1 its combinational power
       falls by 0.540 mW and its leakage by 0.287 mW, while clock (3.310 mW)
       and sequential power (6.660 mW) stay as they were.
     - Serious
     - Fixed. Section 15.3 starts from the grade's runs scaled to 889 ps
       and judges each further measure on a routed layout. The leaf slew
       aim of the tree closes the gap: run ``lowpower_4`` draws 22.125 mW.
     - ``make check-power-routed`` on release 1.4 (runs ``lowpower_1``
       to ``lowpower_4``)
   * - P-2
     - The power recovery after the tree changes no cell.
     - In ``lowpower_1`` the SLVT purchase stopped at +25.02 ps, which is
       exactly the recovery's margin. The router aims a further 1 to 1.5% of
       the period (9 to 13 ps) above ``-setup_margin`` on a placement, so
       ``repair_timing -recover_power 100 -setup_margin 25`` had no spare
       slack by its own count. It took back every step, with 0 cells
       resized, removed or swapped. The routed layout then kept +25.13 ps
       of setup. The two ``report_power`` calls around the step have no
       activity and both read 92.5 mW, so they could not show a saving
       anyway.
     - Serious
     - Tried before and after the purchase with a margin of 10 ps (runs
       ``lowpower_2`` and ``lp4``). Both times the repair took back every
       change, so release 1.4 has no recovery step, and section 15.3 says
       so. The tree is judged with the workload's and the idle window's
       activity.
     - Runs ``lowpower_2``, ``lp4`` and ``lowpower_4``
   * - P-3
     - The SRAM clock gates no longer drive their macro clock pins alone,
       and the tree is larger than the grade's.
     - In ``lowpower_1`` every one of the nine macro clock pins is driven by
       a BUFx16f (``clkbuf_0__014653_`` for record macro 1) placed behind
       its ICGx8DC gate. In release 1.2.1 and in the grade the gate drives
       the pin directly. Record macro 1 is clocked at 437.0 ps at SS, 43 ps
       after the mean register arrival of 393.9 ps (the grade was at most
       33 ps after its mean). The tree has 1,832 buffers, 11 levels and a
       latency of 387.5 to 414.6 ps. The grade's tree, built with the same
       settings, has 1,320 buffers, 9 levels and 340.1 to 361.9 ps. Clock
       power at full load is 3.310 mW against release 1.2.1's 3.298 mW, so
       measure 4 saves nothing at full load, where it was to save 0.1 to
       0.3 mW. At idle the clock draws 1.486 mW against 1.650 mW.
     - Serious
     - Fixed. The macro clock pins leave their gates' nets while the tree
       is built and join them again after it, and the flow stops when a
       macro clock pin has any other driver, after the tree and after the
       routed repair. The leaf slew aim of 60 ps brings the tree to 1,387
       buffers and 2.945 mW at full load.
     - Flow check in the tree and repair stages; ``make
       check-power-routed`` (clock group)
   * - P-4
     - The 100 ps margin on macro read paths of section 9.7 falls to 25 ps,
       and the plan keeps no read path out of the sizing.
     - ``lowpower_1``'s worst setup path in the whole block is record
       macro 1 ``rd_out[32]`` to ``s1_raw_b[0]`` of lane 1, at +24.9 ps at
       SS. The same query gives +81.7 ps on release 1.2.1, and the grade's
       sign-off gave +72.8 ps at 833 ps. A read of 310 ps, which is 70 ps
       over the derated 240 ps, fails this path by about 45 ps. The late
       macro clock of P-3 takes part of the margin. The rest goes on the
       record broadcast, which is now unbuffered: ``rd_out[32]`` drives 29
       pins (75.2 fF) with 291.0 ps of wire to the AO332x1 at its end. The
       record macros' ``rd_out[0]`` nets drive 26 to 29 pins in
       ``lowpower_1``, against 16 to 18 in release 1.2.1 and 9 to 11 in the
       grade, after the repair removed 796 buffers.
     - Serious
     - Fixed in the flow. Every session of release 1.4's flow derates the
       macros' late delay by 1.5 (327 against 218 ps), next to their added
       hold uncertainty, which keeps about release 1.2.1's margin. Section
       15.4 reports the read margin beside release 1.2.1's +85.8 ps and the
       100 ps of section 9.7.
     - Sign-off of release 1.4, setup paths from the macros' ``rd_out``
   * - P-5
     - The ratio estimates of section 15.3 miss the targets of section 15.4,
       and their basis is not that of the full-load estimate.
     - Section 15.3 gives 58.9% at half load and 10.4% at idle, against
       targets of 58.5% and 10%. Recomputed on its own basis (release
       1.2.1's dynamic power scaled like full load, 0.30 mW of leakage,
       full load at 21.1 to 22.2 mW), the figures are 58.7% to 58.8% and
       10.3% to 10.5%. That basis cuts every window alike, but recovery
       acts on combinational power (12.842 mW at full load, 0.031 mW at
       idle), so it raises the idle ratio. The grade's own runs scaled to
       889 ps (dynamic power times 833/889, leakage unchanged) give 57.7%
       and 8.8%. ``lowpower_1`` measures 58.05% at half load (13.092 mW of
       22.552 mW) and 9.89% at idle (2.230 mW). Idle therefore meets its
       target by only 0.11 points, about 0.03 mW of tree power.
     - Minor
     - Fixed. Section 15.3 scales the grade's runs window by window (57.7%
       and 8.8%), and the tree is judged on its idle power as well.
       ``lowpower_4`` gives 57.3% and 9.4%.
     - ``make check-power-routed`` on release 1.4
   * - P-6
     - The leakage target of section 15.4 does not say which window it is
       read in.
     - Leakage depends on state. Release 1.2.1 leaks 0.567, 0.594 and
       0.642 mW in the full, half and idle windows, and ``lowpower_1``
       leaks 0.280, 0.294 and 0.323 mW. A layout with 0.33 mW at full load
       passes a full-window reading and fails an idle one. The grade's 0.345 mW,
       which section 15.3 compares with release 1.2.1's 0.567 mW (the full
       window), is the idle window's. Like for like, the saving is
       0.297 mW at idle and about 0.26 mW at full load, not 0.25 mW.
     - Minor
     - Fixed. Section 15.4 reads the leakage in the idle window, and
       ``make check-power-routed`` gives it with its limit.
     - ``make check-power-routed`` on release 1.4

The following cases were worked and found correct.

- Leakage sensitivity. dr/dL = (1 - 0.593) / 23.364 mW is 1.74 points per
  mW at half load. At idle it is 3.78 points per mW. Taking 0.1 mW from the
  tree lowers the idle ratio by (1 - 0.104) / 22.2 mW x 0.1 mW = 0.40
  points. The full-load target of 22.2 mW is 5% under 23.364 mW
  (22.196 mW).
- Hold at FF. Synthesis and repair in RVT and LVT slow the short paths, and
  the repairs before and after routing added 1,090, 892 and 478 hold
  buffers (the grade added 782, 738 and 298). On ``lowpower_1`` the worst
  hold slack is +13.8 ps, and every SRAM input keeps at least +33.5 ps
  (record macro 2, ``wd_in[42]``), against +41.0 ps in release 1.2.1.
  Because the recovery changed no cell (P-2), the hold repair after it found
  no violation. Its default setup margin of 0 was therefore not tested.
- Port skew. The 364 port registers of ``lowpower_1`` lie within 9.5 ps of
  the mean register arrival at SS and within 10.5 ps at FF, against the
  limit of 44.5 ps. Release 1.2.1 gives 22.0 and 12.6 ps on the same query.
  The tree's bound of 30 ps leaves the port registers well inside the limit,
  even though the tree builder warns of 93.5 ps between all registers with
  derates.
- Frozen items. The release 1.4 sign-off configuration keeps the ports,
  pins, pin order and outline of release 1.2.1's final layout, and the flow
  keeps its die and core. The check was not run.
- Macro power. The RTL and the accesses are those of release 1.2.1, so the
  macros draw 3.310 and 2.267 mW at full and half load in ``lowpower_1``,
  equal to release 1.2.1.

7. Release 1.5 compact outline
==============================

The review read the requirements, the compact part's sign-off limits,
sections 9.6, 9.7, 10, 12, 14, 15 and 16 of the specification, the release
1.5 flow settings (``compact.mk``), the floorplan and power-grid scripts,
the functional constraints and the kit's technology and SRAM LEFs. It then
worked the cases on the trial layout of the plan (run ``compact_1``) and on
release 1.4's routed layout: timing at SS and FF from the flow's SPEF
(setup, hold, port-register arrival, SRAM margins), a static drop estimate
by the sign-off tool's method with release 1.4's instance powers (which
reproduces release 1.4's 0.77% and 0.83%), and parses of both final DEFs
for pin rows, M7 bands, spare distances and the routed wires across fixed
cuts. Flow logs were read for both layouts. The review ran no sign-off, no
flow step and no power check, and measured neither power nor DRC nor LVS.

The table lists the findings.

.. list-table::
   :header-rows: 1
   :widths: 5 22 33 8 20 12

   * - ID
     - Finding
     - Failing case (concrete)
     - Severity
     - Fix
     - Covered by
   * - C-1
     - Section 16.5 checked the record broadcast against a cut through the
       lanes, which has room to spare. The binding cut lies below the
       record row and over record macro 2, where only M6 crosses the
       macros, and it lost all 12.15 um of the core's height.
     - At x = 79 um below the record row, ``compact_1``'s wires take 777
       of 1,477 M2, 641 of 1,108 M4 and 588 of 831 M6 tracks (59% of the
       raw tracks, 42% in release 1.4). M6 is at about 89% of what the
       straps and the 10% reserve leave. Over macro 2's read pins 271 of
       571 M6 tracks are taken (133 in release 1.4). Global routing's
       tightest area is over macro 2's pin edge at 121%, with 8.4% of the
       die above 100% (3.0% in release 1.4), and release 1.4's tightest
       area was 25 um east of that edge, not on it.
     - Moderate
     - Section 16.5 derives the cut below the row and over macro 2 and
       gives the trial's figures. No floorplan change: the row's height
       is fixed by the macros, the whole height loss has to come out of
       the row's south clearance, and the trial routes without a
       violation. The over-full share of the die is recorded with each
       run.
     - Global and detailed routing of release 1.5 (runs ``compact_1``
       onwards), ``signoff`` routing and DRC
   * - C-2
     - The usage estimate of section 16.5 does not follow from the section's
       own premise.
     - Demand unchanged over 0.820 of release 1.4's resources (0.804 on
       M4) gives 32.5% and 43.2%, not 29% and 38%. The trial measured
       32.09% and 42.69%.
     - Minor
     - Fixed. Section 16.5 gives 32.5% and 43%.
     - Global route of ``compact_1``
   * - C-3
     - Section 16.1 compared the new core with release 1.4's die.
     - The core is 26,338 / 31,211 = 84.4% of release 1.4's, not 79.7%
       (that is 26,338 / 33,043). The spare estimate becomes 81 groups,
       as the trial has, and the power density 1.185 times.
     - Minor
     - Fixed in sections 16.1 and 16.4.
     - ``make check-spares CHECK_VARIANT=compact``
   * - C-4
     - Sections 10.3 and 16.4 gave 160 tracks for release 1.4's M7 bands.
     - The floorplan log reads 7 bands of 161 tracks, 1,127 of 3,361, and
       161 tracks are 10.304 um.
     - Minor
     - Fixed in sections 10.3 and 16.4 and in the integration notes
       (section 4.2).
     - ``make check-m7`` on releases 1.4 and 1.5
   * - C-5
     - Two figures of the pin table in section 16.3 were wrong.
     - The last ``hz_*`` pin is 0.308 um from bank 2, not 0.14 um. The
       108 south pins take 21.0 um in three rows, not 32.2 um.
     - Minor
     - Fixed in section 16.3.
     - ``make check-floorplan CHECK_VARIANT=compact`` (pin sides)
   * - C-6
     - The Hi-Z wire count left out the read data and was compared with
       the whole core.
     - Each 256x32 bank has 74 signal pins, so 296 wires go to the banks,
       148 in each pair channel, against about 220 M3 and 170 M5 tracks
       there (about 40%), with M7 band 3 over 6.25 um of pair 0's channel.
     - Minor
     - Fixed. Section 16.5 counts each channel against its own tracks.
     - Global routing of release 1.5
   * - C-7
     - The plan gave no estimate for the tree or for setup, and the tree
       grows deeper in the smaller core.
     - The trial's tree has 10 levels and 407 to 435 ps of latency (release
       1.4: 9 levels, 348 to 379 ps). Setup at SS reads +3.1 ps on the
       flow's SPEF and +18.1 ps at sign-off (release 1.4: +32.6 ps), worst
       on ``g_lane[0].u_lane.term_slot[1]`` to ``s1_raw_b[8]``. The trial
       needed 1,177 hold buffers against 1,000.
     - Minor
     - Fixed. Section 16.5 states the trial's tree and setup and names the
       tree's root and leaf slew aim as the settings to revisit.
     - Sign-off timing of release 1.5 (setup, hold, clocks)

The following cases were worked and found correct.

- Outline. 3,668 sites by 524 rows give 28,023.2 um2 at 1.4:1, and the
  next size (3,675 by 525) gives 28,130 um2, over the limit. The core is
  3,556 sites by 508 rows at 1.4:1 inside margins of 56 sites and 8 rows.
- Channels. From the placed macros: 53.18 um below the record row,
  25.70 um from the pyramid to the survivor macros, 25.61 um above them.
- Pins. All 339 signal pins stand on tracks, four apart, and clear the
  macros. The west edge uses 520 of its 2,947 M4 tracks.
- M7. Seven bands of 148 tracks leave 1,036 of 3,095 (33.47%), and none of
  the trial's 8,271 M7 route points lies in a band.
- Hold at FF. +13.3 ps worst, SRAM inputs +32.4 ps.
- Port registers. Within -4.7 to +8.0 ps of the mean arrival at SS and
  -3.6 to +7.4 ps at FF, against 44.5 ps.
- Static drop. Estimated 0.99% on VDD and 0.89% on VSS, and the trial's
  sign-off run read 0.94% on VDD.
- Spares. 81 groups, 1,053 cells (1.53%), every cell within 16.5 um of a
  group.

8. Release 1.6 wide record store
================================

The review read the requirements, sections 9, 9.7, 10, 11, 16 and 17 of the
specification with the rest skimmed, the interface description, the record
buffer patch and the patched record buffer, release 1.2.1's input unit and
top level, the record row branch of the floorplan script, the release 1.6
flow settings, sign-off configuration and limits, and the kit's LEF and
Liberty views of the 256x256 and 256x128 macros. It then worked the cases on
the trial layout of the plan (runs ``wide_record_base`` and ``wide_record``)
against release 1.5's (``compact_base`` and ``compact``). Timing came from
the routed databases with the flow's SPEF, the functional constraints and
the kit's SS or FF cell libraries with the macros' single views: setup and
hold at every macro pin, the input port paths, and the held row's power at
SS with every data input quiet. Both final DEFs were parsed for macro and
register places, pin rows, M7 bands and the routed wires across fixed cuts,
and the global and detailed routing logs and congestion reports of both
layouts were read. The record buffers of releases 1.2.1 and 1.6 were
compared alone in an event-driven simulation outside the repository, with
random rows, gaps, reads and core resets (three seeds of 200,000 cycles).
For the drop, the grid and drop logs of the sign-off run ``wide_record_1``
were read while that run was still going, and its report did not exist yet.
The review ran no flow step, no sign-off, no power check with activity and
no side-by-side simulation, and measured neither DRC nor LVS. It covers
section 17 as committed with the plan, whose 16 um column the trial has. A
later edit of sections 17.3 and 17.4 to a 12 um column was not reviewed.

The table lists the findings.

.. list-table::
   :header-rows: 1
   :widths: 5 22 33 8 20 12

   * - ID
     - Finding
     - Failing case (concrete)
     - Severity
     - Fix
     - Covered by
   * - W-1
     - The held row has no clock gate. The patch writes it as a plain
       enable register, so synthesis gives 128 flops with a feedback
       multiplexer on the ungated core clock, where sections 17.1, 17.2
       and 17.6 count on a gate of its own and one clock edge a record.
     - In the trial all 128 ``held_row`` flops hang on
       ``clknet_leaf_*_core_clk`` leaves, and the layout holds 339 clock
       gates against release 1.5's 340 (one record macro gate fewer, none
       added). At SS with the data inputs quiet the flops draw 0.125 mW
       and the eight leaf buffers that drive them 0.061 mW,
       so the held row costs about 0.19 mW in every cycle, idle included.
       Section 17.6 counts 0.04 mW, and release 1.5 leaves 0.139 mW under
       the 22.2 mW full-load target. The gated share of the flops falls
       by about 0.9 points from release 1.5's 97.1%.
     - Serious
     - Fixed. The held row is clocked through ``icu_clock_gate`` with
       ``hold_write`` as the enable and ``scan_en`` as the test enable,
       which the record buffer's instance now receives. Section 17.1
       describes the gate, and the routed run's power is recorded with
       run ``wide_record_3``.
     - ``make check-power-routed`` and ``make check-gating`` with
       ``CHECK_VARIANT=wide_record``; ``make side-by-side`` for the gated
       row's function
   * - W-2
     - The input register has left its pins. Section 9.7 requires every
       port to be registered next to its pins, but the channel table of
       section 17.3 gives the record column to the input unit, and the
       trial placed part of the input register there, beside the 256x128
       macro's write pins.
     - 26 of the 128 ``beat_data`` flops and 13 ``skid_data`` flops stand
       more than 60 um (Manhattan) from their ``in_data`` pin, up to
       116 um (``beat_data[122]`` at (21.4, 135.0) um), where release 1.5
       kept every one within 29 um. Seven port nets are longer than 50 um,
       and ``in_data[122]`` loads the fetch unit with 11.4 fF and a 95 ps
       edge at the pin (release 1.5: 1.0 fF and 14 ps). Input setup at SS
       falls from +176.0 ps to +129.7 ps.
     - Moderate
     - Fixed. The port register, the skid and their gates stand in an
       inclusive region of 12 x 38 um beside the ``in_*`` pins (section
       17.3), which holds every one within 33 um of its pin in run
       ``wide_record_4``. The scan swap now keeps a flop's region, which
       it had dropped. The floorplan check was not extended.
     - ``make check-floorplan CHECK_VARIANT=wide_record``; sign-off port
       budgets and port register skew
   * - W-3
     - The trial misses the global routing target of section 17.8 (no
       overflowing track), at the corner that section 17.4 foresaw.
     - The final global route of ``wide_record_base`` leaves 1
       overflowing M5 track on the gcell edge from (68.97, 54.72) to
       (69.54, 55.29) um at the wide macro's south-east corner, where 23
       of the 24 nets are the macro's read data turning south. The
       tightest area, from (66.1, 59.3) to (68.4, 61.6) um, is at 115%
       over the read pin edge, and 1.2% of the die is above 100%
       (release 1.5: 8 tracks, 121% and 8.4%). Usage is 31.16% (M4
       41.22%) against the 31.5% of section 17.4, and detailed routing
       ends with no violation. The corner lies under M7 band 2 (65.97 to
       75.44 um), so the wires turning south there have only M3 and M5,
       and the 4 um soft blockage keeps cells out but adds no track.
     - Moderate
     - Fixed. A 12 um column puts the corner at 65.0 um, west of band 2,
       and with the regions of W-2 and the column kept free of placed
       logic the global route has no overflowing track (section 17.4,
       runs ``wide_record_t3`` to ``wide_record_t8``).
     - Global route report of each release 1.6 run; ``signoff`` routing
       and DRC
   * - W-4
     - The crossing and channel estimates of section 17.4 miss the trial's
       wires, and two of its supplies are miscounted.
     - One micron east of the record row the trial's wires take 391 M2,
       588 M4 and 367 M6 tracks, 1,346 in all against release 1.5's 2,037
       at the same place, so about 690 wires left the cut, not 130. Over
       the wide macro's read pins 169 to 224 M6 tracks are taken (estimate
       140), of which row 2's read bits are only about 30. At the foot of
       the column 509 of 1,027 tracks are used (estimate 300 of 940), and
       just below the pyramid in the east channel 458 of 1,197 (estimate
       280 of 1,190), mostly by wires outside the record store (427 of the
       509 and 332 of the 458) from the lane and draw table cells that the
       placer put into both. M2 has
       seven tracks in each 0.27 um row, one of them under the rail, so
       53.2 um give 1,182 signal tracks, not 1,480. The column lies between
       M7 bands 0 and 1 and keeps all 250 of its M7 tracks, and band 2
       covers 6.45 um of the east channel, which keeps 215.
     - Minor
     - Section 17.4 gives the trial runs' global routing figures. The cut
       estimates of its first table stay as planned, and the measured
       counts of the release layout are in its run record.
     - Global and detailed routing of the release 1.6 runs
   * - W-5
     - The starting utilization of section 17.2 does not follow from its
       own figures, and the area leaves out the hold cells of the held
       row.
     - (9,261 + 7,006) / 26,338 gives 61.8%, not 61.9%. The floorplan
       reads 61.9% because it counts the tie cells (9,295.7 um2 of cells).
       At FF the held row is clocked about 50 ps before the wide macro
       (166 ps against 217 ps at the pins), so each bit reaches ``wd_in``
       through two delay cells (``held_row[27]``: HB3xp67 and HB4xp67,
       +33.1 ps of hold), and the tree stage inserted 1,302 hold buffers
       against release 1.5's 1,177.
     - Minor
     - Fixed. Section 17.2 gives 61.8% from the synthesis and 61.9% as
       the flow reads it, and counts the hold cells. The target is 61.8%
       +- 1%.
     - ``make check-floorplan CHECK_VARIANT=wide_record``
   * - W-6
     - The scan case of section 17.1 says that the macros' gates stay
       closed in shift, which contradicts section 11.3.
     - In shift the wide macro's gate follows ``read_enable |
       pair_write``, whose inputs are scan flops (``record_read``, the
       input register's valid flag and beat count), so a shift cycle whose
       scan state sets either term clocks the macro, and a pair write
       also writes it. The gate's test enable is tied low in the trial, as
       section 11.3 describes.
     - Minor
     - Fixed. Section 17.1 refers the scan case to section 11.3 and says
       that the memories' contents are undefined after a scan test.
     - ``make check-scan CHECK_VARIANT=wide_record``
   * - W-7
     - The read margin target of section 17.8 names ``make
       report-macro-margins``, which cannot run on release 1.6.
     - ``report_macro_margins.tcl`` stops unless it finds 9 SRAM macros,
       and release 1.6 has 8. Timed on the trial's flow SPEF, read setup
       at SS is +99.4 ps from the wide macro (into
       ``g_lane[0].u_lane.s1_raw_a[3]``) and +127.8 ps from the 256x128
       macro, against +88.6 ps for release 1.5 on its own flow SPEF.
     - Minor
     - Fixed. The script and the macro clock check take the macro count
       from the part (8 for release 1.6).
     - ``make report-macro-margins`` on the release 1.6 sign-off run
   * - W-8
     - The interface description's note on release 1.6 reads as if only
       row 1 waited for a record read.
     - ``write_ready`` is low in every cycle with a record read, for rows
       0, 1 and 2, in both releases. A row 0 offered with a read also
       waits a cycle in release 1.6, although it goes to the held row and
       not to a macro.
     - Minor
     - Fixed. Section 4 of the interface description says that every row
       waits for a read in every release, and that row 1's beat writes
       rows 0 and 1 together in release 1.6.
     - ``make side-by-side``

The following cases were worked and found correct.

- Rows with gaps while reads continue. Row 0 taken in cycle t loads the
  held row at the end of t. A read in t+1 holds ``write_ready`` low, so a
  row 1 offered in t+1 waits in the input register and is taken in t+2,
  which writes {row 1, held row} at the write pointer. Row 2 taken in t+4
  writes the 256x128 macro, the level rises at the end of t+4 and
  ``has_record`` is set in t+5, as in release 1.2.1. No read can address
  the entry being filled. The standalone comparison matched
  ``write_ready``, both flags and the read data in every cycle, with about
  3,000 reads in a gap and 9,000 row 1 beats meeting a read in each seed.
- Full buffer with a row held. The state cannot occur. ``full`` is set only
  when a row 2 is taken, and a row 0 is taken only while ``full`` is 0, so
  no other record completes between a record's rows 0 and 2. With 255
  records stored, a row 0 is taken, its row 2 makes the level 256, and the
  next row 0 waits in the input register and the skid with ``in_ready``
  low. The comparison met about 1,700 cycles of row 0 waiting on a full
  buffer in each seed and no cycle of a full buffer with a row held.
- Core reset in mid-record. The pointers, the level and the input unit's
  beat count return to 0 at the first edge with the synchronized reset low,
  and the held row keeps the cut record's row 0. The next row 1 needs a new
  row 0 first, which overwrites it, so stale data never reaches the macro.
  A pair write already decided may still complete on that first edge, into
  a free entry, as the row writes of release 1.2.1 do. About 30 resets with
  a row held in each seed matched.
- Fabric reset in mid-record. The record buffer and the input unit take
  only the synchronized core reset, so the record store does not change.
- Header between records. A header goes only to the draw table
  (``in_records`` low), so the held row keeps the last record's row 0
  until the next record's row 0 replaces it.
- Reset state of the held row. It is unknown from power-up until the first
  row 0 is taken, no pair write can come before that row 0, and it drives
  only ``wd_in[127:0]``, so no control output depends on it.
- Macro gates and the access rule. The wide macro's ``ce_in`` and its
  gate's enable are one net in the trial, the gate alone drives the
  macro's clock pin, and each record costs one write and one read of each
  macro, four accesses where release 1.5 made six. The estimate of section
  17.6 follows from its figures (3.310 - 0.554 - 0.129 = 2.63 mW, then
  1.85 mW and 1.03 mW).
- Pin access. The wide macro's pins stand 0.144 um apart on every third M4
  track, since its origin lies on the M4 grid. 263 M4 wires leave the read
  pin span eastward, of 768 tracks there, and detailed routing ends with
  no violation.
- Hold at FF. On the trial's SPEF with the FF libraries, hold into the wide
  macro is +33.1 ps on ``wd_in`` (+38.1 ps at the 10th percentile of the
  256 pins), +34.9 ps on the address, +70.2 ps on ``we_in`` and +57.0 ps on
  ``ce_in``, and +36.1 ps into the 256x128 macro, against the 10 ps of
  section 11.6 (release 1.5: +33.0 ps). Setup into the wide macro at SS is
  +96.2 ps, on row 1's write data from the input register, which crosses
  the row to the macro's east edge (release 1.5: at least +168.4 ps into
  its record macros). The flow reports +12.9 ps of hold and +13.0 ps of
  setup for the whole block.
- Drop over the wide macro. The macro draws 3.0 mW, 4.3 mA at the
  analysis's 0.7 V, through six M5 strap pairs and about eight M6 straps,
  which reach M8 only through the M7 pads at x = 28.3 and 56.6 um. That is
  the current per M5 strap of release 1.5's record macros 1 and 2, which
  drew 3.0 mW through the same six pairs. Summed along the straps,
  the M5 runs between M6 straps give about 0.5 mV and the M6 runs to the
  pads 1 to 1.5 mV, about 0.3% at the macro. The sign-off run's drop logs
  read 2.07 mV (0.30%) on VDD and 2.47 mV (0.35%) on VSS at the wide macro,
  and 1.04% (VDD) and 0.95% (VSS) for the block, whose worst point lies in
  the lanes at (103.8, 100.7) um in pyramid pair 0's channel, as in release
  1.5 (0.94% and 0.92%), not over the record row.
- Outline, pins and M7. The die and the 341 entries of the pin section
  equal release 1.5's final DEF, and none of the trial's 5,796 M7 segments
  lies in a band.
- Area and channels. The wide macro is 15.96 um2 smaller than two 256x128
  macros, the record macros take 4,197.5 um2 and all eight 7,006.4 um2, and
  the synthesized cells 16,141.2 less 6,879.7 um2 of macros in the Liberty
  views, 9,261.5 um2. The placed macros leave a 16.00 um column, 20.19 um
  from the wide macro to the pyramid and 53.18 um below the row. The read
  pins span 55.39 to 92.11 um, below the pyramid's 97.34 um, and the write
  pins 95.09 to 131.81 um, beside it.
