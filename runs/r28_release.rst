=====================================================================
R28: Release 1.6, Clock-Path Slew on the Long Ribs, Layout B82
=====================================================================

Release 1.5 (record R27, layout B81) gave SIGNOFF PASS but missed the project's clock-path slew at the
slow corner: 0.629 ns, against the 0.6 ns max transition that clock nets keep, at six pins of ``rib_2_east``
and ``rib_3_east`` in both modes, so ``make signoff`` ended ``failed in: checks``. This record follows the
repair of that miss on the same RTL and the same routed design to release 1.6.

1 Cause
=======

A rib of the drawn top runs its met5 from its driver beside the spine to the inputs of its two segment
drivers, each of which stands beside its segment's tap nearest the spine (``doc/plan.rst``, section 7.1).
On B81 the tree stage had left the outer segments of ribs 2 and 3 east with one and two taps, the
innermost of which stands some 1.3 mm from the spine, so each of those ribs carried 1.3 mm of met5 and
about 0.5 pF of wire on one ``clkinv_16``, the largest clock inverter, while the outer segment driver, the
same inverter, drove 40 to 220 um. On the route stage's extraction the three east ribs over 0.55 ns
read::

    rib_0_east  0.562 ns   1,569 um of met4 and met5
    rib_2_east  0.625 ns   1,367 um, wire 0.507 pF on the slow extraction
    rib_3_east  0.633 ns   1,390 um, wire 0.517 pF

The ``clkinv_16`` library tables give a falling output transition of 0.25 ns at 0.23 pF and 1.09 ns at
1.06 pF at ``ss_100C_1v60``, so the rib's slew follows its load almost in proportion, and the two
``clkinv_16`` inputs (38 fF each) are 13% of it.

2 Attempts
==========

Each attempt ran on the routed design of B81, whose route stage's DEF a clean build of main reproduces
byte for byte (``266aa98b...``), in the balance stage or outside a build.

================================= ================================================= ==========================
Attempt                           Result                                            Kept
================================= ================================================= ==========================
``clkbuf_16`` halfway along each  ``core_clk`` skew 0.721 ns after routing (record   no
rib over 0.52 ns (record R27)     R27, section 3)
``clkinv_8`` for the segment      Before drawing: ribs 0, 2 and 3 east 0.528, 0.591  no
drivers of ribs over 0.55 ns,     and 0.598 ns. Drawn again and extracted: 0.528,
rib and segment nets drawn again  0.626 and 0.584 ns; ``rib_2_east``'s wire rose
in the balance stage              from 0.507 to 0.543 pF on a new corridor. The
                                  latest branch, ``tap_3_east_6`` below the weaker
                                  driver, ended 46 ps later, five cells added ahead
                                  of early branches found no way on the rule, and
                                  the skew after routing was 0.725 ns
Outer segment driver moved        ``segment_0_east_1``, ``segment_2_east_1`` and     yes (layout B82)
towards the spine (balance        ``segment_3_east_1`` moved 166, 268 and 286 um.
stage, ``flow/balance.tcl``)      Drawn again and extracted: ribs 0.522, 0.543 and
                                  0.496 ns, their outer segments 0.127, 0.203 and
                                  0.246 ns; skew after routing 0.579 ns (0.589 ns
                                  without the move)
================================= ================================================= ==========================

The move hands the share of the rib's drawn length that would bring its slew to 0.50 ns to the outer
segment net, whose driver carried a short net: no level is added, and the rib's own branches come a
little earlier while the others keep their place. Keeping the rib's wire as it was with smaller segment
drivers, each placed so that the rib's contact stays on its input pin, was written but not run, since
weaker segment drivers put the latest branch later.

3 Layout B82
============

Layout B82 is B81's route stage with the move in the balance stage, carried through the ECO and the final
stage in a working build, where the project's checks ran on the flow's own extraction: clock-path slew
0.546 ns worst at ``core_clk_top_segment_2_east_1/A`` at ``ss_100C_1v60``, 0.314 ns at tt and 0.238 ns at
ff; trunk rule met (236 trunk nets); ``core_clk`` skew 0.574 ns and insertion delay 3.848 ns; ``CHECKS
PASSED``. The same build, with the trunk redraw of the split step and of the move taken into one procedure,
wrote the same final DEF.

4 Release Run
=============

Release 1.6 was built from a clean checkout of commit ``dc9c29c`` (empty build folder), with ``make
signoff SIGNOFF_ARGS=--record`` and then ``make views`` and ``make reports``. The flow rebuilt layout B82
from synthesis; its route stage's DEF was byte for byte that of B81 (``266aa98b...``), and its final DEF
that of B82's working build::

    ae4930f489ccb5a64315db035204855e...  final.def (layout B82, release 1.6)

