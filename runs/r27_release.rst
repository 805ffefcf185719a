===============================================================================
R27: Release 1.5, Antenna, Trunk Slew and Front-End Density, Layouts B77 to B81
===============================================================================

Release 1.4 (record R26, layout B73) ended SIGNOFF FAIL on one antenna fault at an SRAM clock pin and
missed two of the project's checks: the clock-path slew at one local-tree trunk (0.611 ns) and the front
end's density at placement (65.2%). This record follows the flow's repairs of those three items on the
same RTL to release 1.5.

1 Causes on Layout B73
======================

**Antenna.** Sign-off's fault lay on ``clknet_leaf_3_core_clk_top_tap_0_west_5_net``, the register leaf
that the tree stage gave ``flat_map``'s ``clk1`` (a met4 pin). The router had taken that net up to met4
twice: a 15 um jog between the SRAM pin and the leaf's registers, and an 11 um piece elsewhere, 7.74 um2
of met4 with 52.8 um of perimeter. OpenROAD's ``check_antennas`` (as sign-off runs it) judged that met4
against the SRAM pin's gate area of 0.06 um2 alone: partial area ratio 130, side-area ratio 718.4 against
400, with no credit for the leaf's diodes, which it gave the registers on the same net (required ratio
4,408). The flow's own check, in the place-and-route tool, found no fault on the same database.
Routed again on met1 to met3 on B73's ECO database, with every other net as it was, the net took met4
only at the pin's via, and OpenROAD's check on that layout found no fault; on B73's ECO DEF it found the
one.

**Clock-path slew.** The trunk ``clknet_1_0__f_core_clk_top_tap_3_west_0_net`` was driven by one
``clkinv_16`` and fed 17 leaf drivers with 27 loads in all. Its drawn trunk took a met4 column down to each
leaf, 2,100 um of met4 and 223 um of met5, and on sign-off's extraction carried 0.447 pF of wire and
0.15 pF of pins; every load read 0.611 ns. The tree builder's estimate at the tree stage had put it under
0.38 ns, and with the trunks alone extracted after the trunk pass it read 0.382 ns: the signal wires beside
the trunk add most of the difference. The next worst trunk of a local tree read 0.459 ns.

**Front-end density.** The segment drivers' new places (record R26) moved global placement, and the front
end held 235,265 um2 of cells on 360,862 um2 of placeable area.

2 Layouts
=========

Each layout was built in a folder of its own from the flow named and judged on the flow's own reports
and on the project's trunk check on the route stage's DEF.

====== ===================================================== ===============================================
Layout Change                                                Result
====== ===================================================== ===============================================
B77    Release 1.4's flow with SRAM clock leaves on met1 to  Front end 64.1% at placement. Trunk pass: 1 net
       met3, the ECO's slew bound on late copies and the     off the rule and 2 too near after five passes,
       read-flop strip at 28 um (channel 58 um)              all in ``tap_4_west_5``'s local tree, whose
                                                             drivers stood in the top three rows; one via4
                                                             antenna fault on a segment net; stopped
B78    B77 with the strip at 29 um (channel 57 um)           Front end 64.0%. Trunk pass: 1 net off and 4 too
                                                             near after five passes; stopped
B79    B77 with bands along the core's north and south       Trunk pass: 1 net of ``tap_4_west_5``'s tree off
       edges blocked for the tree builder                    the rule and too near a supply strap after
                                                             passes 2 to 5, two of its pins without a
                                                             corridor of their own. Balance: no trunk over
                                                             0.52 ns, 0.739 ns routed, 0.603 ns after; 30
                                                             off-grid markers at a stack drawn on an added
                                                             ``clkbuf_2``
B80    B79 with the strip at 27 um (channel 59 um)           Front end 64.5%. Trunk pass: 2 nets off and 2
                                                             too near after five passes; stopped
B81    B79's tree stage, the trunk pass drawing the trunks   Trunk pass 3 drew the stuck net again with its
       near a stuck net's pins again with it from the third  neighbours, and pass 4 left no trunk off the
       pass, the split of slow trunks in the balance stage   rule and none too near another; the project's
       and stacks on the 5 nm grid there and in the ECO      trunk check passed on the route stage's DEF.
                                                             Route: overflow 0, DRC 0, antenna 0. Balance:
                                                             no local-tree trunk over 0.52 ns, 0.737 ns
                                                             routed, 0.589 ns after, no off-grid marker.
                                                             ECO: setup +0.057 ns, hold +0.033 ns; six
                                                             clock pins over 0.6 ns of slew, the segment
                                                             inputs of ``rib_3_east`` (0.63 ns) and
                                                             ``rib_2_east`` (0.62 ns). Built from a clean
                                                             checkout of ``aa98680`` and signed off in part
                                                             (section 3)
