======================================
R9: Whole Sign-off of the Final Layout
======================================

The final layout of run B13 was built by ``make final`` from commit ``2f20774``, the frozen RTL with the
flow's fixes from run R8. Those fixes were port buffers named without bus brackets, no late capture clock
from ``clkdlybuf4s50_2``, a buffer with an open output counted as a load of the clock tree, and the read-flop
strip widened to 26 um. The routed ECO needed one round, which buffered two input ports and routed four nets
again. One whole ``signoff run`` with ``--record`` judged it in the modes ``func`` and ``shift``.

1 Results
=========

The verdict was SIGNOFF OPEN with 28 checks passed. Only DRC failed, and it is listed in
``signoff/pending``::

   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       22 of 22 items passed
   PASS  rtl          7 of 7 items passed
   PASS  lvs          11 of 11 items passed
   PASS  mutants      4 of 4 items passed
   OPEN  drc          3 of 4 items passed
           fail rule/npc.2: 18 of 'npc.2 : min. npc spacing, should be manually merged if less than :
           0.27um' at (1229.66, 1356.12) in fgs_tracker, (1399.40, 1293.10) in fgs_tracker, ...
   SIGNOFF OPEN fgs_tracker (not signed off): 28 passed; open: drc

The table compares the main figures with run R8.

============================== ============ ============
Figure                         R8 (B11)     R9 (B13)
============================== ============ ============
Setup slack (ns)               +0.012       +0.061
Hold slack (ns)                +0.028       +0.106
Unannotated nets               34           0
Clock pins over 150 ps, tt     2            0
npc.2 spots                    21           18
Die area (mm2)                 6.842        6.855
Cell area (mm2)                1.329        1.311
Power (mW, estimate)           --           290.8
============================== ============ ============

The npc.2 spots remain open. Their cause was not found in this run.

The figures of the run stand in ``runs/signoff.csv``. Paths through the SRAMs are estimates, because their
timing views are typical only, and the power and IR figures rest on the SRAMs' Liberty power alone. The
RTL comparison proved all but 2,630 of 50,821 points, and those rest on 20,000 random cycles.

2 Project Checks
================

``make checks`` ran on the same layout with the run's parasitics. The following lines are from its log::

   ok   0 clock pins over 0.60 ns in ss_100C_1v60 func, worst 0.434 ns at clkbuf_10_40_0_core_clk/A
   ok   core_clk insertion delay 4.468 ns at u_psf_table.psf_bank2.macro/clk0, at most 4.5
   ok   core_clk skew 0.450 ns, from 4.018 ns at u_psf_table.psf_bank7.macro/clk0, at most 0.6
   ok   region front    65.0% of   360862 um2 placeable at the first placement, at most 65%
   FAIL 132 trunk segments on met4 and met5 below double width beyond 5 um of a pin
   FAIL 23 trunk segments below met4 beyond 5 um of a pin
   FAIL 48 shapes of other nets inside the trunk spacing, of 139547 on met4 and met5, 19 pairs of nets
   FAIL 1 of them reach met5, where 219 trunk nets may: {net34063 at (591.3, 1733.9)}

The four-state reset simulation (six runs, 17,281 samples each, none unknown) and the scan shift simulation
(16 chains, 16,573 flops, no wrong bit) passed. The trunk and met5 faults are the router's. The trunk nets
carry the double-width rule and are held to met4 and met5, but the detailed router tapers some pieces to the
default width and drops short pieces to met3 away from the pins. The met5 straps of VGND also lie closer to
some trunks than twice the spacing. Both checks stay open in ``signoff/pending``.