The stages' own figures on the way were::

    place    front end 64.1%, window buffers 45.5%, lane column 62.8%, PSF block 50.7%, east strip 46.5%
    route    overflow 0  drc 0  antenna 0; trunk pass 4: 0 trunk nets off the rule, 0 too near another
    balance  ribs 0, 2 and 3 east from 0.562, 0.625 and 0.633 ns to 0.522, 0.543 and 0.496 ns;
             routed 3.220 to 3.944 ns (0.724 ns); one delay cell made a clkbuf_2, clkbuf_2 added ahead
             of tap_1_east_5, tap_4_east_7 and the AXI clock gate; after routing 3.274 to 3.853 ns
             (0.579 ns); router check 0 markers
    eco      round 1: setup 0, hold 0, slew 0, 3 late capture clocks, 56 nets routed again; kept

The whole ``signoff run`` in both modes gave::

    SIGNOFF PASS fgs_tracker: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` had nothing to compare in the clean checkout, and ``record`` wrote ``runs/signoff.csv``. The main
figures are listed below, with release 1.5's beside them.

================================== ================================================ ==================
Figure                             Run R28 (B82)                                    Run R27 (B81)
================================== ================================================ ==================
Setup slack, worst                 +0.048 ns, func at ``ss_100C_1v60``              +0.056 ns
Hold slack, worst                  +0.061 ns at ``ff_n40C_1v95``                    +0.033 ns
Clock-pin slew at the registers    131.7 ps at ``tt_025C_1v80`` (150 allowed)       131.7 ps
Antennas                           0                                                0
DRC, LVS                           0 violations (236 rules), matched (SRAMs as      the same
                                   black boxes)
Static IR drop                     1.09% VGND (19.6 mV), 1.07% VPWR (19.2 mV),      the same
                                   estimate
Power at the workload              292.8 mW, estimate                               292.8 mW
Synthesized cells; cell area       94,285; 1.332 mm2                                the same
Wire length                        7.95 m                                           7.95 m
Mutants, coverage                  86.7%; 99.4% of lines, 98.1% of branches         the same
================================== ================================================ ==================

Paths through the SRAMs are estimates, because their timing views are typical only. Sign-off's
``electrical`` slew items on this machine list SRAM address pins against 1 ns as their worst and do not
report the constraints' 0.6 ns on clock paths, which the project's check below holds.

5 Project Checks
================

``make signoff`` ran the project's checks on the release layout, on sign-off's parasitics, then their bad
cases, and ended with ``make signoff passed``.

============================== ======================================================== ========
Check                          Result                                                   Verdict
============================== ======================================================== ========
Clock-path slew                0.546 ns at ``core_clk_top_segment_2_east_1/A``,         pass
                               ``ss_100C_1v60``, both modes (0.6 allowed); 0.314 ns at
                               tt and 0.238 ns at ff, at the same pin
Clock trunks                   0 pieces below met4, 0 narrow, 0 shapes too near, of     pass
                               118,502 on met4 and met5, 236 trunk nets
met5                           0 signal or leaf nets on met5                            pass
Layout figures, floorplan      aspect 1.525, utilization 55.9%                          pass
Layout figures, placement      front end 64.1% of its placeable area (65% allowed);     pass
                               the other regions 45.5% to 62.8%
Layout figures, final          ``core_clk`` insertion 3.848 ns (4.5)                     pass
Layout figures, final          ``core_clk`` skew 0.574 ns (0.6), from 3.274 ns at        pass
                               ``solver1.scaler.rhs_index[0]``
Four-state reset               every control output known after reset                   pass
Scan netlist and shift         16 chains, 17,601 flops, 0 wrong bits                    pass
Bad cases                      ``make checks-cases``: CHECK CASES PASSED                pass
============================== ======================================================== ========

CI on a clean clone of ``dc9c29c`` with an empty HOME passed all 7 steps, the flow line in 1,687 s.

6 Views and Reports
===================

``make views`` wrote the hand-off views of the release layout after sign-off, and its check ended with
``VIEWS CHECK PASSED``. ``make reports`` timed the layout in each mode at each corner on sign-off's
parasitics. Its clock table gives the following, in ns::

                         core_clk latency    core_clk skew       axi_aclk at port
    Mode   Corner            early      late     setup      hold     early      late
    func   ss_100C_1v60      2.763     3.848     2.501    -1.398     3.063     3.630
    func   tt_025C_1v80      1.552     2.013     1.396     0.777     1.693     1.871
    func   ff_n40C_1v95      1.024     1.378     1.035    -0.463     1.088     1.245

The least port margin is ``result_in`` at 0.980 ns of setup at ``ss_100C_1v60`` (0.969 ns in release
1.5), and the least port hold margin that of the pixel inputs, 0.090 ns at ``ff_n40C_1v95``.

7 Not Done
==========

No project target is missed on layout B82, and ``signoff/pending`` is empty. The slowest clock pins, the
segment inputs of ``rib_2_east``, keep 54 ps of the 0.6 ns limit at the slow corner: the balance stage
aimed that rib at 0.50 ns by its drawn length, and its new way read 0.543 ns once drawn again, where the
same rule brought ``rib_3_east`` to 0.496 ns. The move is sized on the rib's length alone, not on its
extracted capacitance, and no second step follows a rib that ends above its aim.

The trunk pass still depends on the placement: B82 keeps B81's placement and route stage, which met the
trunk rule only once the third pass drew a stuck net's neighbours again with it (record R27).