====== ===================================================== ===============================================

The split of slow trunks was tried first on B73's routed design, outside a build: at the route stage's
end, with the other nets set special while the trunks were drawn again, the router left 8,347 violations
when the other nets were routed again; in the balance stage the copy took 13 of the trunk's 27 loads,
no pin was left to the router, the branch's delay cell became a clock buffer where it had been removed,
the skew after routing stayed at 0.565 ns, and the worst trunk of the design read 0.540 ns (a rib of
the drawn top). A step of the redrawn nets stood 2 nm off the manufacturing grid there, which the
centred steps mend.

3 Sign-off of Layout B81
========================

Layout B81 was built from a clean checkout of commit ``aa98680`` with ``make signoff
SIGNOFF_ARGS=--record``; its route stage's DEF was byte for byte that of the working build. Sign-off
passed 19 checks before the disk filled up, among them ``antenna`` (1 of 1 items), ``clocks`` (22 of 22,
the clock-pin slew at the typical corner included), ``electrical``, ``slack`` (42 of 42) and ``equiv``,
and failed two::

    FAIL  parasitics   0 of 3 items passed
            fail ss_100C_1v60: 1 of 129685 loaded nets have no or partial parasitics (unrouted or open?):
            core_clk_top_segment_3_east_1_net
    FAIL  routing      4 of 6 items passed
            fail opens: 1 of 129706 signal nets open: core_clk_top_segment_3_east_1_net
            (core_clk_top_tap_3_east_7/A on li1 at 3123.080 1587.440 um does not reach
            core_clk_top_tap_3_east_6_delay1/A)

The balance stage had made ``tap_3_east_6``'s delay cell a ``clkbuf_2`` and drawn the segment net again.
The way from the segment driver to the new cell's pin was a single node on that pin's own column, which
the trunk router keeps out of the net's tree, so the tree stayed empty, and the router took
``tap_3_east_7``'s pin, 200 um east, for a new root and drew nothing for it, without a message. The
route stage's router joins such a pin when it routes the trunks, but the balance stage holds them. Drawn
again on B81's routed design with the next pin joined to the tree drawn so far, the net reached all three
pins. The rule checker's tiles and the later checks did not run, as the disk had filled.

A repeater halfway along each rib whose segment inputs read more than 0.52 ns was tried on B81's routed
design, outside a build: ``rib_0_east`` (0.562 ns), ``rib_2_east`` (0.625 ns) and ``rib_3_east``
(0.633 ns) each took a ``clkbuf_16`` before their farthest segment driver, which put those branches
later, and six cells that the balance stage then added ahead of early branches found no way on the rule;
the skew after routing came to 0.721 ns against 0.589 ns without the repeaters, so they were not kept.

4 Release Run
=============

Release 1.5 was built from a clean checkout of commit ``71cb01d`` (empty build folder), with ``make
signoff SIGNOFF_ARGS=--record`` and then ``make views`` and ``make reports``. The flow rebuilt layout B81
from synthesis; its route stage's DEF was byte for byte that of B81's working build, and the balance
stage, which now joins every pin of a redrawn net, reached ``tap_3_east_7``'s pin::

    cc3511bc4442a1121401fc79...  final.def (layout B81, release 1.5)

The stages' own figures on the way were::

    place    front end 64.1%, window buffers 45.5%, lane column 62.8%, PSF block 50.7%, east strip 46.5%
    route    overflow 0  drc 0  antenna 0; trunk pass 4: 0 trunk nets off the rule, 0 too near another
    balance  no local-tree trunk over 0.52 ns; routed 3.221 to 3.958 ns (0.737 ns); one delay cell made
             a clkbuf_2, clkbuf_2 added ahead of tap_1_east_5, tap_4_east_7 and the AXI clock gate;
             after routing 3.275 to 3.864 ns (0.589 ns); router check 0 markers
    eco      round 1: setup 0, hold 0, 3 late capture clocks; slew 6 left, the segment inputs of
             rib_3_east and rib_2_east; kept

