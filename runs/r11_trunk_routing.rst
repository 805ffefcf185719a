================================
R11: Clock Trunks off the Router
================================

The project's trunk check (``scripts/clock_trunks.tcl``) failed on every layout up to B14, on which the
router laid the trunk nets together with the signal nets. The check holds every net from a clock port to
the last buffer level to met4 and met5 at twice the width and spacing, away from its pins. Layout B14
rebuilt the layout of run R9 from the same scripts, and its routed trunks gave::

    FAIL 62 trunk segments below met4 beyond 5 um of a pin
    FAIL 137 trunk segments on met4 and met5 below double width beyond 5 um of a pin
    FAIL 45 shapes of other nets inside the trunk spacing, of 139905 on met4 and met5, 16 pairs of nets

The pieces below met4 were met3 hops under the met4 supply straps, where the router ran a trunk along
met4 against its direction. The narrow pieces were written as TAPER where the router could not keep the
rule (``DRT-9919``), and most of the crowded shapes were met5 ``VGND`` straps at 1.8 um from a trunk.

1 Trunks Routed Alone
=====================

The first attempts kept the router and routed the trunk nets in a pass of their own, with every other net
set special, which the router leaves alone. Each ran on the clock tree of B14 and was judged by the check
on the trunk pass. The table lists them.

=============================================== ============ ============ ============
Trunk pass                                      Below met4   Narrow       Crowded
=============================================== ============ ============ ============
router alone                                    2,882        262          23
with met5 kept 3.2 um clear of the straps       2,881        256          0
global route held to met4 and met5              1,106        958          6,640
detailed route from met4 up                     2,211        385          3,560
no global capacity on met1 to met3              2,713        280          60
met5 as the trunks' only layer                  1,438        0            0
met2 and met3 closed outside 2 um of the pins   1,817        271          1,352
=============================================== ============ ============ ============

Alone, the router took met3 and met4 against their directions more often than in the mixed pass, and no
setting moved the horizontal runs to met5: its global routes put no demand on met5 at all. With met5 as
the only layer it left 74 mm of wire below met4, and with the lower layers closed it left 2,455
violations. The keep-out along the met5 straps removed the crowding, and was kept in the design below.

2 Trunks Drawn on Corridors
===========================

``flow/trunks.tcl`` now draws each trunk net before the router sees it. Horizontal runs lie on met5
corridors and vertical runs on met4 columns, every pin gets a via stack up to its column, and a search over
that grid joins the pins of each net, taking up and drawing again the nets near one that finds no way. The
router then joins the pieces in the trunk pass and mends what it must.

On the former grid, with single met5 straps every 13.6 um, each band between two straps held one
corridor, and six pins found no way. The channels between the macros were full::

    trunks: no way for clknet_11_35__f_core_clk to clkbuf_leaf_424_core_clk/A, left to the router
    trunks: round 3 of taking up and drawing again leaves 6 pins to the router

The met5 straps were therefore paired, a ``VGND`` and a ``VPWR`` strap of 3.2 um side by side every
54.4 um, which leaves six corridors in each band (``doc/plan.rst``, section 9.7). On that grid every pin
was drawn at the third attempt, and the trunk pass of layout B16 gave::

    ok   0 trunk segments below met4 beyond 4.6 um of a pin
    FAIL 2 trunk segments on met4 and met5 below double width beyond 4.6 um of a pin:
         {clknet_5_3__f_pix_clk met5 1.60 um wide, 7.8 um at (1029.8, 1582.6)} ...
    ok   0 shapes of other nets inside the trunk spacing, of 7438 on met4 and met5

The two narrow pieces are one place where the router moved a drawn column by 0.28 um and tapered it.

3 Signal Nets and the ECO
=========================

While the signal nets are routed, the trunks are special and each met4 shape of theirs is ringed by an
obstruction 0.3 um wide. The router kept all 247 trunk nets exactly as the trunk pass left them. The
layer ranges alone did not keep the signal nets off met5: on layout B15, 143 signal nets crossed the
window buffers on met5, so met5 is now closed to them by an obstruction while they are routed, and layout
B16 had none there.

In the ECO, late capture clocks hang new pins on trunk nets. On B16 the ECO drew those 27 trunks again
among the held ones and let the router join them, and the router routed them again off the rule::

    FAIL 269 trunk segments below met4 beyond 4.6 um of a pin
    FAIL 87 trunk segments on met4 and met5 below double width beyond 4.6 um of a pin
    FAIL 37 shapes of other nets inside the trunk spacing

Two more tries on copies of B16 fared no better after one ECO round: drawing those trunks again and
clearing the signal wires that the new pieces met left 249 pieces below met4, and keeping the old trunk
wires, so that the router had only to join the new pins, left 350. Holding every trunk and its buffers
and adding no late capture clock left the setup misses as they were (209 before the round, 213 after),
and late capture clocks added in the routing stage, before the trunks were drawn, left the routed layout
at -1.011 ns with 524 misses. The ECO therefore routes the changed trunks again with the router, as on
layout B15, which kept timing and left the fewest pieces off the rule.

4 Result
========

The table compares the routed trunks of the first layout and of the release layout (record R13).

==================================================== ============ =================== ============
Figure                                               B14 routed   B18, trunk pass     B18 final
==================================================== ============ =================== ============
Trunk pieces below met4 beyond the pin reach         62           0                   394
Trunk pieces on met4 and met5 below double width     137          2                   59
Shapes of other nets inside the doubled spacing      45           0                   17
Signal nets on met5                                  1            0                   0
Setup slack, flow's extraction, ``ss_100C_1v60``     +0.058 ns    -0.403 ns (routed)  +0.030 ns
==================================================== ============ =================== ============

The pin reach was 5 um on B14 and is 4.6 um, derived from the via stack, on B18. The trunk pass of B18
is clean but for one net, and the ECO's late capture clocks spoil the trunks that they join. Three
different ways to keep the trunks through the ECO missed (section 3), so the miss stands in
``signoff/pending`` with these figures.
