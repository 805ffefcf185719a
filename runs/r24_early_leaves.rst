======================================================================
R24: Front-End Budget, Tree-Stage Padding and Early Leaves, B57 to B65
======================================================================

Release 1.2 (record R23, layout B53) misses two figures by a hair: the ``core_clk`` skew, 0.602 ns
against 0.6 ns, and the front end's density at placement, 65.03% against the plan's 65% (doc/plan.rst,
section 9.1), which CI's floorplan check fails. The layouts below act on both. They were built in
folders of their own from the release 1.2 flow of commit ``28414c4`` with the changes named, reusing
B53's synthesis, floorplan and power grid. Commit ``e0146e0`` holds the code of B62's flow with B64's
layer setting and B63's second reach; B63 used ``28414c4``'s placement script. Two helper procedures of
that commit (``core_clk_arrivals`` in the ECO stage, ``trunks::occupy``) were factored out of code that
ran, after the runs, and have not run since. B65 was built from working files beyond it and is not
committed. Main's flow stays release 1.1's (commit ``e0f5fa0``), since none of these layouts passes
every check.

Figures are late arrivals at the ``core_clk`` register and SRAM clock pins at ``ss_100C_1v60`` with the
long-life derates: at the tree stage on the flow's estimate, and routed, balanced and after the ECO on
the flow's extraction, as ``scripts/clock_branches.tcl`` and the stages' own reports give them. No
sign-off was run on these layouts, so no figure below is sign-off's.

====== ================================= ============= ============= ============= =========================
Layout Change against B53's flow         Tree stage    Routed        After the ECO Misses after the ECO
====== ================================= ============= ============= ============= =========================
B57    partial blockage of 95% over the  2.963 to      3.313 to      not measured  18 setup (-0.427 ns);
       front end in global placement     3.536         4.111         [1]_          clock-path slew 0.61 ns
B58    the same at 97%                   2.855 to      3.146 to      \-            28 setup
                                         3.471         3.947
B59    B57 with the AXI clock gate       3.025 to      3.444 to      3.449 to      19 setup (-0.252 ns);
       padded to the latest end; early   3.606         4.155         4.164         slew 0.62 ns; 1 trunk
       leaves, first form                                                          antenna
B60    B58 with B59's changes            2.853 to      3.090 to      \-            51 setup; stopped
                                         3.523         3.928
B61    B59's routed design, early        as B59        as B59        3.451 to      slew 0.62 ns; 1 trunk
       leaves, second form                                           4.153         antenna
B62    B61 with taps allowed to end up   3.106 to      3.515 to      3.626 to      2 setup (-0.083 ns);
       to the latest end                 3.606         4.124         4.124         slew 0.62 ns; 1 trunk
                                                                                   antenna; trunk check
B63    B62 on B53's placement (no        3.021 to      3.496 to      3.536 to      trunk check; front end
       blockage)                         3.535         4.246         4.253 [2]_    65.03%
B64    B62 with the new trunk nets'      as B62        as B62        as B62        as B62
       layers set before global routing
B65    B63 with the trunk pass drawing   as B63        as B63        not measured  trunk check; front end
       the new trunk nets again once                                               65.03%
====== ================================= ============= ============= ============= =========================

.. [1] B57's ECO stage of release 1.2, without the early-leaf step; balanced, its clock pins ended 3.310
   to 4.111 ns apart. The first form of that step was tried on this routed design (section 3).
.. [2] With the early-leaf step's second reach of 80 um (B63 with 40 um alone: 22 leaves without a
   place); setup, hold, slew, capacitance and antennas all clean after the ECO.

1 Front-End Budget
==================

The front end fills its placeable area to about 65% whatever stands there (record R22), since global
placement's timing-driven spread and the repairs after it put the pixel FIFO, the correction, the window
logic and part of a solver there. A partial placement blockage over the front-end column, removed after
global placement, lowers what the placer may use there. With it at 50% the front end filled 37.3% and
the lane column 68.5%; at 88%, 58.7% and 63.4%; at 95% (B57), 62.2% and 62.8%; at 97% (B58), 64.6% and
62.1%. B57's floorplan check passed every item. So the budget can be met without touching the floorplan.

The layouts that came with it did not close. B57's routed design kept 18 setup misses through the ECO.
The worst, -0.427 ns, runs through a lane multiplier from a register below ``core_clk_top_tap_1_east_7``
(rib 1, the band at y 534 um, east of the spine) to one below ``core_clk_top_tap_1_west_0`` on the same
rib's west run, whose clock came 0.4 ns earlier; the late capture copies found no free place under their
trunks. B58 kept 28. The rib driver ``core_clk_top_rib_1_east`` gave 0.61 to 0.62 ns of slew at the slow
corner on B57, B59, B61 and B62, over the 0.6 ns clock-path limit (B53's worst clock-path slew was
0.555 ns). On B62 its net's extracted capacitance was 0.503 pF, against 0.378 pF on B53, and the trunk
pass drew 1,060 um of wire from the segment below it to the tap ``core_clk_top_tap_1_east_7``, which lies
415 um away.

