=============================================
R18: A Drawn Top for the core_clk Tree, B30
=============================================

Record R17 put the ``core_clk`` insertion delay of 4.898 ns and skew of 1.015 ns on layout B29 down to
the tree builder's binary tree of 12 to 14 levels, balanced on its own wire model, with 37 buffers moved
after balancing, and then routed on longer and heavier trunks. Layout B30 replaces the upper levels with a
tree that the flow draws (doc/plan.rst, section 7.1): a port driver, two spine drivers, eight rib drivers
and segment drivers of ``clkinv_16``, and 34 taps of ``clkbuf_16``, on sites taken before placement. The
tree builder built the local trees below the taps alone, on the double-rule RC measured in R17 and with
the macro bands blocked, and early taps were slowed by one step of a ladder of weaker buffers and delay
cells a round. B30 was built by ``make signoff`` from a clean checkout of commit ``77c6f55``, with the
whole sign-off. Figures are the late arrivals at the ``core_clk`` register and SRAM clock pins at
``ss_100C_1v60`` with the long-life derates, as the layout-figure check counts them.

1 Results
=========

The table gives the clock pins' spread at each stage, in ns.

=========================================== ============== =======
Stage and parasitics                        Spread         Skew
=========================================== ============== =======
Tree stage, the flow's estimate             3.324 to 3.704 0.380
Routed, the flow's extraction               3.529 to 4.190 0.661
Final, sign-off's parasitics                3.518 to 4.191 0.673
=========================================== ============== =======

The insertion delay fell from 4.898 to 4.191 ns and the skew from 1.015 to 0.673 ns. The latest pin is
behind 10 cells against 12 to 14, and no tree buffer moved out of a macro band after balancing (4 leaves
beside SRAM pins moved before it). Setup and hold passed in both modes at every corner (+0.056 ns and
+0.128 ns), and DRC and LVS passed.

2 Findings
==========

Routing added 0.07 to 0.39 ns at the taps' inputs against the tree stage, most on the outer ribs, whose
runs over the SRAM rows came out 1,641 um long against 1,367 um for an inner rib, and 0.03 to 0.32 ns
within the local trees, most in the large ones. The spread of those additions, not the depth of the tree,
now sets the skew. The earliest pin was ``dark_map/clk0``, on a leaf of its own.

Sign-off failed on three items that release 1.0 had passed. The clock-trunk check found two segment nets
that the router joined on met2 (226 um and 158 um), whose drivers stood at their planned places over the
PSF banks. The antenna check found two such segment nets on met5 at a tap's input (ratio 6,483 against
4,408) and one local trunk (440 against 400). The clock check found 51 clock pins at up to 159.6 ps at
``tt_025C_1v80``, where 150 ps is allowed, with ``clkbuf_16`` leaves forced on the tree builder. Records
R19 and R20 follow the skew, and the segment drivers stand among their taps from there on.
