=============================================
R15: Operand Copies, Macro Bands and the ECO
=============================================

Record R14 left two causes of the trunk miss: setup after routing (82 endpoints on layout B25), which the
ECO closed with late capture copies that the router partly routed again, and trunks that the router left
within the rule's spacing of each other. This record follows both on layouts B26 to B29, built from the
flow of record R14 (commits ``057c8b6`` and ``d3ac7b2`` take it back onto ``main``'s line).

1 The Paths That Missed
=======================

On the routed B25 the worst path ran from ``lane[1].u_jac_lane.jac_y_3[17]`` to ``yr_4[34]``. The register
bit fed four multipliers (``py``, ``xy``, ``yy`` and ``yr``), and its buffer tree took 2.2 ns before the
first gate of the product::

    4.26  lane[1].u_jac_lane.jac_y_3[17]$_DFF_P_/CLK
    5.02  .../Q                       (sdfxtp_2)
    7.25  rebuffer64894/X             (six buffers and inverters)
   13.17  lane[1].u_jac_lane.yr_4[34]$_DFF_P_/D      slack -0.528 ns

Of the 66 endpoint groups within 0.15 ns of failing, 37 were products of the lanes' stage 4 or the
stage-1 columns ``jac_x_1`` and ``jac_p_1``. Commit ``c7fbd49`` gives each operand register of stages 0 and
3 one copy for each multiplier that reads it (``doc/plan.rst``, section 4.9.1): 224 flops a lane, 896 in
all, 96,982 synthesized cells against 96,077. The testbench (11 runs), the mutants (26 of 30 caught, the
same four survivors) and coverage passed on the changed RTL.

2 Layouts
=========

B26 is the whole flow of record R14 with the operand copies, built from synthesis. B27 routed B26's clock
tree again with the trunk-pass changes of section 3, B28 and B29 built the tree again with the band of
section 3, on B26's placement.

======= ================================================= ============= ================= ===============
Layout  Change                                            Global route  Routed setup      Trunk check
======= ================================================= ============= ================= ===============
B25     flow of record R14                                -0.751, 42    -0.528 ns, 82     0 / 0 / 2
B26     and operand copies                                +0.145, 0     -0.153 ns, 8      0 / 0 / 2
B27     and near trunks drawn again, last antenna round   +0.145, 0     -0.153 ns, 8      0 / 0 / 2
        at 15%
B28     and tree buffers moved off the macro band         +0.058, 0     -0.239 ns, 5      0 / 0 / 4
B29     and moved to a free place beyond the band         +0.329, 0     +0.032 ns, 0      0 / 0 / 0
======= ================================================= ============= ================= ===============

Global route gives the worst setup slack at ``ss_100C_1v60`` after repair and the endpoints under 0, routed
setup the same on the routed layout with the flow's extraction, before the ECO. The trunk check counts
pieces below met4, pieces below double width and shapes too near, each beyond 4.6 um of a pin, on the
routed layout. B26 and B27 also kept one router spacing fault and antenna faults on seven nets into SRAM pins;
B28 and B29 had none.

3 Trunks Too Near
=================

On B26 the trunk pass left ``clknet_5_3_0_core_clk`` with a met4 piece 0.415 um from a ``VPWR`` stripe,
where 0.6 um is the rule, and beside it a signal net 0.3 um short of met3 spacing at the top edge of
``win_buf1``. Six upper-level buffers of both trees stood there, 4 to 10 um above the macro, between the
met5 strap pair at 1,535 to 1,543 um and the macro's edge, where the met4 stripes to the macro stand every
13.6 um. The input of ``clkbuf_6_4_0_core_clk`` found no free column in any of its 45 tries in the
trunk router, and the router joined it.

The trunk pass now also draws again, among the held others, any trunk that has a shape within its rule's
spacing of another trunk or of a supply strap (``trunks::crowded_nets``), up to three times. On B27 the
same net came back in all three passes, because the same pin found no column each time, and the last
antenna round at 15% margin left the same seven faults as 30%. The tree buffers were therefore moved: every
buffer whose input is on a trunk leaves the 12 um band along each macro's edge. On B28, where the buffers
were only moved and the legalizer put most of them back into the full rows, two trunks there ended with
met5 2.93 um apart after the router's own antenna cure. On B29 each buffer goes to the first free place
beyond the band (37 of 899 buffers), and the trunk pass gave::

    route: 1 trunk nets off the rule and 4 too near another after trunk pass 1: clknet_5_3_0_core_clk ...
    route: 0 trunk nets off the rule and 0 too near another after trunk pass 2

4 The ECO
=========

A late capture copy now stands within 60 um of its register, under a met4 column of its trunk, and one that
finds no such place, or no room for its stack, is taken out again, so that the router routes no trunk
again. After a round that changes nothing the reach is 100 um once, and the rounds end after the next such
round. On B26 seven copies were joined in two rounds and none was taken out, and the final trunk check found
only the two shapes of the trunk pass. The ECO then stayed 0.051 ns short at two endpoints, the worst
``u_psf_table.psf_bank7.p0_read``, whose path runs from ``u_axi_regs.op_addr`` across the die, and for which
no copy found a place within 60 um.

Nets into SRAM pins that keep antenna faults through the ECO's diode rounds take a diode in a free place
beside their driver, since they run down channels with no rows near the pin. On B27 this placed diodes on
all seven nets (run alone, without the routing round that joins them); B29 had no such net, so no routed
round has used it yet.

On B29 the ECO took one round, for one slew miss and five bare input ports, and added no late capture
copy::

    routed    setup 0 hold 0 slew 1 capacitance 0 ports 5
    round 1   setup 0 hold 0 slew 0 capacitance 0 ports 0, 23 nets routed again, 0 antenna violations

``make checks`` on the final B29 passed the clock-path slew (worst 0.558 ns at ``ss_100C_1v60``, 0.6
allowed), the trunk check, met5, the scan chains and the four-state run, and failed the layout figures::

    ok   0 trunk segments below met4 beyond 4.6 um of a pin
    ok   0 trunk segments on met4 and met5 below double width beyond 4.6 um of a pin
    ok   0 shapes of other nets inside the trunk spacing, of 119888 on met4 and met5, 0 pairs of nets
    FAIL core_clk insertion delay 4.898 ns at u_track_ctrl.est\[1\]\[38\]$_DFFE_PP_/CLK, at most 4.5
    FAIL core_clk skew 1.015 ns, from 3.882 ns at u_psf_table.psf_bank7.macro/clk0, at most 0.6

5 Insertion Delay and Skew
==========================

B29 has no late capture copy, so its spread is the tree builder's own. Its late arrivals at the slow
corner, over the 12,845 ``core_clk`` clock pins, lie as follows.

============ ======= ======= ======= ======= ======= ======= =======
Share        0       1%      10%     50%     90%     99%     100%
============ ======= ======= ======= ======= ======= ======= =======
Arrival (ns) 3.882   4.080   4.183   4.399   4.717   4.799   4.898
============ ======= ======= ======= ======= ======= ======= =======

The latest tenth are capture registers that the tree builder clocks late for setup: the read flops of the
PSF banks' lane ports (``p1_rdata``), ``u_track_ctrl.est`` and ``u_result_out.ring``. The earliest is
``psf_bank7``'s clock pin and read flops. The latest pin's clock path passes 13 buffers and inverters;
three of its trunk nets load their drivers with 0.24 to 0.35 pF, and those levels take 0.44 to 0.59 ns
each (slow corner, late, on the final layout's extracted wires)::

    0.14  core_clk (in)
    2.11  clkbuf_5_4__f_core_clk/Y    (0.35 pF)
    3.48  clkbuf_8_14_0_core_clk/X    (0.24 pF, 0.59 ns)
    4.46  clkbuf_10_65__f_core_clk/X  (0.25 pF, 0.55 ns)
    4.90  u_track_ctrl.est[1][38]$_DFFE_PP_/CLK

6 A Skew Limit on the Tree
==========================

The tree builder was given a skew limit of 0.4 ns on B29's placement, in case it spent skew on timing. It
built the same tree as on B29 and found it balanced: latencies of 3.590 to 3.660 ns, 70 ps of skew, at its
own estimate, for both B29 and the limited run. The run was stopped after the tree. The spread of 3.88 to
4.90 ns on the final layout therefore arises between the builder's estimate and the extracted layout: on
the routed clock wires, whose trunks keep to the corridor grid (record R14 found one branch 0.9 mm east and
back), and in the long-life derates of the slow corner. Which of the later steps adds how much was not
measured. Insertion delay and skew stay in
``signoff/pending`` with B29's figures until the release run gives its own.
