.. ----------------------------------------------------------------------------
.. record_mutants_1.rst  Mutants of release 1.6's record store
.. ----------------------------------------------------------------------------

=====================================
Mutants of release 1.6's record store
=====================================

1. Run
======

Release 1.6 changes only the record buffer. Rows 0 and 1 of each record go
into one fakeram7_256x256 macro as one word, row 0 waiting in the 128-bit
register ``held_row`` until row 1 arrives, and row 2 goes into one
fakeram_256x128 macro. Fifteen hand-written mutants of ``icu_record_buffer``
and ``icu_ram_record_wide`` were each applied to a copy of release 1.6's RTL,
as ``make wide-rtl`` builds it, and run through the side-by-side simulation
against release 1.2.1.

The side-by-side simulation holds both releases behind one set of ports. It
runs the testbench's twelve runs of release 1.2.1 and two random-traffic
runs of about 200,000 core cycles each, and compares every output port
before each edge of both clocks. It also checks each macro access against
release 1.2.1's row writes and reads in the same cycle, every macro clock
edge for an access, and the record buffer's hazards. A run stops at its
first failure, and a mutant stops at its first failing run.

Each mutant was run a second time with ``+side_by_side_ports_only``, in
which only the port comparison ends a run. That pass shows which mutants the
ports alone would let through. The command was::

   make -f Makefile -f tests/side_by_side.mk record-mutants CHECK_CPUS=12-14 CHECK_THREADS=3

It ran three simulations at a time, one thread each, and took 81.0 s for
both passes of all fifteen mutants.

2. Result
=========

The run ended with this line::

   record-mutants PASS: 15 of 15 mutants caught (8 by the access check, 1 by the edge check, 1 by the hazard check, 5 by the port check), 81 s

The table gives each mutant, the first check that failed it and the verdict
of the ports alone.

===========================  ==========================================  ==========  ============
Mutant                       Change                                      Caught by   Ports alone
===========================  ==========================================  ==========  ============
hold_on_row_2                Held row loaded by row 2, not row 0         port        caught
held_row_not_loaded          Held row never loaded                       port        caught
pair_on_row_2                Wide write on row 2, not row 1              access      caught
pair_without_ready           Wide write on a refused row-1 beat          access      not caught
row_2_on_pair                Narrow write on row 1, not row 2            access      caught
swapped_rows                 Rows 0 and 1 swapped in the wide word       port        caught
wide_ce_without_read         Wide macro not enabled by a read            access      caught
narrow_ce_without_write      Narrow macro not enabled by its write       access      caught
wide_we_on_read              Wide macro written in read cycles           access      not caught
narrow_we_on_pair            Narrow write enable from the row-1 beat     access      caught
wide_address_write_pointer   Wide macro always at the write pointer      port        caught
narrow_address_read_pointer  Narrow macro always at the read pointer     port        caught
wide_gate_open               Wide macro clocked in every cycle           edge        not caught
full_ignored                 Row 0 taken with 256 records stored         hazard      caught
read_priority_lost           Row beat taken in a read cycle              access      caught
===========================  ==========================================  ==========  ============

Every mutant that the ports show failed there within the first 2,000 core
cycles, most often at ``hz_ready``, because a changed transform changes
which Hi-Z test reads meet the load. The swapped rows failed
with these lines::

   SIDE-BY-SIDE MISMATCH cycle 411 port hz_ready reference 0 candidate 1 at 365.370 ns, fab_clk rising
   side-by-side-selftest PASS: rows 0 and 1 swapped in the wide write word failed the port check, ...

3. Mutants the ports do not show
================================

Three mutants pass all fourteen runs with equal ports. In
``pair_without_ready`` and ``wide_we_on_read`` the extra wide write lands in
a read cycle, at the read pointer, on the entry being read. The macro
returns the old word, and the entry is free after the read, so no result
changes. In ``wide_gate_open`` the macro is clocked in every cycle and its
read data is unknown after each cycle without an access, but the lanes take
the record bus only in the cycle after a read. These faults cost power and
macro activity only. They are caught by the per-cycle access check and by
the edge check, which are therefore part of the side-by-side verdict and
not optional.

4. Notes
========

The run above was made on the first RTL of release 1.6, whose held row had
no clock gate of its own. After the gate was added (review table, finding
W-1), ``make record-mutants`` was run again on the same cores and gave the
same fifteen verdicts in 80 s, and ``make side-by-side`` passed with the
same counts.

The run named in the first finding is the first to fail in time among the
three running at once, so it can differ between runs on a loaded machine.
The verdicts do not depend on it. No mutant survived, so no test was added.
The mutants cover the changed record buffer and its wide wrapper only. The
macro model and the rest of the design were not mutated.
