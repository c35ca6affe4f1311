.. ----------------------------------------------------------------------------
.. interface.rst  Ports, registers and shared resources
.. ----------------------------------------------------------------------------

=======================
Arlberg-ICU interface
=======================

1. Ports
========

The block has two clocks and five interfaces. Every port is registered next
to its pins, and each valid and ready pair has a skid buffer. A stream
transfer happens on a rising edge of ``core_clk`` with valid and ready both
high. A source may withdraw valid before a transfer. The block's valid
outputs never depend on the same cycle's ready inputs, and its data outputs
hold while valid waits for ready. ``in_ready`` and ``hz_ready`` fall only in
the cycle after a transfer or when the core reset asserts, because only a
taken beat can fill their skid buffers.

The table lists the ports.

==================  ===  =====  ==========  ===================================
Port                Dir  Bits   Clock       Use
==================  ===  =====  ==========  ===================================
core_clk            in   1                  Core clock, 1.125 GHz or 1.2 GHz
core_rst_n          in   1      async       Core reset, active low
fab_clk             in   1                  Fabric clock, 500 MHz
fab_rst_n           in   1      async       Fabric reset, active low
in_valid            in   1      core_clk    Instance stream valid (west)
in_ready            out  1      core_clk    Instance stream ready
in_data             in   128    core_clk    Header and record beats
hz_valid            in   1      core_clk    Hi-Z load valid (north)
hz_ready            out  1      core_clk    Hi-Z load ready
hz_data             in   64     core_clk    Four texels
hz_last             in   1      core_clk    Last beat of a load
surv_valid          out  1      core_clk    Survivor valid (east)
surv_ready          in   1      core_clk    Survivor ready
surv_data           out  32     core_clk    ID or end-of-draw beat
hsel                in   1      fab_clk     AHB-Lite select (south)
haddr               in   12     fab_clk     AHB-Lite address
htrans              in   2      fab_clk     AHB-Lite transfer type
hwrite              in   1      fab_clk     AHB-Lite write
hsize               in   3      fab_clk     AHB-Lite size, ignored
hwdata              in   32     fab_clk     AHB-Lite write data
hready              in   1      fab_clk     AHB-Lite ready in
hreadyout           out  1      fab_clk     AHB-Lite ready out
hresp               out  1      fab_clk     AHB-Lite response
hrdata              out  32     fab_clk     AHB-Lite read data
scan_en             in   1      both        Scan shift enable
scan_in             in   8      both        Scan chain inputs
scan_out            out  8      both        Scan chain outputs
test_mode           in   1                  Test mode, holds resets inactive
==================  ===  =====  ==========  ===================================

``core_clk`` runs at 1.125 GHz (889 ps) in releases 1.0 to 1.2.1. The
1.2 GHz speed grade (release 1.3) runs it at 833 ps and has its own port
budgets (integration notes, section 10, 1.2 GHz grade). ``core_clk`` may run
at any longer period or stop. The counter-read timing of section 3 holds at
the rated periods.

The beat formats are defined in the specification, sections 2.1 and 2.2.

2. Registers
============

The AHB-Lite slave decodes ``haddr[11:2]`` as word registers. Sizes are
ignored and every access is taken as a word. Reads of unmapped addresses
return 0, and writes to read-only or unmapped addresses are ignored, all with
an OKAY response.

The table lists the registers with the reset values of release 1.2.1. Where
an earlier release differs, its value is given under Content.

======  ==============  ====  ===========  ====================================
Offset  Name            Type  Reset        Content
======  ==============  ====  ===========  ====================================
0x000   ID              RO    0x49435502   Block identifier, bits 7:0 the
                                           revision seen at the registers.
                                           0x49435501 in releases 1.0 to 1.2
0x004   CONTROL         RW    0x00000003   Bit 0 hiz_enable, bit 1
                                           frustum_enable, bit 2 cull_disable.
                                           Bits 31:3 read 0, writes ignored
0x008   DEPTH_BIAS      RW    0x00000005   Bits 15:0, added to the pyramid
                                           depth in the Hi-Z compare. Bits
                                           31:16 read 0, writes ignored.
                                           Reset value 0 in releases 1.0 to
                                           1.2