The whole ``signoff run`` in both modes gave::

    SIGNOFF PASS fgs_tracker: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` had nothing to compare in the clean checkout, and ``record`` wrote ``runs/signoff.csv``. The main
figures are listed below, with release 1.4's beside them.

================================== ================================================ ==================
Figure                             Run R27 (B81)                                    Run R26 (B73)
================================== ================================================ ==================
Setup slack, worst                 +0.056 ns, func at ``ss_100C_1v60``              +0.030 ns
Hold slack, worst                  +0.033 ns at ``ff_n40C_1v95``                    +0.048 ns
Clock-pin slew at the registers    131.7 ps at ``tt_025C_1v80`` (150 allowed)       136.3 ps
Antennas                           0                                                1 net (met4 side
                                                                                    area, 718.4)
DRC, LVS                           0 violations (236 rules), matched (SRAMs as      the same
                                   black boxes)
Static IR drop                     1.09% VGND (19.6 mV), 1.07% VPWR (19.2 mV),      1.09%, 1.07%
                                   estimate
Power at the workload              292.8 mW, estimate                               292.9 mW
Synthesized cells; cell area       94,285; 1.332 mm2                                94,285; 1.315 mm2
Wire length                        7.95 m                                           7.97 m
Mutants, coverage                  86.7%; 99.4% of lines, 98.1% of branches         the same
================================== ================================================ ==================

Paths through the SRAMs are estimates, because their timing views are typical only.

5 Project Checks
================

``make signoff`` ran the project's checks on the release layout, on sign-off's parasitics, and ended with
``make signoff failed in: checks``.

============================== ======================================================== ========
Check                          Result                                                   Verdict
============================== ======================================================== ========
Clock-path slew                0.629 ns at ``core_clk_top_segment_3_east_1/A``,         fail
                               ``ss_100C_1v60``, both modes (0.6 allowed): the inputs
                               of both segments of ``rib_3_east`` and its output (0.627
                               to 0.629 ns), and those of ``rib_2_east`` (0.623 to
                               0.625 ns); 0.363 ns at tt and 0.276 ns at ff, passed
Clock trunks                   0 pieces below met4, 0 narrow, 0 shapes too near, of     pass
                               118,351 on met4 and met5, 236 trunk nets
met5                           0 signal or leaf nets on met5                            pass
Layout figures, floorplan      aspect 1.525, utilization 55.9%                          pass
Layout figures, placement      front end 64.1% of its placeable area (65% allowed);     pass
                               the other regions 45.5% to 62.8%
Layout figures, final          ``core_clk`` insertion 3.857 ns (4.5)                     pass
Layout figures, final          ``core_clk`` skew 0.583 ns (0.6), from 3.275 ns at        pass
                               ``solver1.scaler.rhs_index[0]``
Four-state reset               every control output known after reset                   pass
Scan netlist and shift         16 chains, 17,601 flops, 0 wrong bits                    pass
Bad cases                      ``make checks-cases``: CHECK CASES PASSED                pass
============================== ======================================================== ========

6 Views and Reports
===================

``make views`` wrote the hand-off views of the release layout after sign-off, and its check ended with
``VIEWS CHECK PASSED``. ``make reports`` timed the layout in each mode at each corner on sign-off's
parasitics. Its clock table gives the following, in ns::

                         core_clk latency    core_clk skew       axi_aclk at port
    Mode   Corner            early      late     setup      hold     early      late
    func   ss_100C_1v60      2.764     3.857     2.501    -1.398     3.063     3.630
    func   tt_025C_1v80      1.552     2.024     1.396     0.777     1.693     1.871
    func   ff_n40C_1v95      1.024     1.382     1.034    -0.463     1.088     1.245

The least port margin is ``result_in`` at 0.969 ns of setup at ``ss_100C_1v60`` (0.931 ns in release
1.4), and the least port hold margin that of the pixel inputs, 0.090 ns at ``ff_n40C_1v95``.

7 Not Done
==========

One project target stands open in ``signoff/pending``: the clock-path slew at the slow corner at the
segment inputs of ``rib_3_east`` (0.629 ns) and ``rib_2_east`` (0.625 ns), against 0.6 ns. Each of those
ribs runs 1.28 mm of met5 from its driver beside the spine to its far segment driver, which stands beside
its innermost tap since release 1.4; the plan's budget for one ``clkinv_16`` level is some 1,200 um of
met5 at 0.4 ns. The same run of ``rib_3_east`` read 0.540 ns on layout B73, so the signal nets beside and
under it on B81 weigh in as well. The halfway repeater of section 3 cost skew. A lighter load was timed
on sign-off's parasitics of the release layout, outside a build and with the wires as they are: with
``clkinv_8`` in place of ``clkinv_16`` for the four segment drivers of those two ribs, the rib outputs
and segment inputs read 0.589 to 0.595 ns, the segment outputs 0.124 to 0.190 ns, and the segment
outputs' arrivals moved by 20 ps or less. ``clkinv_8``'s pins stand elsewhere than ``clkinv_16``'s, so
that change needs the trunks at them drawn again, in the balance stage or as an ECO stage on the routed
database, and it was not built. A segment driver placed no further than the budget along its rib, which
changes the placement of the drawn top before global placement, was not tried.

The trunk pass still depends on the placement: on B77 to B80 one to four trunk nets of the north-west
corner stayed off the rule or too near another through five passes, and B81 met the rule only once the
third pass drew the stuck net's neighbours again with it.
