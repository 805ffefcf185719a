====================
R16: Release 1.0 Run
====================

Release 1.0 was built once more from a clean checkout of commit ``fe43409`` (empty build folder), with
``make signoff SIGNOFF_ARGS=--record`` and then ``make views`` and ``make reports``. The flow rebuilt the
layout from synthesis to GDS, and its final DEF and GDS equal those of layout B29 (record R15), which was
built stage by stage from the same files::

    949318c9e149590814bac06bad782744812ab1701d9d9167b55acd6a5bcf8802  final.def (B29 and this run)
    139f09ba832357d50dc84c5f60539895b26582150ee320fe4b2484cb8f92824b  final.gds (B29 and this run)

The trunk pass drew one trunk again, and the ECO took one round, with no late capture clock::

    route: 1 trunk nets off the rule and 4 too near another after trunk pass 1: clknet_5_3_0_core_clk ...
    route: 0 trunk nets off the rule and 0 too near another after trunk pass 2
    routed    setup 0 hold 0 slew 1 capacitance 0 ports 5
    round 1   setup 0 hold 0 slew 0 capacitance 0 ports 0, 23 nets routed again, 0 antenna violations

1 Sign-off
==========

The whole ``signoff run`` in both modes gave::

    SIGNOFF PASS fgs_tracker: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` had nothing to compare in the clean checkout, and ``record`` wrote ``runs/signoff.csv`` instead
of comparing with it. In the project's own folder ``signoff run --only lock`` passed (2 of 2 items) on
commit ``698b3c9``. The main figures are listed below.

================================== ============================================
Figure                             Run R16
================================== ============================================
Setup slack, worst                 +0.031 ns, func at ``ss_100C_1v60``
Hold slack, worst                  +0.028 ns at ``ff_n40C_1v95``
Clock-pin slew at the registers    143.8 ps at ``tt_025C_1v80`` (150 allowed)
DRC, LVS                           0 violations (236 rules), matched (SRAMs as black boxes)
Static IR drop                     1.12% VGND (20.2 mV), 1.10% VPWR (19.7 mV), estimate
Power at the workload              295.8 mW, estimate
Cell area, synthesized cells       1.324 mm2; 96,968 cells
Wire length                        7.98 m
Mutants, coverage                  86.7%; 99.4% of lines, 98.1% of branches
================================== ============================================

The worst setup path runs from ``lane[3].u_jac_lane.jac_p_1[9]`` to ``model_flux_2[18]``, and the worst
hold path from ``lane[1].u_jac_lane.jac_y_1[9]`` to the scan input of ``jac_y_1[12]``. Paths through the
SRAMs are estimates, because their timing views are typical only.

2 Project checks
================

``make checks`` on the same layout gave the results below.

============================== ======================================================== ========
Check                          Result                                                   Verdict
============================== ======================================================== ========
Clock-path slew                worst 0.558 ns at ``ss_100C_1v60`` (0.6 allowed)           pass
Clock trunks                   0 pieces below met4, 0 below double width, 0 shapes too    pass
                               near, of 119,888 on met4 and met5
met5                           0 signal nets on met5                                    pass
Layout figures, floorplan and  aspect 1.525, utilization 56.6%, regions 48.5% to 64.7%    pass
placement
Layout figures, final          ``core_clk`` insertion 4.898 ns (4.5), skew 1.015 ns      fail
                               (0.6)
Four-state reset               every control output known after reset                   pass
Scan netlist and shift         16 chains, 17,469 flops, 8 lockup latches                pass
============================== ======================================================== ========

The insertion delay is reached at ``u_track_ctrl.est[1][38]``, and the skew runs from 3.882 ns at the
``psf_bank7`` SRAM's clock pin; no register is behind a late capture clock (record R15, section 5). ``make
checks-cases`` ran every check on its bad input (``CHECK CASES PASSED``), and ``make signoff`` ended with
``make signoff failed in: checks``.

3 Views and reports
===================

``make views`` wrote the GDS, the abstract, the timing model and parasitics of each corner, the netlist
and the constraints of each mode, and its check passed::

    ok   SDC func: 497 ports named, 0 unknown, 0 of another direction, 0 unconstrained
    ok   SDC shift: 497 ports named, 0 unknown, 0 of another direction, 0 unconstrained
    VIEWS CHECK PASSED

``make views-case`` then saw the check fail on its bad case (``pix_clk`` moved to the north edge of the
abstract and ``res_valid`` dropped from the slow model)::

    FAIL 497 signal pins on their planned edge and layer, 1 off (pix_clk north met3 (planned west met3))
    FAIL Liberty ss_100C_1v60: 496 port bits, 1 missing (res_valid), 0 extra, 0 of another direction

``make reports`` timed the release layout on sign-off's parasitics with OpenROAD, one session for each
mode and corner. An excerpt of its summary follows, in ns. A slack marked * rests on an SRAM's typical-only
view and is an estimate::

    Mode   Corner        Group              Setup       Hold
    func   ss_100C_1v60  core_clk           0.031      0.167
    func   ss_100C_1v60  axi_clk            0.821      0.556
    func   ss_100C_1v60  SRAM paths         0.198*     0.256*
    func   ff_n40C_1v95  core_clk           3.421      0.028
    func   ff_n40C_1v95  SRAM paths         3.575*     0.108*

    Mode   Corner        Interface    Ports     Setup       Hold
    func   ss_100C_1v60  pixel_in       136     5.894      0.484
    func   ss_100C_1v60  result_in        1     0.257      0.916
    func   ss_100C_1v60  result_out      65     2.512      1.528
    func   ss_100C_1v60  scan_out        16     0.830      2.240
    func   ff_n40C_1v95  pixel_in       136     9.071      0.126

                         core_clk latency    core_clk skew       axi_aclk at port
    Mode   Corner            early      late     setup      hold     early      late
    func   ss_100C_1v60      3.269     4.898     2.499    -1.620     3.805     4.520
    func   ff_n40C_1v95      1.200     1.683     1.060    -0.510     1.345     1.542

The skew columns are OpenSTA's, between two registers joined by a path with uncertainty and
reconvergence credit, and not the target's skew, which ``make checks`` measures (1.015 ns). No path from
or to a port touches an SRAM, so the timing models rest on no typical-only view at the ports. The result
port's input keeps the least margin of the ports, 0.257 ns at ``ss_100C_1v60`` (0.842 ns on the layout of
record R13).

4 Repeatability and CI
======================

CI (``make ci``) ran on a clean clone of commit ``92de29d``, which holds the release's files and its
documents, with an empty HOME, and passed 7 of 7 steps, the flow step in 1,071 s. Its final DEF and GDS
equal those of the release build (the hashes above).

5 What did not run
==================

CI runs the flow to the final layout but not the whole sign-off. The SRAMs' own timing at the slow and fast
corners was not measured, since the kit has no such views.
