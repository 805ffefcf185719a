====================================================
R20: Balancing on the Routed Design, B35 to B39
====================================================

Records R18 and R19 found that routing adds 0.07 to 0.39 ns at the taps and 0.03 to 0.32 ns within the
local trees against any estimate at the tree stage, so the layouts below finish the balance on the routed
and extracted design. The delay cells ahead of taps come from one family (``clkdlybuf4s15_1`` to
``clkdlybuf4s50_1``) whose pins share their places, and the balance stage swaps them within that family,
and early leaves to slower drivers of the same input pin place, with no wire changed on a trunk. Each
layout was built by ``make final`` in a folder of its own (B38 and B39 from clean checkouts), with
synthesis, floorplan and power grid equal to B29's. Figures are as in R18.

1 Layouts and Results
=====================

The changes and the clock pins' spread, in ns, are given below.

====== ============= ========================== ============== ============== ============== ====================
Layout Commit        Change                     Tree stage     Routed         Balanced       Other findings
====== ============= ========================== ============== ============== ============== ====================
B35    ``e5715ec``   Delay cells of the family, 3.507 to 3.787 3.658 to 4.413 3.657 to 4.413 2 trunks off the
                     swapped after routing                                                   rule, 5 too near
                                                                                             another
B36    working files Tree builder's own leaves  3.690 to 4.056 not timed      not run        3 off the rule, 2
                     at 0.2 ns, no leaf steps                                                too near
B37    working files As B36, gate beside the    3.122 to 3.728 not timed      not run        1 off the rule
                     port, no chains
B38    ``36e4f8a``   As B36, taps only within   3.620 to 3.967 3.805 to 4.888 3.801 to 4.705 trunks on the rule,
                     60 um of their place                                                    2 antenna faults
B39    ``00aa85b``   Tree stage pads to 0.2 ns  3.467 to 3.881 3.579 to 4.327 3.572 to 4.374 2 antenna faults
                     short of the latest
====== ============= ========================== ============== ============== ============== ====================

2 Findings
==========

On B35 the balance stage swapped the delay cells ahead of 13 of 28 padded taps, but the latest branch kept
a chain that the swap of one cell could not shorten enough, and the earliest pins lay in branches without
delay cells, so the spread stayed at 0.756 ns. From B33 on, the trunk pass left trunks off the rule or too
near another in the narrow channel between the two PSF columns and in the east strip, where taps had
moved, and five redraws did not clear them (B35: 25, 10, 4, 3 and 2 off the rule). With taps only where a
free site lies within 60 um of their planned place, the third redraw of B38 left no trunk off the rule.
The east's clock pins then hang on taps at the PSF columns' west edge, and their local trees ended at
4.888 ns once routed, behind a padded tap whose delay cell took 0.64 ns.

B39 pads the tree stage's branches only to 0.2 ns short of the latest, and its routed design ended 3.579
to 4.327 ns apart. The balance stage as built moved the padded taps to the latest end of the unpadded
branches with 50 ps over it allowed, which left them 47 ps past the latest, and its weaker leaves broke
the antenna rule on two local trunks, as they had on B38, whose sign-off was stopped for it. On a copy of
B39's routed design the stage of commit ``cfcd0a4`` moves padded taps up only as far as the latest branch
and gives cells back their masters where the antenna rule breaks: 3.572 to 4.327 ns and no antenna
fault. The earliest pins lie in branches without delay cells, on leaves that no slower driver of the same
pin place reaches, so the skew stays at about 0.75 ns. Release 1.1 is built from that commit (record R21).
