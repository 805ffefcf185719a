=====================================
R14: Trunk Stacks, Joins and the ECO
=====================================

Release 1.0 (record R13, layout B18) missed the project's trunk check on the trunks that the ECO routed
again for its late capture clocks, and the trunk pass itself left two narrow pieces on one net. This record
follows the causes on copies of the B18 databases and on new layouts B19 to B25, built from the clock
tree of B18, and gives the whole flow that came of it (B25, section 6). That flow missed sign-off, so
``main`` keeps the flow of release 1.0, and the changes below stand in its history only.

1 Late Capture without Delay Cells
==================================

The late capture clocks of the ECO put a delay cell on a trunk net beside the register that it clocks,
so the router had to route that trunk again. A first attempt gave registers a later clock without any new
cell: each register that missed setup moved to the nearest later leaf net of its clock, of the same port
and phase, within 150 um and then 200 um, and the register that starts its worst path moved to an earlier
leaf. No trunk changed, but on the routed B18 one round of it left::

    routed    setup 209 hold 0 slew 9 capacitance 0 ports 2
    round 1   setup 135 hold 0 ...            (later leaves within 150 um)
    round 1   setup 133 hold 0 ..., worst -0.259 ns  (later and earlier leaves within 200 um)

The worst paths, from ``jac_y_3`` to ``yr_4`` in lane 1, found no leaf late enough near them, and a round
took about 25 minutes. The attempt was dropped.

A second attempt kept the delay cells, placed them beside their leaf drivers, and kept the trunks' wires,
so that the router had only to join each cell a few micrometres from the trunk. With the trunks not held,
the router routed parts of them again anyway, and after one round the check gave 350 pieces below met4, 50
narrow and 19 shapes too near, as the joined wires of record R11 had.

2 The Trunk Pass
================

The trunk pass of B18 began with 72 router violations, 28 of them contact spacing (``mcon``) and 36 met1
spacing at the drawn via stacks, and the router mended them by routing pieces of those trunks again. On
a second build of the same tree, whose placement differed a little, the same mending left 279 pieces
below met4 beyond the pin reach. Drawn again on that database with the changes below, one at a time:

=================================================================== ============= ============
Change to the drawing (same database)                               First pass    Below met4
=================================================================== ============= ============
As in B18                                                           71            279
Stacks on the router's preferred access points                      32            113
and port stacks 1.2 um inside the die, steps clear of supply pads   8             19
and the pins' other access points, stacks 1.1 um apart              11            28
=================================================================== ============= ============

"First pass" counts the router's violations after its first iteration. The remaining pieces lay on the
port nets and the first levels of ``core_clk``, where the router still mended a stack and then routed the
whole short net again.

On the placement of B18 the new drawing found no short way for one pin and took a way of 1.3 mm for
77 um (``clknet_10_50_0_core_clk``). Its branch came 0.5 ns late, and layout B19 missed setup by 1.004 ns
at 421 endpoints after routing, against 0.403 ns at 209 on B18. A way more than twice as long as the
distance it spans, plus 100 um, was made to count against its net, which goes first in the next
attempt, and that net then took its short way.

Layouts B20 to B22 also aimed setup repair on the global routes at 0.3 ns past zero, which left 92, 83
and 90 endpoints short after routing, at 0.6% more cell area (B18: 209).

The router's own antenna cure, at the end of each detailed route, added diodes to trunks in the trunk
pass and joined them with its own wires, ``clknet_5_3__f_pix_clk`` among them on the second build. The
changed trunk pass leaves that cure out; its own repair places each diode beside the pin that it guards,
under that pin's column, and joins it by a stack of its own. The two narrow pieces of that net stayed all
the same on B21 and B22, so the router made them while it mended a stack of the net. A trunk that the
router leaves off the rule is therefore found after the pass and drawn again among the held others, which
removed them on B23.

3 Joins in the ECO
==================

In the changed ECO every trunk is held. A late capture copy stands in a free place near its leaf driver,
under a met4 column of the same trunk, and a stack of its own joins it there, or a column of its own down
to one of the trunk's corridors. On B20 the first round joined 44 of 92 copies, and the trunk check after
that round found only the two pieces of the trunk pass::

    ok   0 trunk segments below met4 beyond 4.6 um of a pin
    FAIL 2 trunk segments on met4 and met5 below double width beyond 4.6 um of a pin:
         {clknet_5_3__f_pix_clk met5 1.60 um wide, 7.8 um at (964.6, 1616.6)} ...
    ok   0 shapes of other nets inside the trunk spacing, of 118174 on met4 and met5, 0 pairs of nets

