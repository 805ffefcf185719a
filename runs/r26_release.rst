========================================================
R26: Release 1.4, Clock-Tree Repairs, Layouts B68 to B76
========================================================

Release 1.3 (record R25, layout B67) ended SIGNOFF FAIL on one via4 antenna fault and a clock-pin slew of
163 ps at the typical corner, and missed three of the project's checks: the clock-path slew (0.601 ns at
a segment input), the trunk rule in the north-west corner and the ``core_clk`` skew (0.913 ns). This
record follows the flow's repairs of those five items on the RTL of release 1.3, which is unchanged, to
release 1.4 (layout B73).

1 Causes on Layout B67
======================

``scripts/clock_branches.tcl`` on B67's tree stage (``cts.def``, the flow's estimate) and routed design
(the balance stage's extraction) gave each branch's late end at the slow corner. Routing moved the
branches by 0.19 ns (the north strip's east run) to 0.79 ns (``tap_3_east_7``), so that no tree-stage
setting could hold them within 0.6 ns. The padded branch of ``tap_3_east_7`` ended last at 4.18 ns with
the fastest cell of the delay family, which took 0.66 ns, and the AXI clock gate's branch, without a delay
cell, first at 3.31 ns.

The rib driver ``rib_2_east`` carried 0.48 pF on sign-off's extraction, against 0.37 pF for the same run
length on rib 0, with coupling to many signal nets under the core's middle; its segment drivers stood
among their taps, 380 um and 1,185 um from it.

In the north strip, ``segment_4_west_1`` stood at 412 um, where the middle of its four planned taps lay,
but three of those taps had been removed for want of clock pins, and its one tap stood at 515 um, east of
the ``pix_clk`` buffer ``clkbuf_5_6__f_pix_clk`` (490 um), whose trunk runs west along the strip. The
trunk router logged that the segment driver's pin kept no corridor of its own, and rib 4's west run and
the ``pix_clk`` net stayed off the rule through five passes.

The via4 fault lay on met4 at x = 1,309.18 um, off the trunk grid's columns (460 nm plus multiples of
1.84 um): the router, not the trunk router, had drawn that column where it joined the trunk, with two
via4 cuts over the delay cell's gate of 0.213 um2. The repair gave the net no diode: the drawn top's nets
are under dont_touch, and freed of it (layout B72) the repair still found none for that pin.

2 Layouts
=========

Each layout was built in a folder of its own from the flow named, reusing the synthesis, floorplan and
power grid of release 1.3, and judged on the flow's own reports unless a sign-off run is named. Only B73 was run
through ``make signoff``, as the release.

====== ===================================================== ===============================================
Layout Change                                                Result
====== ===================================================== ===============================================
B68    Segment drivers beside their tap nearest the spine,   ECO met setup and hold. ``signoff run --only
       placed again after tap removal; one SRAM clock pin to clocks``: every clock-pin slew within its limit
       a register leaf, within 0.25 ns of estimated slew;    at every corner. On sign-off's parasitics:
       the trunk router keeps ways off input pins' columns   clock-path slew 0.596 ns, trunk check passed,
                                                             skew 0.858 ns, front end 65.2% at placement;
                                                             one antenna fault on the spine (the AXI gate's
                                                             delay cell)
B69    B68 with the input pins' columns reserved from the    Balance: 3.456 to 4.340 ns routed, 3.483 to
       start and a balance stage that removes late padded    4.072 ns (0.590 ns) after; the ECO hung 44 late
       branches' delay cells and adds cells ahead of early   capture copies on one trunk, 0.63 ns of slew at
       branches, aiming at 0.6 ns                            76 pins; two antenna faults; stopped
B70    Segment drivers midway between rib driver and         Stopped in routing for B71
       outermost tap
B71    B70 with the drawn top's nets freed of dont_touch     Front end 65.4% at placement; one ``pix_clk``
       while the trunk pass adds diodes                      trunk off the rule after five passes; stopped
B72    B69's placement with B71's diodes, balance aiming at  Route: two antenna faults, 0 trunks off the
       0.55 ns                                               rule. Balance: 0.878 ns routed, 0.576 ns after,
                                                             setup -0.195 ns at 65 endpoints below
                                                             ``tap_3_west_0``, whose chain of 0.650 ns went;
                                                             stopped
B72b   B72's routed design, the balance stage making a       4 delay cells made clock buffers, 1 cell added;
       delay cell a ``clkbuf_2`` where that suffices         0.576 ns after routing, setup +0.034 ns
B73    B72 with B72b's balance, diodes of the flow's own for Trunk pass: four pins took such diodes, and it
       pins that keep a fault, and the ECO's 12 copies a     ended with no fault and no trunk off the rule;
       trunk                                                 stopped for B74, and then rebuilt whole as
                                                             release 1.4 (section 3)
B74    B73 with the partial blockage of record R24 over the  Front end 61.3% at placement; 25 trunk nets
       front-end column during global placement, at 95%      off the rule after the first trunk pass and 9
                                                             after the fifth; stopped
B75    B74 at 97%                                            Front end 61.1%; global routing overflowed
B76    B74 at 96%                                            Front end 62.9%; 2 trunk nets off the rule
                                                             after the fifth pass; stopped
====== ===================================================== ===============================================

The flow's figures of B69 and B72 are from the balance stage's own report (``balance.txt``) and the ECO's
summary (B72b is B72's routed design balanced again), those of B74 to B76 from the placement and
route stages' logs. B68's sign-off figures are from ``signoff run --only clocks`` and ``make
check-clock-slew check-clock-trunks check-layout-figures`` on that run's parasitics.

3 Release Run
=============

Release 1.4 was built from a clean checkout of commit ``3727e8d`` (empty build folder), with ``make
signoff SIGNOFF_ARGS=--record`` and then ``make views`` and ``make reports``. The flow rebuilt layout B73
from synthesis; its trunk pass gave the same diodes and trunk figures as B73's working build, which had
stopped in routing::

    0f9f2463fea6dfc6e28a...  final.def (layout B73, release 1.4)

The stages' own figures on the way were::

    route    overflow 0  drc 0  antenna 0; trunk pass 2: 0 trunk nets off the rule, 0 too near another
    balance  routed 3.479 to 4.446 ns (0.967 ns); three delay cells made clkbuf_2, the chain ahead of
             tap_3_west_0 (0.635 ns) removed, a clkbuf_2 added ahead of tap_4_east_0; after routing
             3.511 to 4.076 ns (0.565 ns), setup -0.079 ns at 9 endpoints below tap_3_west_0
    eco      round 1: setup 0, hold 0, 3 late capture clocks on tap_3_west_0's trunk; slew 31 left,
             all on that trunk; kept

The whole ``signoff run`` in both modes gave::

    SIGNOFF FAIL fgs_tracker (not signed off): 27 passed; failed: antenna; not applicable: lock, frozen,
    rebuilt, levels, faults, record
    fail nets: 1 nets break an antenna rule: clknet_leaf_3_core_clk_top_tap_0_west_5_net on met4 at
        u_pix_correct.flat_map.macro/clk1 (ratio 718.40, at most 400.00)

``lock`` had nothing to compare in the clean checkout, and ``record`` wrote ``runs/signoff.csv``. The
flow's own antenna check, run on the flow's final database of the same layout, found no fault; sign-off's
check on its export of the layout found this one, on the met4 of a register leaf that the tree stage gave
the SRAM's clock pin. The main figures are listed below, with release 1.3's beside them.

================================== ================================================ ==================
Figure                             Run R26 (B73)                                    Run R25 (B67)
================================== ================================================ ==================
Setup slack, worst                 +0.030 ns, func at ``ss_100C_1v60``              +0.005 ns
Hold slack, worst                  +0.048 ns at ``ff_n40C_1v95``                    +0.033 ns
Clock-pin slew at the registers    136.3 ps at ``tt_025C_1v80`` (150 allowed)       163.0 ps
Antennas                           1 net (met4 side area at an SRAM clock pin,      1 net (via4, 6.01)
                                   718.4 against 400)
DRC, LVS                           0 violations (236 rules), matched (SRAMs as      the same
                                   black boxes)
Static IR drop                     1.09% VGND (19.7 mV), 1.07% VPWR (19.3 mV),      1.10%, 1.08%
                                   estimate
Power at the workload              292.9 mW, estimate                               293.9 mW
Synthesized cells; cell area       94,285; 1.315 mm2                                94,285; 1.311 mm2
Wire length                        7.97 m                                           7.92 m
Mutants, coverage                  86.7%; 99.4% of lines, 98.1% of branches         the same
================================== ================================================ ==================

Paths through the SRAMs are estimates, because their timing views are typical only.

4 Project Checks
================

``make signoff`` ran the project's checks on the release layout, on sign-off's parasitics, and ended with
``make signoff failed in: signoff checks``.

============================== ======================================================== ========
Check                          Result                                                   Verdict
============================== ======================================================== ========
Clock-path slew                0.611 ns at the 31 loads of                              fail
                               ``clkbuf_1_0__f_core_clk_top_tap_3_west_0_net``,
                               ``ss_100C_1v60``, both modes (0.6 allowed); 0.351 ns at
                               tt, passed at tt and ff
Clock trunks                   0 pieces below met4, 0 narrow, 0 shapes too near, of     pass
                               109,510 on met4 and met5, 277 trunk nets
met5                           0 signal or leaf nets on met5                            pass
Layout figures, floorplan      aspect 1.525, utilization 56.0%                          pass
Layout figures, placement      front end 65.2% of its placeable area (65% allowed);     fail
                               the other regions 44.8% to 62.9%
Layout figures, final          ``core_clk`` insertion 4.079 ns (4.5)                     pass
Layout figures, final          ``core_clk`` skew 0.565 ns (0.6), from 3.514 ns at        pass
                               ``u_psf_table.psf_bank5.p0_rdata[17]``
Four-state reset               every control output known after reset                   pass
Scan netlist and shift         16 chains, 17,601 flops, 0 wrong bits                    pass
Bad cases                      ``make checks-cases``: CHECK CASES PASSED                pass
============================== ======================================================== ========

5 Views and Reports
===================

``make views`` wrote the hand-off views of the release layout, and its check ended with ``VIEWS CHECK
PASSED``; it ran while sign-off ran, on the same final layout, and the later ``make views`` of the
release command found them up to date. ``make reports`` timed the layout in each mode at each corner on
sign-off's parasitics. Its clock table gives the following, in ns::

                         core_clk latency    core_clk skew       axi_aclk at port
    Mode   Corner            early      late     setup      hold     early      late
    func   ss_100C_1v60      2.966     4.079     2.533    -1.482     3.194     3.788
    func   tt_025C_1v80      1.673     2.157     1.391     0.758     1.762     1.948
    func   ff_n40C_1v95      1.093     1.470     1.025    -0.513     1.133     1.298

The least port margin is ``result_in`` at 0.931 ns of setup at ``ss_100C_1v60`` (0.637 ns in release
1.3), and the least port hold margin the same port's 0.073 ns at ``ff_n40C_1v95``.

6 Not Done
==========

The release is not signed off, and three items stand open in ``signoff/pending``:

* The antenna fault at ``flat_map``'s clock pin. The flow's check finds none, so no round of the ECO
  acts on it; a check in the flow that reads the layout as sign-off does, or a diode beside each SRAM
  clock pin that joins a register leaf, was not tried.
* The clock-path slew of one local-tree trunk, 0.611 ns against 0.6 ns. The trunk read 0.600 ns after
  routing with its 17 leaf drivers and ten diodes; the ECO counts late capture clocks a trunk (at most 12)
  but not the trunk's slew, and the balance stage does not weigh the setup that a removed chain costs.
* The front end's density at placement, 65.2% against 65%. The three blockage settings tried moved the
  placement so that the trunks or global routing failed (layouts B74 to B76).

CI on a clean clone of ``3727e8d`` with an empty HOME passed 6 of 7 steps, the flow line in 2,331 s, and
failed ``check-floorplan`` on that density. Main therefore keeps release 1.3's flow files (commit
``4e44e23``), which passed CI before, and release 1.4's flow stands at ``3727e8d``.

