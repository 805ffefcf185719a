====================
R25: Release 1.3 Run
====================

Release 1.3 carries two repairs of the RTL. The capture slots of ``win_capture`` dropped a half row
when a line or frame start wrote a held part just before a row that completed both of its halves
(plan, section 3.3.3), and ``res_data`` showed an unwritten queue entry after a core reset while
``res_valid`` was low (plan, section 5.9.3). Each half row is now built in one of three slots of its
window, and the output register loads only a beat that leaves the queue. The bench gained a rule on
``res_data`` after every core reset and the run ``test=short_line``, which failed on the RTL of commit
``738b816`` and pass on the repaired RTL at ``LANES`` = 4 and 5 and in the four-state simulator.

1 Layouts Before the Release
============================

The repaired netlist has 94,299 cells, and ``win_capture`` lost its hold registers and their
multiplexers. Release 1.1's flow, which main carried until then, stopped in placement, because its
repair buffered the first-stage net of a reset synchronizer that the scan stitching pairs stages by.
Release 1.2's flow, which protects those nets, placed the front end at 64.5% of its placeable area,
within the 65% budget that release 1.2 had missed at 65.03%, so main's flow is release 1.2's again
(commit ``a3dd66e``).

That flow gave layout B66. Routing left the ``core_clk`` clock pins at 3.311 to 4.180 ns. The latest
branch, ``tap_3_east_7``, ends at 4.180 ns with the fastest delay cell of its family, and the balance
stage padded the other delay-cell branches towards it. The ECO then kept 35 setup misses, all of the
reported ones launched from those padded branches into early unpadded ones::

    round 3   setup 35 hold 0 slew 1 capacitance 0 ports 0, 4 nets routed again, 1 antenna violations
    -0.15  launch core_clk_top_tap_3_east_2 (clkdlybuf4s25_1)  capture core_clk_top_tap_3_west_0
    -0.14  launch core_clk_top_tap_1_west_4 (clkdlybuf4s25_1)  capture core_clk_top_tap_0_west_5

The balance stage now bounds the common end at 0.6 ns, the skew target, after the earliest clock pin
(commit ``36a07d2``). On the same routed design (layout B67) the three launching branches end 0.15 to
0.17 ns earlier, the spread stays 0.91 ns, and the ECO met setup and hold in three rounds::

    taps     round 1: 4 of 6 delay cells changed towards 3.911 ns, branches end 3.425 to 4.180 ns
    round 3   setup 0 hold 0 slew 1 capacitance 0 ports 0, 2 nets routed again, 1 antenna violations

============================ ======================== ========================
Figure, flow's extraction    B66                      B67
============================ ======================== ========================
Setup at ECO end             -0.154 ns, 35 endpoints  +0.004 ns
Hold at ECO end              +0.028 ns                +0.033 ns
``core_clk`` clock pins      3.271 to 4.180 ns        3.271 to 4.180 ns
Antenna faults               1                        1
============================ ======================== ========================

2 Release Run
=============

Release 1.3 was built from a clean checkout of commit ``36a07d2`` (empty build folder), with ``make
signoff SIGNOFF_ARGS=--record`` and then ``make views`` and ``make reports``. The flow rebuilt layout B67
byte for byte, and CI on a clean clone of ``dd2f987``, whose flow, RTL and constraints are the same, built
it once more::

    c372729e01ce9c412707...  final.def (layout B67 in the working build, the release and CI)

The whole ``signoff run`` in both modes gave::

    SIGNOFF FAIL fgs_tracker (not signed off): 26 passed; failed: antenna, clocks; not applicable: lock,
    frozen, rebuilt, levels, faults, record
    fail nets: 1 nets break an antenna rule: core_clk_top_segment_4_west_0_net on via4 at
        core_clk_top_tap_4_west_1_delay1/A (ratio 6.01, at most 6.00)
    fail slew/func/tt_025C_1v80: 163.03 ps (at most 150), u_pix_correct.assembled[5][14]$_DFFE_PP0P_/CLK;
        13 of 17607 pins over

``lock`` had nothing to compare in the clean checkout, and ``record`` wrote ``runs/signoff.csv``. In the
project's own folder ``signoff run --only lock`` passed (2 of 2 items). The main figures are listed below,
with release 1.2's beside them.

================================== ================================================ ==================
Figure                             Run R25 (B67)                                    Run R23 (B53)
================================== ================================================ ==================
Setup slack, worst                 +0.005 ns, func at ``ss_100C_1v60``, within      +0.052 ns
                                   lane 0 (``slope_x_0_c`` to ``jac_p_1``)
Hold slack, worst                  +0.033 ns at ``ff_n40C_1v95``, within the PSF    +0.060 ns
                                   table
