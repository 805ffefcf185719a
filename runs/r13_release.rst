=====================
R13: Release 1.0 Run
=====================

Release 1.0 was built once from a clean checkout of commit ``837c20f`` (empty build folder), with ``make
signoff SIGNOFF_ARGS=--record`` and then ``make views`` and ``make reports``. The flow rebuilt the layout
from synthesis to GDS (layout B18): the trunks were drawn and held as record R11 describes, and the ECO
took three rounds, with late capture clocks on 206, 14 and 3 registers::

    routed    setup 209 hold 0 slew 9 capacitance 0 ports 2
    round 1   setup 33 hold 0 slew 0 capacitance 0 ports 0, 452 nets routed again, 0 antenna violations
    round 2   setup 9 hold 0 slew 0 capacitance 0 ports 0, 246 nets routed again, 0 antenna violations
    round 3   setup 0 hold 0 slew 0 capacitance 0 ports 0, 243 nets routed again, 0 antenna violations

1 Sign-off
==========

The whole ``signoff run`` in both modes gave::

    SIGNOFF PASS fgs_tracker: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` had nothing to compare in the clean checkout, and ``record`` wrote ``runs/signoff.csv`` instead
of comparing with it. In the project's own folder ``signoff run --only lock`` passed. The main figures are listed below.

================================== ============================================
Figure                             Run R13
================================== ============================================
Setup slack, worst                 +0.031 ns, func at ``ss_100C_1v60``
Hold slack, worst                  +0.053 ns at ``ff_n40C_1v95``
Clock-path slew, worst (sign-off)  134 ps
DRC, LVS                           0 violations, matched (SRAMs as black boxes)
Static IR drop                     1.10% (19.8 mV), estimate
Power at the workload              290.5 mW, estimate
Cell area, placed cells            1,318,635 um2, 130,807
Wire length                        8.10 m, 36,906 um of it on met5
Mutants, coverage                  86.7%; 99.3% of lines, 98.0% of branches
================================== ============================================

Paths through the SRAMs are estimates, because their timing views are typical only.

2 Project checks
================

``make checks`` on the same layout gave the results below.

============================== ======================================================== ========
Check                          Result                                                   Verdict
============================== ======================================================== ========
Clock-path slew                worst 0.496 ns at ``ss_100C_1v60`` (0.6 allowed)           pass
Layout figures, floorplan and  aspect 1.525, utilization 55.5%, regions 46.6% to 63.3%    pass
placement
Layout figures, final          ``core_clk`` insertion 4.936 ns (4.5), skew 0.953 ns      fail
                               (0.6)
Clock trunks                   394 pieces below met4, 59 below double width, 17 shapes   fail
                               too near
met5                           0 signal nets on met5                                    pass
Four-state reset               every control output known after reset                   pass
Scan netlist and shift         16 chains, 16,573 flops, 7 lockup latches                pass
============================== ======================================================== ========

The insertion delay and skew miss at registers behind late capture clocks, such as
``lane[1].u_jac_lane.yr_4[21]``, and the trunk pieces lie on the trunks that those clocks join (record
R11). ``make checks-cases`` ran every check on its bad input (``CHECK CASES PASSED``), and ``make
signoff`` ended with ``make signoff failed in: checks``.

3 Views and reports
===================

``make views`` wrote the GDS, the abstract, the timing model and parasitics of each corner, the netlist
and the constraints of each mode, and its check passed::

    VIEWS CHECK PASSED

``make views-case`` then saw the check fail on its bad case (``pix_clk`` moved to the north edge of the
abstract and ``res_valid`` dropped from the slow model)::

    FAIL 497 signal pins on their planned edge and layer, 1 off (pix_clk north met3 (planned west met3))
    FAIL Liberty ss_100C_1v60: 496 port bits, 1 missing (res_valid), 0 extra, 0 of another direction

``make reports`` timed the release layout on sign-off's parasitics with OpenROAD, one session for each
mode and corner. An excerpt of its summary follows, in ns. A slack marked * rests on an SRAM's typical-only
view and is an estimate::

    Mode   Corner        Group              Setup       Hold
    func   ss_100C_1v60  core_clk           0.031      0.361
    func   ss_100C_1v60  SRAM paths         0.412*     0.433*
    func   ff_n40C_1v95  core_clk           3.482*     0.053

    Mode   Corner        Interface    Ports     Setup       Hold
    func   ss_100C_1v60  pixel_in       136     6.657      0.521
    func   ss_100C_1v60  result_in        1     0.842      0.607
    func   ss_100C_1v60  result_out      65     2.803      1.120
    func   ff_n40C_1v95  axi_in          79     9.283      0.164

                         core_clk latency    core_clk skew       axi_aclk at port
    Mode   Corner            early      late     setup      hold     early      late
    func   ss_100C_1v60      3.366     4.936     2.263    -1.750     3.412     4.045

    Mode   Corner        Check           Value    Limit    Slack Fails  Pin
    func   ss_100C_1v60  slew            0.996    1.000    0.004     0  antbuf112050/A

The skew columns are OpenSTA's, between two registers joined by a path with uncertainty and
reconvergence credit, and not the target's skew, which ``make checks`` measures (0.953 ns). No path from
or to a port touches an SRAM, so the timing models rest on no typical-only view at the ports.

4 Repeatability
===============

CI ran on a clean clone of the same commit beside the release build and passed 7 of 7 steps, the flow
step in 1,737 s. Its final DEF and GDS equal those of the release build::

    5e46d02364b75df5d7419c043a9c568ba1a45a05616a4808c1a5495b3dec1cca  final.def (both builds)
    2b070c7b6e4137b06d5b4d194282d91a786543c50578a88a5e8dc0f348e4b797  final.gds (both builds)
