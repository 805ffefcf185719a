======================================
R10: Cause and Cure of the npc.2 Spots
======================================

Runs R8 and R9 left the kit's rule npc.2 (nitride poly cut spacing, 0.27 um) open at 21 and 18 spots,
although the tie cells already kept a free site on each side. Layout B14 rebuilt the layout of R9 from the
same scripts and gave the same 18 spots.

1 Cause
=======

At each spot two standard cells abut. At (1229.66, 1356.12) um, for example, ``o21ai_0`` (``_124892_``,
mirrored) ends at x = 1229.58 um where ``and2_0`` (``_099494_``) begins, and at (1399.40, 1293.10) um the
same two masters meet at x = 1399.32 um. Placed side by side in a scratch layout, the two cells' cut shapes
stand 0.16 um apart across the shared edge::

    o21ai_0 MY | and2_0 R0   space (1840,1345;1840,1565) - (2000,1345;2000,1782)

``scripts/npc_abutment.py`` places every pair of the library's 427 cells side by side, in both mirror
states, and runs the rule's space check on the cut shapes near the shared edge. It finds 170 pairs and
states that break the rule, and every one of them holds ``and2_0`` or ``conb_1``::

    427 cells, 170 abutted pairs and mirror states break npc.2
      sky130_fd_sc_hd__and2_0                  in 150 of them
      sky130_fd_sc_hd__conb_1                  in 20 of them
    every such pair holds one of sky130_fd_sc_hd__and2_0, sky130_fd_sc_hd__conb_1
    18 such abutments in build/flow/final/final.def

The 18 abutments of layout B14 are the 18 spots of the DRC deck. ``and2_0`` carries its cut close to one
side, so padding the tie cells alone could not remove them.

2 Fix
=====

Every placement step (global and detailed placement, the clock tree's legalization, the repair on the
global routes and the ECO's) now keeps a free site on both sides of ``and2_0`` and ``conb_1``
(``npc_edge_masters`` in ``flow/setup.tcl``). A site is 0.46 um, wider than the rule's 0.27 um, and fill
cells carry no cut. The padding costs 783 ``and2_0`` and 18 ``conb_1`` two sites each.

3 Result
========

The table compares the two layouts.

============================================ ============ ============
Figure                                       Layout B14   Layout B16
============================================ ============ ============
Abutted pairs that break npc.2 (script)      18           0
npc.2 spots of the DRC deck                  18 (R9)      0
Checks of ``signoff run --only drc``         open         deck passed
============================================ ============ ============

On layout B16 ``signoff run --only drc`` (in its own output folder) ran the kit's 236 KLayout rules in
1,546 s and found nothing; its only failing item was the stale pending row ``fgs_tracker:drc``, which was
then removed. The deck leaves the SRAMs as black boxes and does not check density.