The first joins, on B19, left 29 cut shorts, 10 cut spacing and 14 metal spacing faults on their own
nets, where a new step stood beside the net's own stack. A step was made to keep its spacing from its own
net's met3 too, and B20 had none. The first placement of the copies used only the first segment of each row,
which the macros cut in two, and found a place for 5 of 83; with every segment, and with the trunk's
other columns within 60 um and its corridors as places, it found one for 53 to 58 of about 90.

A copy that finds no place is legalized elsewhere and cannot be joined. Taking such copies out again left
32 registers short of setup through every round of B22::

    routed    setup 90 hold 0 slew 7 capacitance 0 ports 5
    round 1   setup 37 hold 0 slew 0 capacitance 0 ports 0, 158 nets routed again
    round 2   setup 37 hold 0 slew 0 capacitance 0 ports 0, 13 nets routed again

So a trunk with a copy that found no room was routed again by the router, as in release 1.0. On layout
B23 the first round joined 69 of 89 copies and left 20 to the router on 4 trunks::

    eco: 89 registers take a late capture clock, 58 of them in a free place under their trunk's column
    eco: 69 late capture copies joined to their trunks, 20 left to the router on 4 trunks; failed on, 2 met3, 18 step

"step" counts copies with no column of their trunk within 4.2 um of their input.

4 Trunk Antennas
================

With the router's own cure left out, the trunk pass of B23 ended with antenna faults on 4 trunks, which
the later rounds of repair could not mend while the trunks were held. The changed trunk pass repairs the
trunks' antennas in up to three rounds of diodes, and leaves what remains to one route with the router's
own cure; a trunk that this leaves off the rule is drawn again. On B24 that gave::

    route: 9 antenna violations on the trunks, round 1
    trunks: 9 of 15 pins joined to the column of a pin beside them; failed on, 1 column, 5 met3
    route: 4 antenna violations on the trunks, round 2
    trunks: 6 of 6 pins joined to the column of a pin beside them
    route: 3 antenna violations on the trunks, round 3
    route: 3 antenna violations on the trunks left to the router's own cure
    route: 1 trunk nets off the rule after trunk pass 1: clknet_5_3__f_pix_clk
    route: 0 trunk nets off the rule after trunk pass 2

B24 was stopped there, once the whole flow of the same commit began in a clean checkout (layout B25,
section 6).

5 Layouts
=========

======= ========================================================== ============ ====================
Layout  Flow                                                       Routed setup Trunk check
======= ========================================================== ============ ====================
B18     release 1.0 (record R13)                                   -0.403, 209  0 / 2 / 0
B19     stacks on access points, ports, steps                      -1.004, 421  0 / 2 / 0
B20     and detours, setup aim 0.3 ns                              -0.552, 92   0 / 2 / 0
B21     and the router's cure left out, diodes joined              -0.485, 83   0 / 2 / 0
B22     as B21, copies placed under columns                        -0.463, 90   0 / 2 / 0
B23     and off-rule trunks drawn again                            -0.471, 89   0 / 0 / 0
B25     and antenna rounds; whole flow, clean checkout (section 6) -0.528, 82   0 / 0 / 2
======= ========================================================== ============ ====================

Routed setup is the worst slack in ns at ``ss_100C_1v60`` and the endpoints short of it, before the ECO;
the trunk check counts pieces below met4, pieces below double width and shapes too near, each beyond
4.6 um of a pin, on the routed layout (B18, B20, B21, B23, B25) or after the trunk pass (B19, B22), which
the signal routing leaves as it is. B23's routed layout kept 4 antenna faults on trunks (section 4).

6 The Whole Flow: Layout B25
============================

Commit ``4e71372`` was built in a clean checkout with ``make signoff SIGNOFF_ARGS=--record``. Its routed
layout, before the ECO, gave::

    func_slow   setup wns  -0.528  tns    -7.238  failing    82
    overflow 0  drc 0  antenna 0  cell_area_um2 1324004
    ok   0 trunk segments below met4 beyond 4.6 um of a pin
    ok   0 trunk segments on met4 and met5 below double width beyond 4.6 um of a pin
    FAIL 2 shapes of other nets inside the trunk spacing, of 118037 on met4 and met5, 2 pairs of nets:
         {clknet_6_6_0_core_clk met5 2.930 um from clknet_5_4_0_core_clk at (1117.6, 465.9)} ...

