.. ----------------------------------------------------------------------------
.. spares_1.rst  Spare-cell groups on the release 1.1 layout
.. ----------------------------------------------------------------------------

===========================================
Spare-cell groups on the release 1.1 layout
===========================================

1. Change
=========

Release 1.2 adds 97 groups of 13 spare cells to the routed release 1.1
layout (specification, section 12). ``scripts/spare_groups.py`` read the
release 1.1 DEF, counted 69,842 standard cells in bins of 2 um and placed
groups by a greedy cover whose reach shrinks from 18 um in the sparsest
logic to 14 um in the densest. ``eco/spare_cells.tcl`` then removed the
fill in a window of 8 um by 2.2 um around each group position, created the
cells and their tie nets, legalised them with every start cell locked,
routed the tie nets and placed fill again.

2. Runs
=======

Run ``spares_1`` is ``make build/flow/results/asap7/arlberg_icu/spares/6_final.gds``
with eight threads on cores 0 to 7, on commit 74d0d4a's scripts, in 66 s
from the release 1.1 database to GDS. Its log gave these lines.

::

   Spare groups: 97
   Fill cells removed at the groups: 7805
   Spare cells added: 1261
   [WARNING DPL-9537] ... spare_g13_xor2_0 by 3.8 um, since no place was free nearer.
   [INFO DRT-0199]   Number of violations = 363.   (first pass)
   [INFO DRT-0199]   Number of violations = 0.     (sixth pass)
   [INFO DPL-0001] Placed 7182 filler instances.

The whole sign-off of the spares configuration ran on that layout as run
``signoff_spares_1`` (62 minutes with ``-j 8``). It passed 28 checks and
failed two.

::

   FAIL  frozen       5 of 7 items passed, 673 s
           fail logic: 97 changes: spare_g00_flop_0 (added), ... and 92 more
           fail clock_tree: 97 changes: spare_g00_flop_0 (added), ... and 92 more
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for arlberg_icu-spares: run once with --record, and commit it

The frozen check counts each spare flop as an added register and an added
clock-tree sink, although its clock pin is on its group's TIELO net and its
output is open. Every other spare and every start cell passed both items,
and the ports, pins, pin order, outline and placement were kept. The two
items stand in ``signoff/pending`` as a fault of the command, and ``make
check-spares`` shows every spare input on its own group's tie cell and
every spare output open. Run ``signoff_spares_2`` (``--record`` with the
checks that give the main figures) wrote the configuration's rows of
``runs/signoff.csv``.

3. Result
=========

``make check-spares CHECK_VARIANT=spares`` on the layout printed:

::

   spares PASS: 97 groups, 1261 spares (1.77% of standard cells), largest distance 17.36 um
   (limit 20 um), area 135.77 um^2, leakage 1.924 uW slow corner

The table compares the layout with release 1.1 (runs ``eco_4`` and
``signoff_eco_1``). The SRAM figures were read from the sign-off's timing
facts (``slack`` lines whose start or end point is a macro or gate pin).

====================================  ===================  ===================
Figure                                Release 1.1          Release 1.2
====================================  ===================  ===================
Setup slack, func SS                  +10.9 ps             +10.9 ps
Hold slack, func FF                   +12.6 ps             +12.6 ps
Hold into an SRAM input, FF           +35.6 ps             +35.6 ps
Setup into an SRAM input, SS          +50.6 ps             +50.5 ps
Read-data setup from an SRAM, SS      +85.9 ps             +85.8 ps
Cell area                             11,282.6 um2         11,418 um2
Wire length                           738,369 um           739,160 um
Sign-off power (its workload)         40.335 mW            40.338 mW
Cells added, nets routed again        182, 337 (over 1.0)  1,261, 480
Spare cells                           none                 1,261 in 97 groups
Spare area                            none                 135.77 um2
Spare leakage, SS (Liberty)           none                 1.924 uW
Largest distance to a group           none                 17.36 um
Gated flops                           97.1%                97.1%, 97 spares apart
====================================  ===================  ===================

4. Not checked
==============

The spares' leakage comes from the Liberty states' mean, not from the
timer. The timer reports zero leakage for about 12,000 standard cells in
the idle window, so the power check's leakage share of the spares is low.
No spare was used in this run. A spare flop whose clock is joined to a
tree leaf by a later change has not been timed.

5. Correction
=============

The frozen finding of section 2 was no fault of the command. By the
definitions of the logic and clock-tree items an added flop is a change of
logic and an added clock-tree sink. The frozen table now excepts the spare
cells by name, and the whole sign-off of release 1.2 gives SIGNOFF PASS
(run ``signoff_spares_3``, run record "Release 1.2 sign-off with the spare
cells excepted").
