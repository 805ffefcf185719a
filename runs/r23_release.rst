====================
R23: Release 1.2 Run
====================

Release 1.2 was built from a clean checkout of commit ``28414c4`` (empty build folder), with ``make
signoff SIGNOFF_ARGS=--record`` and then ``make views`` and ``make reports``. The flow rebuilt the layout
from synthesis to GDS as layout B53, with the ``core_clk`` top on five ribs in the free bands between the
macro rows and the balance stage that moves padded branches both ways (doc/plan.rst, section 7.1;
record R22)::

    30c610cd88a137596b7c9d9f73752853e9c2c03828060776d08ad4bf64a71a65  final.def
    55695de655150338e35aedaff2271c4ddc7c569215c8ff82c21455b59ca20b19  final.gds

CI (``make ci``) on a second clean clone of ``28414c4``, with an empty HOME, built the same final DEF and
GDS, byte for byte. Up to the tree stage B53 equals layouts B44 and B52 of record R22, except for one SRAM
clock pin, which now joins a leaf below a tap and not below the AXI clock gate. The trunk pass drew four
trunks again once, the balance stage moved 4 of 9 padded branches, gave 10 early branch roots a weaker
master and 41 leaves a slower driver, and the ECO took one round with one late capture clock::

    route: 0 trunk nets off the rule and 0 too near another after trunk pass 2
    routed   core_clk clock pins 3.401 to 4.004 ns, skew 0.602 ns
    balanced core_clk clock pins 3.401 to 4.004 ns, skew 0.603 ns, 41 leaf drivers changed, before routing
    round 1   setup 0 hold 0 slew 0 capacitance 0 ports 0, 38 nets routed again, 0 antenna violations

1 Sign-off
==========

