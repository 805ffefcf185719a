===================================================
R18: A Drawn Top for the core_clk Tree, B30 to B39
===================================================

Record R17 put the ``core_clk`` insertion delay of 4.898 ns and skew of 1.015 ns on layout B29 down to
the tree builder's binary tree of 12 to 14 levels, balanced on its own wire model and then routed on
longer and heavier trunks. This record follows the tree that replaced it (doc/plan.rst, section 7.1)
through ten layouts, each aimed at a cause that R17 or the layout before it measured. Each was built by
``make final`` (B30 by ``make signoff``) in a folder of its own, with synthesis, floorplan and power grid
equal to B29's. Figures are the late arrivals at the ``core_clk`` register and SRAM clock pins at
``ss_100C_1v60`` with the long-life derates, as the layout-figure check counts them.

1 Layouts
=========

Every layout has the drawn top of four inverting levels, taps of ``clkbuf_16`` and local trees that the
tree builder builds below the taps with the macro bands blocked. The changes are listed below.

====== ============= ==================================== =============================================
Layout Commit        Change                               Cause aimed at (record)
====== ============= ==================================== =============================================
B30    ``77c6f55``   Drawn top, 34 taps, segment drivers  Depth of 12 to 14 levels, the builder's wire
                     at their planned places, gate beside model, buffers moved after balancing (R17)
                     the port, taps slowed one ladder
                     step a round
B31    working files Leaves slowed too, delay cells in    SRAM pins on leaves of their own (R17), local
                     their place included                 trees that differ with their pin counts (B30)
B32    working files SRAM pins on register leaves, leaves The same, without slow leaf edges (B31)
                     by weaker buffers only, segment
                     drivers among their taps
B33    working files Every ladder step timed and the      Steps too coarse, the gated branch 0.3 ns
                     nearest taken, taps of fewer than 80 early at the port (B32)
                     pins merged, leaves at 0.16 ns, gate
                     on the north spine
B34    working files As B33, clock wire model 14.4%       Trunk ways 14.4% longer than estimated (R17)
                     heavier
B35    ``e5715ec``   As B33, delay cells of one pin-      Routed RC that no estimate follows (B30 to
                     compatible family, swapped by the    B33)
                     balance stage on the routed design
B36    working files As B35, tree builder's own leaves at Trunk nets too many for the corridors (B35)
                     0.2 ns, no leaf steps at the tree
                     stage
B37    working files As B36, gate beside the port, no     The same, with fewer padding cells
                     chains of delay cells, leaves at
                     0.18 ns
B38    ``36e4f8a``   As B36, taps only within 60 um of    Trunks off the rule at taps in the channel
                     their planned place                  between the PSF columns and the east strip
B39    ``00aa85b``   As B38, tree stage pads to 0.2 ns    Padded branches routed later than estimated
                     short of the latest, the balance     (B31 to B38)
                     stage finishes on the routed design
====== ============= ==================================== =============================================

2 Results
=========

The table gives the clock pins' spread at the tree stage (the flow's estimate), after routing (the flow's
extraction) and after the balance stage, in ns.

====== ============== ============== ============== ================================================
Layout Tree stage     Routed         Balanced       Trunk pass and other findings
====== ============== ============== ============== ================================================
B30    3.324 to 3.704 3.529 to 4.190 3.561 to 4.189 final 3.518 to 4.191 on sign-off's parasitics,
                                                    2 trunks off the rule, 3 antenna faults, 160 ps
                                                    clock-pin slew at tt
B31    3.326 to 3.883 3.748 to 4.576 not run        trunk check passed on the route
B32    3.356 to 3.883 3.521 to 4.319 3.521 to 4.319 no leaf could be slowed
B33    3.557 to 3.786 3.737 to 4.509 3.737 to 4.509 1 trunk off the rule, 2 too near another
B34    3.957 to 4.342 4.083 to 4.983 not run        deeper local trees
B35    3.507 to 3.787 3.658 to 4.413 3.657 to 4.413 13 of 28 padded taps moved, 2 trunks off the
                                                    rule and 5 too near another after five redraws
