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
     - No further slots. The specification states the rate against draw
       size.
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
     - Model test ``test_hiz_culls_visible_instance_without_depth_bias``;
       ``test=depth_bias_reset`` and ``test=reset_values`` of the release
       1.2.1 testbench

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

The reviewer found no fault in the other cases. The gate's enable meets its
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