The whole ``signoff run`` in both modes gave::

    SIGNOFF PASS fgs_tracker: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` had nothing to compare in the clean checkout, and ``record`` wrote ``runs/signoff.csv``. In the
project's own folder ``signoff run --only lock`` passed (2 of 2 items). The main figures are listed
below, with release 1.1's beside them.

================================== ================================================ ==================
Figure                             Run R23 (B53)                                    Run R21 (B40)
================================== ================================================ ==================
Setup slack, worst                 +0.052 ns, func at ``ss_100C_1v60``, lane to     +0.035 ns (SRAM,
                                   normal accumulator                               estimate)
Hold slack, worst                  +0.060 ns at ``ff_n40C_1v95``, into a scan data  +0.134 ns
                                   input
Clock-pin slew at the registers    137.5 ps at ``tt_025C_1v80`` (150 allowed)       143.3 ps
DRC, LVS                           0 violations (236 rules), matched (SRAMs as      the same
                                   black boxes)
Antennas                           0 nets                                           0 nets
Static IR drop                     1.11% VGND (20.0 mV), 1.09% VPWR (19.6 mV),      1.12%, 1.09%
                                   estimate
Power at the workload              293.6 mW, estimate                               295.1 mW
Cell area, synthesized cells       1.323 mm2; 96,968 cells                          1.338 mm2
Wire length                        8.05 m                                           8.12 m
Mutants, coverage                  86.7%; 99.4% of lines, 98.1% of branches         the same
================================== ================================================ ==================

The hold margin fell from 0.134 to 0.060 ns, on a path from ``u_pix_correct.entry_pixels[76]`` into the
scan data input of ``u_pix_correct.entry_pixels[9]``; it is within its limit, and thin. Paths through the
SRAMs are estimates, because their timing views are typical only.

2 Project checks
================

``make signoff`` ended with ``make signoff failed in: checks``, on the layout-figure check alone.
The results are listed below.

============================== ======================================================== ========
Check                          Result                                                   Verdict
============================== ======================================================== ========
Clock-path slew                worst 0.555 ns at ``ss_100C_1v60`` (0.6 allowed)             pass
Clock trunks                   0 pieces below met4, 0 below double width, 0 shapes too    pass
                               near, of 111,721 on met4 and met5, 236 trunk nets
met5                           0 signal or leaf nets on met5                             pass
Layout figures, floorplan      aspect 1.525, utilization 56.6%                          pass
Layout figures, placement      front end 65.0% (65.03%) of its placeable area, at most  fail
                               65%; the other regions 49.6% to 62.1%
Layout figures, final          ``core_clk`` insertion 4.003 ns (4.5)                     pass
Layout figures, final          ``core_clk`` skew 0.602 ns (0.6), from 3.401 ns at         fail
                               ``u_track_ctrl.est[2][28]``
Four-state reset               every control output known after reset                   pass
Scan netlist and shift         16 chains, 17,469 flops, 0 wrong bits                    pass
Bad cases                      ``make checks-cases``: CHECK CASES PASSED                pass
============================== ======================================================== ========

The insertion delay is reached at ``u_psf_table.psf_bank7.p1_rdata[15]``, behind 9 cells: the port
driver, the south spine, the east run of the rib on channel C, a segment, the tap ``tap_1_east_5`` and four
levels of its local tree (``scripts/clock_latency_split.tcl``). Without the derates the spread is 3.555 ns
and 0.532 ns. Four of every five clock pins lie eight cells from the port.


3 Views and Reports
===================

``make views`` wrote the hand-off views of the release layout, and its check ended with ``VIEWS CHECK
PASSED``. ``make reports`` timed the layout in each mode at each corner on sign-off's parasitics. Its
clock table gives the following, in ns::

                         core_clk latency    core_clk skew       axi_aclk at port
    Mode   Corner            early      late     setup      hold     early      late
    func   ss_100C_1v60      2.872     4.003     2.571     1.492     3.061     3.627
    func   tt_025C_1v80      1.601     2.109     1.452     0.865     1.692     1.870
    func   ff_n40C_1v95      1.037     1.434     1.064     0.505     1.099     1.258

The least port margin is ``result_in`` at 1.443 ns of setup at ``ss_100C_1v60`` (0.319 ns in release
1.1), and the least port hold margin the pixel inputs' 0.096 ns at ``ff_n40C_1v95``. The worst
``core_clk`` setup slack, 0.052 ns, is on a path between registers.

4 Tap Arrivals, Tree Stage against Routed
=========================================

The table gives each branch root's late clock input arrival at the tree stage (the flow's estimate on
``build/flow/cts/cts.def``) and on the final layout with sign-off's parasitics at ``ss_100C_1v60``, and
the branch's clock pins on the final layout, in ns. ``scripts/clock_branches.tcl`` wrote both tables,
which are joined by root here; the master and delay cells are the final ones. A tap's name gives its rib
(0 the south strip, 1 to 3 the channels from south to north, 4 the north strip), its run and its place
counted from the spine::

    root          master     input   input   moved   late    early   late    depth delay
                             tree    final           tree    final   final         cells
    tap_3_east_2  clkbuf_4    1.940   2.191  +0.251   3.107   3.401   3.523      5 -
    tap_3_west_0  clkbuf_4    1.855   2.193  +0.338   3.118   3.524   3.541      4 -
    tap_3_west_1  clkbuf_4    1.855   2.192  +0.337   3.145   3.441   3.568      4 -
    tap_0_west_5  clkbuf_4    1.992   2.247  +0.255   3.174   3.463   3.571      5 -
    tap_1_west_5  clkbuf_4    1.957   2.289  +0.332   3.146   3.507   3.573      5 -
    tap_3_east_7  clkbuf_4    1.950   2.271  +0.321   3.160   3.533   3.580      4 -
    tap_3_east_5  clkbuf_16   1.950   2.270  +0.320   3.132   3.471   3.628      4 -
    tap_1_east_2  clkbuf_4    2.065   2.380  +0.315   3.229   3.550   3.664      5 -
    tap_1_east_0  clkbuf_4    2.065   2.380  +0.315   3.257   3.652   3.677      4 -
    tap_0_east_0  clkbuf_8    2.343   2.575  +0.232   3.376   3.615   3.693      5 s25_1
    tap_0_west_2  clkbuf_4    2.085   2.398  +0.313   3.317   3.706   3.719      4 -
    tap_3_east_6  clkbuf_2    1.950   2.270  +0.320   3.062   3.711   3.723      5 -
    tap_3_east_0  clkbuf_2    1.940   2.192  +0.252   3.250   3.699   3.725      4 -
    tap_1_east_7  clkbuf_4    2.075   2.427  +0.352   3.329   3.691   3.729      4 -
    AXI gate      sdlclkp_1   1.110   1.246  +0.136   3.325   3.602   3.732      6 -
    tap_0_west_1  clkbuf_4    2.085   2.398  +0.313   3.336   3.718   3.737      4 -
    tap_4_west_0  clkbuf_16   2.305   2.603  +0.298   3.370   3.721   3.752      4 s25_1
    tap_3_west_4  clkbuf_4    2.411   2.747  +0.336   3.328   3.748   3.759      3 s25_1
    tap_4_east_0  clkbuf_4    1.937   2.070  +0.133   3.379   3.551   3.762      4 -
    tap_3_west_5  clkbuf_16   1.841   2.159  +0.318   3.453   3.663   3.785      4 -
    tap_1_west_4  clkbuf_2    2.515   2.872  +0.357   3.297   3.780   3.793      3 s25_1
    tap_1_east_6  clkbuf_2    2.075   2.426  +0.351   3.207   3.757   3.798      4 -
    tap_2_west_1  clkbuf_2    2.030   2.400  +0.370   3.232   3.745   3.798      4 -
    tap_1_west_1  clkbuf_4    2.056   2.447  +0.391   3.302   3.746   3.799      4 -
    tap_2_west_5  clkbuf_16   2.044   2.413  +0.369   3.290   3.719   3.799      4 -
    tap_4_east_7  clkbuf_8    2.412   2.711  +0.299   3.448   3.772   3.805      3 s25_1
    tap_2_west_6  clkbuf_4    2.044   2.413  +0.369   3.312   3.759   3.828      4 -
    tap_1_west_3  clkbuf_8    2.676   3.106  +0.430   3.378   3.828   3.839      3 s25_1
    tap_4_west_1  clkbuf_4    2.082   2.505  +0.423   3.339   3.828   3.850      4 s25_1
    tap_0_west_0  clkbuf_2    2.085   2.399  +0.314   3.346   3.854   3.868      4 -
    tap_2_west_0  clkbuf_2    2.030   2.401  +0.371   3.284   3.831   3.902      4 -
    tap_2_west_2  clkbuf_2    2.030   2.399  +0.369   3.328   3.893   3.915      4 -
    tap_1_west_0  clkbuf_2    2.057   2.447  +0.390   3.302   3.882   3.930      4 -
    tap_2_east_0  clkbuf_8    2.111   2.464  +0.353   3.361   3.865   3.943      4 s18_1
    tap_4_west_2  clkbuf_8    2.112   2.612  +0.500   3.358   3.905   3.949      4 s25_1
    tap_1_west_2  clkbuf_4    2.056   2.447  +0.391   3.393   3.922   3.956      4 -
    tap_2_west_7  clkbuf_16   2.044   2.414  +0.370   3.456   3.926   3.974      4 -
    tap_1_east_5  clkbuf_16   2.075   2.427  +0.352   3.528   3.900   4.003      5 -

The AXI clock gate's input moved by 0.14 ns, and the taps' inputs by 0.13 to 0.50 ns, 27 of 37 of them by
0.30 to 0.40 ns. The least moved is the north strip's tap beside the spine on its east run (0.13 ns),
then four taps at 0.23 to 0.26 ns; the most moved are three padded taps, two of them on the north
strip's west run (0.42 to 0.50 ns). The aim of
0.05 ns for each tap is not met, since the top is not drawn as fixed wires before the tree stage (record
R22, section 3).

5 Not Checked
=============

The skew target is missed by 2 ps and the front end's density at placement by 0.03 points, so the block
is not signed off. CI fails its floorplan check on ``28414c4`` for that density, so main's flow goes back
to release 1.1's (commit ``f3a0f4c``), and release 1.2 is rebuilt from a checkout of ``28414c4``. The
floorplans tried for CI (layouts B54 to B56 of record R22) were not run through ``make signoff``.