The two shapes are met5 of two trunks 2.93 um apart, where 3.2 um is the rule, left by the route with
the router's own antenna cure. The ECO joined 68 of 82 copies in its first round and left 14 to the router
on 3 trunks, and its second round joined 10 of 10. Three endpoints of lane 1 (``yr_4[33]`` to
``yr_4[35]``, from ``jac_y_3[17]``) then stayed 0.19 ns short in every round, because a register behind a
copy got no later clock. Commit ``47f6e91`` gave such a register a new copy beside the old one, and the
ECO alone ran again in the same folder::

    round 1   setup 13 hold 0 slew 0 capacitance 0 ports 0, 162 nets routed again
    round 2   setup 2 hold 0 slew 0 capacitance 0 ports 0, 27 nets routed again
    round 3   setup 1 hold 0 slew 0 capacitance 0 ports 0, 5 nets routed again
    round 6   setup 2 hold 0 slew 0 capacitance 0 ports 0, 5 nets routed again
    round 3 kept
    func_slow   setup wns  -0.088  tns    -0.088  failing     1  worst lane[1].u_jac_lane.yr_4[34]$_DFF_P_/D

The new copies of that register were left to the router, because the trunk beside them had been routed
again already. The whole sign-off of B25 then gave, among its groups::

    FAIL  slack        41 of 42 items passed
          fail setup/func/ss_100C_1v60: -0.08581 ns (at least 0), lane[1].u_jac_lane.jac_y_3[17]$_DFF_P_/Q
          to lane[1].u_jac_lane.yr_4[34]$_DFF_P_/D; 1 of 42484 endpoints miss
    FAIL  clocks       20 of 22 items passed
          fail slew/func/tt_025C_1v80: 216.11 ps (at most 150), lane[3].u_jac_lane.pr_4[21]$_DFF_P_/CLK;
          5 of 16580 pins over

The slew misses are clock pins of registers behind copies that stand under a column of their trunk near
the leaf driver, and drive the register from there: the worst, ``lane[3].u_jac_lane.pr_4[21]``, is 188 um
(Manhattan) from its ``clkdlybuf4s15_2`` copy. Every other group passed, DRC and LVS included::

    SIGNOFF FAIL fgs_tracker (not signed off): 26 passed; failed: slack, clocks; not applicable: lock,
    frozen, rebuilt, levels, faults, record

The trunk check on B25's final layout, in the same ``make signoff``, found the pieces of the trunks that
the router had routed again, and the two near shapes of the trunk pass among the crowded ones::

    FAIL 46 trunk segments below met4 beyond 4.6 um of a pin: {clknet_10_3__f_core_clk met3 0.4 um ...
    FAIL 10 trunk segments on met4 and met5 below double width beyond 4.6 um of a pin: {clknet_10_30__f_core_clk ...
    FAIL 16 shapes of other nets inside the trunk spacing, of 119681 on met4 and met5, 3 pairs of nets

against 394, 59 and 17 on the release layout B18.

Since B25 misses setup where release 1.0 met it, the flow of release 1.0 stays on ``main``, and the
changes of this record stay in its history (commits ``f8d0807``, ``4e71372`` and ``47f6e91``). What they
leave to do is a place for every late capture copy under its trunk and near its register: 12 to 18
copies of about 90 found none within 4.2 um of a column of their trunk, and their trunks were routed
again, while copies that did find one could stand too far from their registers for the clock-pin slew.

7 Insertion Delay and Skew
==========================

The project's layout-figure script, run on the routed B18 before its ECO with the parasitics of that
stage, already found the tree over both targets::

    FAIL core_clk insertion delay 4.582 ns at u_psf_table.psf_bank2.macro/clk1, at most 4.5
    FAIL core_clk skew 0.669 ns, from 3.913 ns at u_pix_correct.dark_map.macro/clk0, at most 0.6

The registers' clock pins spread from 3.956 to 4.532 ns, and the SRAMs' from 3.913 to 4.582 ns. The leaf
of ``psf_bank2.clk1`` and ``psf_bank3.clk0`` is one ``clkbuf_16`` with some 450 um of wire to two clock
pins 375 um apart (0.47 ns), and the branch to it runs about 0.9 mm east and back. The late capture clocks
of the ECO add their delay on top of this. No ECO that holds the trunks can move a tree buffer, so the
targets stay missed with the tree that the tree builder gives (record R13).