0x00C   STATUS          RO    ...          Bit 0 settings update in flight,
                                           set from the data phase of a
                                           CONTROL or DEPTH_BIAS write. Bit 1
                                           core in reset, set within two
                                           fabric cycles after the core reset
                                           asserts and cleared within four
                                           after it is released
0x100   DRAWS           SN    0            Headers taken into the draw table
0x104   INSTANCES       SN    0            Instances started in the lanes
0x108   BYPASS_IDS      SN    0            IDs generated for bypass draws
0x10C   FRUSTUM_CULLED  SN    0            Instances culled by rules 3 to 5
0x110   HIZ_CULLED      SN    0            Instances culled by rule 6
0x114   SURVIVORS       SN    0            ID beats transferred on the
                                           survivor port
0x118   HIZ_LOADS       SN    0            Loads that set the pyramid-valid
                                           flag
0x11C   STALL_CYCLES    SN    0            Core cycles with ``surv_valid``
                                           high and ``surv_ready`` low
0x120   PYRAMID         SN    0            Bit 0 pyramid-valid flag
======  ==============  ====  ===========  ====================================

Type SN is a read-only register read through a snapshot. Each read of an SN
register requests a new snapshot of all counters from the core and waits for
it. Counters are 32 bits wide, wrap, and are cleared only by the core reset.
STATUS bit 0 is also 1 during a reset of either domain and until the
settings resent after it have been taken, so STATUS reads 0x00000003 while
the core is held in reset.

DEPTH_BIAS may hold any value from 5 to 65,535 and may be written at any
time. With every such value the Hi-Z test culls no instance whose exact
nearest depth lies in front of the texels that it reads, for every
0 < ``near`` < ``far`` with s > 0 and Bs <= 0 (a depth that grows with z), a
subnormal word counting as zero (specification, sections 3.2, 3.4 and
13.1). The register takes any value written and does not
check it. In releases 1.0 to 1.2 the reset value was 0, and DEPTH_BIAS had
to be written after every reset before a draw met a loaded pyramid.
Releases 1.0 to 1.6.2 can cull visible instances at a bias of 5 (release
history, sections 11 and 12).

3. AHB-Lite timing
==================

A write completes with no wait state. Its data is taken in the data phase
and is visible to a read whose address phase is in that data phase or later.
A read of an RW, RO or unmapped register takes one wait state. A read of an
SN register waits for its snapshot and takes three to seven wait states.

A read of an SN register while the core is in reset, or one that waits when
a core reset starts, ends with an ERROR response (one cycle with
``hreadyout`` low and ``hresp`` high, then one with both high) within eight
fabric cycles of the later of its address phase and the reset's start. A
read that the reset meets in its last two fabric cycles may instead end OKAY
with the counts from before the reset. A stopped core clock without a reset
makes the read wait.

``hreadyout`` is low while the fabric reset is asserted and rises within
four fabric cycles after ``fab_rst_n`` is released. The interconnect must
include ``hreadyout`` in the ``hready`` that it sends to the block and to
the master from reset onwards, so that no transfer is offered to the block
while its slave is in reset. The AHB-Lite master must be reset with the
fabric reset. A transfer whose data phase is cut by the fabric reset is
dropped.

4. Shared resources
===================

The table gives the outcome wherever two requests can meet on one address or
resource.

==========================================  ====================================
Meeting                                     Outcome
==========================================  ====================================
Record-buffer read and write, same cycle    The read goes first. The write
                                            waits a cycle, and the input skid
                                            holds the beat. This holds for
                                            every row in every release. In
                                            release 1.6 the row 1 beat writes
                                            rows 0 and 1 together.
Hi-Z test read and load write, same cycle   The test read goes first. The load
                                            write waits for each test read, so
                                            ``hz_ready`` can stay low for up to
                                            12 cycles in a row (three lanes of
                                            four contexts).
Hi-Z load and instance stream               The order is free. An instance
                                            tested while the flag is clear
                                            passes Hi-Z as visible.
Survivor write and replay read, one macro   The write goes first and replay
                                            waits a cycle.