2 Tree-Stage Padding
====================

On B57 the tap inputs came 0.13 ns (the AXI clock gate, which hangs on the north spine near the port) to
0.58 ns later routed than at the tree stage, and the latest clock pin of each branch 0.18 to 0.74 ns
later. The gate's branch was the earliest, 0.80 ns before the latest once routed: at the tree stage it
ended 0.5 ns early and stayed unpadded, since the padding takes no step that passes its target (0.2 ns
before the latest end) by more than the 50 ps tolerance, and the first delay cell was too coarse for the
gate's branch (0.4 ns too coarse on B43, record R22). Taps 0.3 to 0.5 ns early stayed unpadded in the same
way, for example ``core_clk_top_tap_2_west_0``, 0.5 ns early at the tree stage and 0.65 ns early once
routed.

B59 pads the gate's branch to the latest end, with 0.1 ns past it allowed; the routed spread fell from
0.798 ns (B57) to 0.711 ns. B62 also lets a tap's branch end up to the latest end, not only within 50 ps
of its target, which padded 14 branches against B57's 8, so that more branches carry a delay cell that
the balance stage can swap either way; the routed spread fell to 0.609 ns. Record R22 had let a step pass
the target by 0.15 ns on B51, together with merging the sparse bands' taps, and ended 0.748 ns apart.
On B62 the tap inputs came 0.17 ns (the gate) to 0.67 ns later after the ECO than at the tree stage,
balance swaps included. The top is still not drawn as wires before the tree builder. On B61 and B62 the
north spine's trunk, whose pin towards the gate is now the input of the gate's delay cell, kept one antenna
fault through the trunk pass's diodes and the ECO.

3 Early Leaves
==============

The balance stage slows a leaf by a weaker driver only while its clock pins keep 0.2 ns of slew, which on
B57 stopped the leaves below the AXI clock gate that were read (``buf_16`` drivers at 0.18 and 0.19 ns).
The ECO stage now makes a
leaf that starts more than 0.45 ns before the latest pin later behind its own driver, in three forms:

1. A delay cell hung on the leaf's trunk under one of its met4 columns, as the late capture copies are,
   and a copy of the driver beside it taking over the leaf: on B57's routed design 65 leaves moved, and
   the 63 stacks that joined the delay cells to the held trunks left five via4 and met4 spacing faults.
   Not kept.
2. The driver drives a delay cell within 20 um, which drives a ``clkbuf_16`` that takes over the leaf's
   loads, so that no new stack lands on a held trunk: on B59, 64 leaves moved, 56 found no free places,
   and 27 would have passed the latest even with the fastest delay cell.
3. As the second, with the ``clkbuf_16`` alone first and places within 40 um and four rows: on B61, 131
   leaves moved (130 with the buffer alone) and 16 found no places; on B62, 49 moved and 4 found none,
   and the clock pins ended 3.626 to 4.124 ns apart, 0.498 ns, within the 0.6 ns target.

In the second and third forms the driver's net and the net between the new cells become trunk nets,
which the router draws. The trunk check failed on them: on B62, 35 pieces below met4 beyond the 4.6 um
pin reach, 9 pieces on met4 and met5 at single width, and 9 shapes of other nets inside the trunk spacing;
on B64, with their layers set before global routing as well, the same 35 pieces; on B63 with the second
reach, 314 pieces. The
router took the non-default rule and the layer range of these nets only in part. On B65 the trunk pass
drew the 117 trunk nets that the router had left off the rule or too near another again, among the
others held, as the route stage does, and the router joined them: 43 stayed off the rule, and the check
then found 57 pieces below met4, 46 narrow pieces on met4 and met5 and 18 shapes of other nets inside
the trunk spacing. So the step does not keep the trunk rule, and it is not in main's flow.

The ECO's late capture copies also counted against the skew: on B57's routed design three came up to
25 ps after the latest pin. From ``e0146e0`` a late capture clock may not come after the latest pin.

4 Outcome
=========

No layout of this record passes every check, so there is no new release, and release 1.2 (record R23)
stands. What each change gained, on the flow's extraction:

- The partial blockage meets the front end's budget (62.2% at 95%), but its layouts kept setup misses on
  the lane paths and a clock-path slew of 0.62 ns at a rib driver.
- Padding the gate's branch to the latest end and letting taps end up to it took the routed spread from
  0.798 to 0.609 ns on the same placement (B57 to B62); on B53's placement it gave 0.749 ns (B63), against
  B53's 0.602 ns.
- The early-leaf step took B62 from 0.609 to 0.498 ns and B63 from 0.749 to 0.717 ns, but its new trunk
  nets leave the trunk rule, and where no free place lies within reach a leaf stays early.

What limits the skew is now the set of leaves that no free place reaches and the drawing of the new trunk
nets: the router leaves them off the rule, and one trunk pass over them (B65) left 43 of 117 off it.
Further trunk passes, as the route stage makes up to five, or room kept for those nets, are the next step.
The top is still not drawn as wires before the tree builder.
