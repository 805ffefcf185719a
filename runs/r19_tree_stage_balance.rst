=====================================================
R19: Balancing at the Tree Stage, B31 to B34
=====================================================

Layout B30 of record R18 ended its clock pins 0.673 ns apart, its earliest pin on an SRAM's own leaf, its
gated AXI branch 0.3 ns early beside the port, and its local trees different with their pin counts. The
layouts below aim at those causes, and B34 at the trunk ways 14.4% longer than estimated (record R17).
Each was built by ``make final`` in a folder of its own from working files, with synthesis, floorplan and
power grid equal to B29's. Figures are as in R18.

1 Layouts and Results
=====================

The changes and the clock pins' spread, in ns, are given below.

====== ======================================== ============== ============== ===========================
Layout Change                                   Tree stage     Routed         Other findings
====== ======================================== ============== ============== ===========================
B31    Leaves slowed too, delay cells in their  3.326 to 3.883 3.748 to 4.576 trunk check passed on the
       place included                                                         route
B32    SRAM clock pins on register leaves,      3.356 to 3.883 3.521 to 4.319 the balance stage slowed
       weaker leaves by buffers only, segment                                 no leaf
       drivers among their taps
B33    Every ladder step timed and the nearest  3.557 to 3.786 3.737 to 4.509 1 trunk off the rule, 2 too
       taken, taps of fewer than 80 pins                                      near another
       merged, leaves at 0.16 ns, the gate on
       the north spine
B34    As B33, clock wire model 14.4% heavier   3.957 to 4.342 4.083 to 4.983 deeper local trees
====== ======================================== ============== ============== ===========================

2 Findings
==========

Every step that slowed early branches on the estimate widened the spread once routed, because the padded
branches came out later than estimated: on B31 an SRAM pin's delay-cell leaf by 0.7 ns, and on B32 and B33
the taps with the longest delay cells ended last (a delay cell of 0.78 ns and a ``clkbuf_8`` on B32's
latest path). The balance stage after routing cannot slow a leaf that the tree stage has already
weakened, because the next cells' input pins miss the trunk's contacts or are wider. On B33 the gate's
branch, moved to the north spine, ended with the taps' branches at the tree stage, and the tree stage's
spread was 0.229 ns, but routing undid it. The heavier wire model of B34 deepened the local trees and
moved every pin 0.4 to 0.5 ns later. None of these layouts went through sign-off.