Clock-pin slew at the registers    163.0 ps at ``tt_025C_1v80`` (150 allowed),      137.5 ps
                                   13 pins of one leaf
Antennas                           1 net (via4, 6.01 against 6.00)                  0 nets
DRC, LVS                           0 violations (236 rules), matched (SRAMs as      the same
                                   black boxes)
Static IR drop                     1.10% VGND (19.8 mV), 1.08% VPWR (19.4 mV),      1.11%, 1.09%
                                   estimate
Power at the workload              293.9 mW, estimate                               293.6 mW
Synthesized cells; cell area       94,285; 1.311 mm2                                96,968; 1.323 mm2
Wire length                        7.92 m                                           8.05 m
Mutants, coverage                  86.7%; 99.4% of lines, 98.1% of branches         the same
================================== ================================================ ==================

The worst setup path runs from ``lane[0].u_jac_lane.slope_x_0_c[1]`` below the padded tap
``tap_3_east_2`` to ``lane[0].u_jac_lane.jac_p_1[9]`` below ``tap_3_west_0``, whose late capture copy
the ECO added. Paths through the SRAMs are estimates, because their timing views are typical only.

3 Project Checks
================

``make signoff`` ended with ``make signoff failed in: signoff checks``. The project's checks on the
release layout gave the results below, on sign-off's parasitics.

============================== ======================================================== ========
Check                          Result                                                   Verdict
============================== ======================================================== ========
Clock-path slew                0.601 ns at ``core_clk_top_segment_2_east_1/A`` and      fail
                               0.600 ns at ``segment_2_east_0/A``, ``ss_100C_1v60``,
                               both modes (0.6 allowed); 0.349 ns at tt
Clock trunks                   20 pieces below met4, 8 below double width, 15 shapes    fail
                               too near, of 127,149 on met4 and met5, 264 trunk nets,
                               all in the north-west corner
met5                           0 signal or leaf nets on met5                            pass
Layout figures, floorplan      aspect 1.525, utilization 56.0%                          pass
Layout figures, placement      front end 64.5% of its placeable area (65% allowed);     pass
                               the other regions 43.5% to 62.7%
Layout figures, final          ``core_clk`` insertion 4.184 ns (4.5)                     pass
Layout figures, final          ``core_clk`` skew 0.913 ns (0.6), from 3.271 ns at         fail
                               ``u_axi_regs.frame_width[7]``
Four-state reset               every control output known after reset                   pass
Scan netlist and shift         16 chains, 17,601 flops, 0 wrong bits                    pass
Bad cases                      ``make checks-cases``: CHECK CASES PASSED                pass
============================== ======================================================== ========

The latest clock pin, ``u_psf_table.psf_bank1.macro/clk1`` at 4.184 ns, lies ten cells from the port:
the port driver, the north spine, the east run of rib 3, a segment, the delay cell and tap
``tap_3_east_7`` and four levels of its local tree (``scripts/clock_latency_split.tcl``). Without the
derates the spread is 3.713 ns and 0.808 ns.

The trunk passes of the route stage left ``core_clk_top_rib_4_west_net`` and the ``pix_clk`` net
``clknet_2_0_0_pix_clk`` off the rule after all five passes, and the router drew their remaining pieces on
met3 and at single width. These nets meet in the north-west corner beside the front end, where release
1.2's layout had none off the rule; the front end's placement changed with the repaired capture slots.

4 Views and Reports
===================

``make views`` wrote the hand-off views of the release layout, and its check ended with ``VIEWS CHECK
PASSED``. ``make reports`` timed the layout in each mode at each corner on sign-off's parasitics. Its
clock table gives the following, in ns::

                         core_clk latency    core_clk skew       axi_aclk at port
    Mode   Corner            early      late     setup      hold     early      late
    func   ss_100C_1v60      2.844     4.184     2.588     1.509     2.840     3.365
    func   tt_025C_1v80      1.590     2.180     1.494     0.904     1.573     1.739
    func   ff_n40C_1v95      1.025     1.481     1.104     0.540     1.017     1.164

The least port margin is ``result_in`` at 0.637 ns of setup at ``ss_100C_1v60`` (1.443 ns in release
1.2), and the least port hold margin the pixel inputs' 0.084 ns at ``ff_n40C_1v95``.

5 Not Done
==========

No layout was built to cure the five open items, each of which stands in ``signoff/pending``: the
antenna fault and the two slews miss their limits by 0.2% to 9%, and the trunk rule and the skew come
from the routing of the drawn top around the changed front end. The pending rows were written after the
release run, from the same layout in the working build, so the run ended SIGNOFF FAIL and not SIGNOFF
OPEN.