B36    3.690 to 4.056 not timed      not run        3 trunks off the rule and 2 too near another
B37    3.122 to 3.728 not timed      not run        1 trunk off the rule (an east segment)
B38    3.620 to 3.967 3.805 to 4.888 3.801 to 4.705 trunks on the rule after three redraws, 2
                                                    antenna faults from weaker leaves
B39    3.467 to 3.881 3.579 to 4.327 3.572 to 4.374 the same trunk pass, 2 antenna faults; with the
                                                    corrected stage (commit ``cfcd0a4``) 3.572 to
                                                    4.327 ns and no antenna fault
====== ============== ============== ============== ================================================

3 Findings
==========

On B30 the insertion delay fell from 4.898 to 4.191 ns and the skew from 1.015 to 0.673 ns on sign-off's
parasitics. The latest pin is behind 10 cells against 12 to 14. Setup and hold passed in both modes at
every corner, and DRC and LVS passed. Against the tree stage, routing added 0.07 to 0.39 ns at the taps'
inputs, most on the outer ribs, whose runs over the SRAM rows came out 1,641 um long against 1,367 um for
an inner rib, and 0.03 to 0.32 ns within the local trees, most in the large ones. The spread of those
additions, not the depth of the tree, now sets the skew.

B30 failed the clock-trunk check on two segment nets that the router joined on met2 (226 um and 158 um),
whose drivers stood at their planned places over the PSF banks, and sign-off's antenna check on two such
segment nets on met5 at a tap's input (ratio 6,483 against 4,408) and one local trunk (440 against 400).
Sign-off's clock check found 51 clock pins at up to 159.6 ps at ``tt_025C_1v80``, where 150 ps is
allowed, with ``clkbuf_16`` leaves forced on the tree builder.

Every step that slowed early branches on the estimate widened the spread once routed, because the padded
branches came out later than estimated: on B31 an SRAM pin's delay-cell leaf by 0.7 ns, and on B32 and B33
the taps with the longest delay cells ended last. The heavier wire model of B34 deepened the local trees
and moved every pin 0.4 to 0.5 ns later. The balance stage of B35 swapped the delay cells ahead of 13 of
28 padded taps on the routed design without touching a wire, but the latest branch kept a chain that the
swap of one cell could not shorten enough, and the earliest pins lay in branches without delay cells, so
the spread stayed at 0.756 ns.

From B33 on, the trunk pass left trunks off the rule or too near another in the narrow channel between the
two PSF columns and in the east strip, where taps had moved, and five redraws did not clear them (B35: 25,
10, 4, 3 and 2 off the rule). With taps only where a free site lies within 60 um of their planned place,
which takes out those in the channels, the third redraw of B38 left no trunk off the rule. The east's
clock pins then hang on taps at the PSF columns' west edge, and their local trees, of up to 1,097 pins,
ended at 4.888 ns once routed, behind a padded tap whose delay cell took 0.64 ns.

B39 pads the tree stage's branches only to 0.2 ns short of the latest, and the routed design ended 3.579
to 4.327 ns apart. The balance stage as built moved the padded taps to the latest end of the unpadded
branches with 50 ps over it allowed, which left them 47 ps past the latest, and its weaker leaves broke
the antenna rule on two local trunks, as they had on B38. On a copy of B39's routed design, the stage of
commit ``cfcd0a4`` moves padded taps up only as far as the latest branch and gives cells back their
masters where the antenna rule breaks: 3.572 to 4.327 ns and no antenna fault. The earliest pins lie in
branches without delay cells, on leaves that a slower driver of the same pin place does not reach, so the
skew stays at about 0.75 ns. Release 1.1 is built from that commit (record R19).

4 Not Checked
=============

Only B30 went through the whole sign-off. B38 was stopped during sign-off and B39 in its ECO, once the
antenna faults of the balance stage were known. B31 to B37 were stopped after the route or the balance
stage once their spread or trunk faults were known, so their final layouts and sign-off figures do not
exist.
