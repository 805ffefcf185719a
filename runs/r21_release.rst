====================
R21: Release 1.1 Run
====================

Release 1.1 was built from a clean checkout of commit ``cfcd0a4`` (empty build folder), with ``make
signoff SIGNOFF_ARGS=--record`` and then ``make views`` and ``make reports``. The flow rebuilt the layout
from synthesis to GDS as layout B40, with the drawn top of the ``core_clk`` tree (doc/plan.rst, section
7.1)::

    e79326df907295834af449e1caa29c2d53ddcd41a7efc0d6ac6184210bf97c4f  final.def
    855c34bf0638d5f46459f2cc93d88ea2a26521e45ee6f78a52f236977bb32995  final.gds

Up to the route, B40 equals layout B39 of record R20, which a clean checkout of ``00aa85b`` built with the
same inputs, and its balance stage gave what the corrected stage gave on a copy of B39. The trunk pass
drew twelve trunks again once, the balance stage moved 8 of 17 padded taps and gave 63 leaves a slower
driver, and the ECO took one round with seven late capture clocks::

    route: 0 trunk nets off the rule and 0 too near another after trunk pass 2
    routed   core_clk clock pins 3.579 to 4.327 ns, skew 0.748 ns
    balanced core_clk clock pins 3.572 to 4.327 ns, skew 0.754 ns, 63 leaf drivers changed, before routing
    round 1   setup 0 hold 0 slew 0 capacitance 0 ports 0, 898 nets routed again, 0 antenna violations

1 Sign-off
==========

The whole ``signoff run`` in both modes gave::

    SIGNOFF PASS fgs_tracker: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` had nothing to compare in the clean checkout, and ``record`` wrote ``runs/signoff.csv`` instead
of comparing with it. That file was lost when the checkout was brought to the later commits below, so a
second ``signoff run --record`` of the same layout, with its own output folder, wrote it again. In the
project's own folder ``signoff run --only lock`` passed (2 of 2 items). The main figures are listed
below.

================================== ============================================
Figure                             Run R21
================================== ============================================
Setup slack, worst                 +0.035 ns, func at ``ss_100C_1v60``, into ``psf_bank4`` (estimate)
Hold slack, worst                  +0.134 ns at ``ff_n40C_1v95``
Clock-pin slew at the registers    143.3 ps at ``tt_025C_1v80`` (150 allowed)
DRC, LVS                           0 violations (236 rules), matched (SRAMs as black boxes)
Antennas                           0 nets
Static IR drop                     1.12% VGND (20.1 mV), 1.09% VPWR (19.7 mV), estimate
Power at the workload              295.1 mW, estimate
Cell area, synthesized cells       1.338 mm2; 96,968 cells
Wire length                        8.12 m
Mutants, coverage                  86.7%; 99.4% of lines, 98.1% of branches
================================== ============================================

Paths through the SRAMs are estimates, because their timing views are typical only.

2 Project checks
================

``make signoff`` ended with ``make signoff failed in: checks checks-cases``. Two of its failures were the
project's own checks and not the layout: the met5 check counted the net from the AXI clock gate's delay
cell into the gate as a leaf net, although the gate drives a tree of its own and that net is drawn at the
trunk rule, and the bad case of the layout-figure check could not give the busiest leaf, now an
inverter, a ``clkbuf_1``. Commits ``15024ff`` and ``748dd91`` correct both, and ``make checks`` and ``make
checks-cases`` from commit ``748dd91`` on the same layout gave the results below.

============================== ======================================================== ========
Check                          Result                                                   Verdict
============================== ======================================================== ========
Clock-path slew                worst 0.567 ns at ``ss_100C_1v60`` (0.6 allowed), 0.319 ns   pass
                               at tt, 0.230 ns at ff
Clock trunks                   0 pieces below met4, 0 below double width, 0 shapes too    pass
                               near, of 111,502 on met4 and met5, 334 trunk nets
met5                           0 signal or leaf nets on met5                             pass
Layout figures, floorplan and  aspect 1.525, utilization 56.6%                          pass
placement
Layout figures, final          ``core_clk`` insertion 4.318 ns (4.5)                     pass
Layout figures, final          ``core_clk`` skew 0.751 ns (0.6)                          fail
Four-state reset               every control output known after reset                   pass
Scan netlist and shift         16 chains, 17,469 flops, 0 wrong bits                    pass
============================== ======================================================== ========

The insertion delay is reached at ``u_track_ctrl.est[3][40]``, behind 11 cells: the port driver, the
north spine, a rib, a segment, the tap at the west edge of the PSF columns on the northern rib, and six
levels of that tap's local tree, which takes the clock pins of the channels east of it. The skew runs
from 3.567 ns at ``lane[2].u_jac_lane.flux_0_y[9]``. Without the derates the spread is 3.833 ns and
0.666 ns. The AXI clock gate's registers arrive at 3.885 to 4.069 ns, inside the spread.
``make checks-cases`` ran every check on its bad input and ended with ``CHECK CASES PASSED``; the slow-leaf
case gave the busiest leaf, a ``clkinv_16`` driving 65 pins, a ``clkinv_1``, and the check failed at
1.729 ns of skew.

3 Views and reports
===================

``make views`` wrote the hand-off views of the release layout, and its check ended with ``VIEWS CHECK
PASSED``. ``make reports`` timed the layout in each mode at each corner on sign-off's parasitics. Its
clock table gives the following, in ns::

                         core_clk latency    core_clk skew       axi_aclk at port
    Mode   Corner            early      late     setup      hold     early      late
    func   ss_100C_1v60      3.009     4.318     2.530    -1.605     3.311     3.928
    func   tt_025C_1v80      1.692     2.291     1.442     0.802     1.822     2.014
    func   ff_n40C_1v95      1.113     1.585     1.082    -0.530     1.180     1.352

The least port margin is ``result_in`` at 0.319 ns of setup at ``ss_100C_1v60``, and the worst
``core_clk`` setup slack 0.035 ns on a path through an SRAM (an estimate).

4 Against Release 1.0
=====================

The table compares the two release layouts.

=============================== ================= =================
Figure                          R16 (B29)         R21 (B40)
=============================== ================= =================
``core_clk`` insertion delay    4.898 ns          4.318 ns
``core_clk`` skew               1.015 ns          0.751 ns
Cells on the latest clock path  13                11
Cell area                       1.324 mm2         1.338 mm2
Wire length                     7.98 m            8.12 m
Worst setup slack, ss           +0.031 ns         +0.035 ns
Worst hold slack, ff            +0.028 ns         +0.134 ns
Power at the workload           295.8 mW          295.1 mW
=============================== ================= =================

5 Not Checked
=============

The skew target is missed, so the block is not signed off. CI (``make ci``) passed 7 of 7 steps on a
clean clone of commit ``2fdc348``, whose flow is that of ``cfcd0a4``, with an empty HOME, and its final DEF
and GDS have the hashes above. The later commits, which change the project's checks, a bad case and
documents, were not run through CI before the landing.