Settings write and header acceptance        Which draw first sees a new
                                            setting is free. Every draw whose
                                            header arrives after the update
                                            has crossed (STATUS bit 0 reads 0)
                                            sees it.
Two settings writes during one update       The last value written is sent
                                            after the update in flight.
Write then read of one register             The read returns the written
                                            value.
Counter increment and snapshot, same cycle  The snapshot holds the count
                                            before the increment.
==========================================  ====================================

5. Resets
=========

Each reset is asserted asynchronously and released through a two-flop
synchronizer of its own clock. A reset must be held low for at least four
``fab_clk`` cycles and nine ``core_clk`` cycles (8 ns at the rated clocks)
with both clocks running, so that both domains' crossing endpoints see it.

The table gives what each reset does.

=====================  =====================  =====================  =====================
Item                   Core reset alone       Fabric reset alone     Both resets
=====================  =====================  =====================  =====================
Pipelines, draw table  Cleared, in-flight     Kept                   Cleared, in-flight
                       draws dropped                                 draws dropped
Stream ports           ``in_ready``,          Kept                   As for a core reset
                       ``hz_ready`` and
                       ``surv_valid`` low at
                       once
Pyramid                Flag cleared,          Kept                   Flag cleared,
                       contents kept                                 contents kept
Counters               Cleared                Kept                   Cleared
Settings, core copy    Reset values, then     Replaced by the reset  Reset values, then
                       the fabric's values    values through the     the fabric's values
                       once both are out of   crossing               once both are out of
                       reset                                         reset
Settings registers     Kept                   Reset values           Reset values
AHB-Lite slave         SN reads end with      ``hreadyout`` low      ``hreadyout`` low
                       ERROR (section 3)
=====================  =====================  =====================  =====================

The reset values of the settings are those of the register table (section
2). Every row holds the core's copy at the reset values until the fabric's
values have crossed, and after a fabric reset these are the reset values. In
release 1.2.1 the core's copy so never holds a ``depth_bias`` below 5 unless
software has written one. A core reset alone keeps CONTROL and DEPTH_BIAS,
and the core's copy returns to their values, without a write, a few core
cycles after both domains are out of reset. Where the two resets end apart,
a write taken by the released fabric reaches the core's copy once the core
is out of reset. In releases 1.0 to 1.2 the reset value of ``depth_bias``
was 0, in the core's copy as in DEPTH_BIAS.

Headers that the core accepts after a reset and before STATUS bit 0 clears
may be tested with the reset values of the settings rather than the
programmed ones. Which draw first sees the programmed values is not fixed.

6. Scan
=======

The block has eight scan chains, each from ``scan_in[i]`` to ``scan_out[i]``.
Shift runs with ``scan_en`` and ``test_mode`` at 1 and both clocks driven
from one tester edge at 200 MHz. The tester applies ``scan_in`` after the
falling edge and samples ``scan_out`` before the next rising edge. Each
flop's scan output is its inverted state, so a chain of odd length returns
``scan_in`` inverted. ``scan_out`` is 0 whenever ``scan_en`` is 0.

Chain 7 begins with the fabric-domain flops and continues into core flops
through a lockup latch. Both clocks must therefore run in phase during
shift. A tester that drives them from separate, unrelated edges breaks that
chain.

From release 1.2.1 six flops hold bits 0 and 2 of the depth bias inverted:
bits 3 and 5 of the settings register, of its held copy and of the core's
copy. A scan image built from register values must invert those positions,
and scan patterns must come from the release 1.2.1 netlist. The chains of
the 1.2 GHz grade (release 1.3) are stitched on its placement, so its scan
patterns must come from the grade's netlist. The spare flops
of release 1.2 are on no chain. Release 1.6 adds the 128 flops of its held
record row to the chains, which are stitched on its own placement, so its
scan patterns must come from release 1.6's netlist.

7. Integration rules
====================

The fetch unit and the block must be reset together, and the first beat
after the reset is a header. Nothing in ``in_data`` marks a header, so a reset
of either side alone loses the framing of the instance stream. The
depth-summary block restarts its load after a core reset, and a load cut by
a reset leaves the pyramid-valid flag clear until a whole load ends with
``hz_last``.
