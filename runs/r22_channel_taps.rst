=====================================================================
R22: Taps in the Channels and Balancing Both Ways, B41 to B51
=====================================================================

Release 1.1 (record R21, layout B40) missed the ``core_clk`` skew at 0.751 ns against 0.6 ns, for three
causes that records R18 to R21 measured: the latest branch was one tap at the west edge of the PSF
columns whose local tree took every clock pin of the channels east of it (2.49 ns, six levels); the tap
arrivals moved with routing by 0.07 to 0.39 ns, unevenly; and the balance stage could only slow, and only
where a delay cell already stood. The layouts below act on those causes. Each was built in a folder of its
own, from working files or from the commit named, with synthesis equal to B40's. Figures are the late
arrivals at the ``core_clk`` register and SRAM clock pins at ``ss_100C_1v60`` with the long-life
derates: at the tree stage on the flow's estimate, routed and balanced on the flow's extraction, as the
balance stage's report ``balance.txt`` gives them. ``scripts/clock_branches.tcl`` gives the figures of
each branch root (tap or AXI clock gate).

1 Layouts and Results
=====================

The changes and the clock pins' spread, in ns, are given below. "Working files" marks a build from
uncommitted files, described in the change column; the commit named after it holds the same flow or
its successor.

====== ============= ================================== ============== ============== ============== ========================
Layout Commit        Change                             Tree stage     Routed         Balanced       Other findings
====== ============= ================================== ============== ============== ============== ========================
B41    working files Taps in the free bands between the 3.870 to 4.325 not routed     not run        local trees 0.91 to 1.64
                     macro rows, each band fed by the                                                ns below taps, 1.89 ns
                     nearest rib; a ``clkdlybuf4s25_1``                                              below the gate
                     ahead of every tap and the gate
B42    working files Five ribs on the free bands; the   3.712 to 4.255 not routed     not run        latest pin 4.25 ns at the
                     delay cell ahead of every tap only                                              estimate
B43    working files As B42, without that delay cell    3.106 to 3.609 3.350 to 4.251 3.350 to 4.251 north spine off the rule
                                                                                                     after five trunk passes,
                                                                                                     0.74 ns of slew at a rib
B44    working files Spine drivers 40 um clear of the   3.016 to 3.530 3.397 to 4.063 3.398 to 4.032 trunks on the rule after
                     rib rows, rib drivers beside the                                                pass 2; front end 65.03%
                     spine, weaker gate step                                                         at placement (65%)
B45    ``766f30e``   As B44, padding to 50 ps short of  3.283 to 3.574 3.675 to 4.624 3.675 to 4.624 18 padded branches
                     the latest, ``clkbuf_1`` step                                                   against 9
B46    working files As B44, maps' strip 30 um with the 3.004 to 3.584 3.201 to 3.969 3.201 to 3.969 die 6.864 mm2, over its
                     lane column at 635 um; root and                                                 goal; one antenna fault
                     inverter-leaf steps after routing                                               left by the route stage
B48    ``1eefe41``   Lane column 631 um (die 6.855      3.444 to 3.982 see B49        \-             local trees of up to
                     mm2), ``clkbuf_2`` tap step                                                     seven levels
B49    ``1eefe41``   B48 from a clean checkout          as B48         stopped        \-             5 trunk nets off the rule,
                                                                                                     4 too near another after
                                                                                                     five trunk passes
B50    working files A removed tap's pins stay in its   2.890 to 3.497 not routed     not run        a 402-pin tap and the
                     band; a lone tap of 30 pins stays                                               gate 0.5 to 0.6 ns early
B51    ``817d77d``   A step may pass the padding target 3.062 to 3.495 3.341 to 4.070 3.322 to 4.070 2 trunk nets off the rule,
                     by 0.15 ns; clean checkout                                                      4 too near another after
                                                                                                     five passes; one antenna
                                                                                                     fault left by the route
B52    ``438489c``   B44's tree stage and floorplan,    3.016 to 3.530 3.397 to 4.063 3.397 to 4.032 sign-off: an SRAM clock
                     the balance stage of ``53014de``;                                               pin on a leaf of the
                     clean checkout                                                                  gated AXI clock
B53    ``28414c4``   As B52, SRAM clock pins join the   record R23     record R23     record R23     release 1.2 layout
                     taps' leaves only; clean checkout
B54    ``8527504``   B53 with the strip at 30 um and    not timed      not timed      not timed      front end 64.92%; a
                     the lane column at 631 um; built                                                ``pix_clk`` trunk off
                     by CI                                                                           the rule; 3 via4 cut
                                                                                                     faults, 1 antenna fault
B55    ``dfe7f1c``   B53 without taps in bands under    stopped        \-             \-             front end 65.04%
                     40 um tall; built by CI
B56    working files B55 with the strip at 30 um and    not timed      \-             3.407 to 4.149 front end 64.90%; north
                                                                                                     spine off the rule; one
                                                                                                     antenna fault; stopped
                     the lane column at 631 um; built
                     by CI
====== ============= ================================== ============== ============== ============== ========================

Layout B47, B46 with the ``clkbuf_2`` tap step, was stopped at the tree stage when the die of B46 was
found over its goal, and B48 took its place. B49 and B51 were release runs from clean checkouts, stopped
once their trunk passes had left trunks off the rule. Of B44 to B51, only B44 kept every trunk on the
rule (after the second pass), and it also ended with the least spread, so the release layout B52 is built
with B44's tree stage and floorplan and the later balance stage, which on B44's routed design gave 3.397
to 4.032 ns. B52 repeated B44 to the route, as it should, and balanced to 3.397 to 4.032 ns, 3.397 to
4.033 ns on sign-off's parasitics. Its sign-off then failed the equivalence, RTL and gate-level
simulation checks: the clock pin ``clk1`` of ``u_psf_table.psf_bank2.macro`` had joined a register leaf
below the AXI clock gate, since the joining of SRAM clock pins looked at every branch root's leaves, and
the SRAM's read port was clocked by the gated clock. From commit ``28414c4`` an SRAM pin joins a leaf
below a tap only, and B53 is the release layout. B44's front end filled 65.03% of its placeable area at placement, over the plan's 65%
budget; a read-flop strip 4 um wider took it to 64.92% on B48, but the layouts with that floorplan are the
ones whose trunks stayed off the rule, so the release keeps B44's floorplan and misses that budget.

2 Taps where the Clock Pins Are
===============================

B40's ribs lay at one eighth, three eighths, five eighths and seven eighths of the core's height, which
east of the spine is over the PSF macros. B41 put taps in the free bands between the macro rows, fed by
the nearest rib, and B42 put the ribs themselves on those bands: the south strip, the three channels and
the north strip. The window buffers' rows share the bands, so every tap of a rib stands in a channel or
a strip. The local trees below the taps then took 0.7 to 1.6 ns on B44's routed design, against 2.5 to
2.8 ns below B40's four taps east of the spine, and at most five levels against seven. The taps were not
moved into the upright channels beside the PSF banks, where the trunks of record R20 stayed off the rule.

Two faults of the new top were found and mended on the way. On B43 the centre rib's drivers stood beside
the spine drivers, and the north spine's trunk found no way on the rule in five trunk passes, which left
0.74 ns of slew at a rib driver, and the taps of the north strip's rib about 0.3 ns later than those of
the south strip's; from B44 the spine drivers stand 40 um clear of the rib rows. On B48 the taps of the sparse bands were merged away, as each had fewer than
80 pins, and their pins went to the nearest tap of the next band, 500 um away, whose local trees then
took up to seven levels and ended last; from B50 a removed tap's pins stay on its rib's taps within
450 um, and a tap with no such neighbour and at least 30 pins stays. That kept a tap in the 25 um strip
over the dark map and one in a window buffers' channel, and on B51 the trunks around them stayed off
the rule, so the release does not keep it.

3 Tap Arrivals and the Drawn Top
================================

The top is not drawn as fixed wires before the tree builder in these layouts. Its trunks are drawn by the
trunk pass after placement is final, as before, and its cells stand at their planned sites. Drawn before
the tree builder, the wires and their via stacks would have had to survive the tree builder's and the
repairs' cell moves, and that work was not done. On B44 the tap inputs arrived 0.14 to 0.52 ns later
routed than at the tree stage, most of them 0.30 to 0.38 ns later; the taps of the north strip's east
run moved least (0.14 to 0.16 ns) and the padded taps most. The aim of 50 ps for each tap is therefore not
met. Record R23 lists the same comparison for the release layout on sign-off's parasitics.

4 Balancing Both Ways
=====================

A delay cell of the family's middle (``clkdlybuf4s25_1``) ahead of every tap, which would let the balance
stage make any branch 0.14 ns faster or 0.33 ns slower, put the latest clock pin at 4.25 ns already at the
tree stage on B42, against 4.5 ns allowed once routed, so it was not kept. The balance stage instead times
every padded branch at each master of its delay cell's family, takes the latest of the branches' earliest
possible ends as the common end, and moves each padded branch to it from either side. On B44 it moved 5 of
9 padded branches and brought the latest padded branch from 4.063 to 4.032 ns. Early branches without a
delay cell then take a weaker root of the same pin places (``clkbuf_16`` to ``clkbuf_2``, the gate's
sizes), and early leaves a weaker driver, inverters included from B46; those steps moved few pins, since
the weaker masters broke the 0.2 ns leaf slew or 0.4 ns root slew limits. On B44 the earliest pins stayed
below a tap without a delay cell, 0.64 ns before the latest, and the balanced spread was 0.635 ns.

Padding more branches at the tree stage made routing worse: B45, with twice as many padded branches,
ended 0.95 ns apart once routed. B48 added a ``clkbuf_2`` tap step and B51 let a step pass the padding
target by 0.15 ns, so that large taps and the gate, which kept no step within 50 ps on B50, were padded
too; B51 ended 0.748 ns apart once balanced, and the release keeps neither.

The release layout B53 fills 65.03% of the front end's placeable area at placement, and CI's floorplan
check fails on it, as on B44. B54, B55 and B56 were built by CI from clean clones to find a floorplan
that CI passes: with the wider strip the front end filled 64.92% (B54) and 64.90% (B56), and without the
taps of the maps' 25 um strips but with the release floorplan 65.04% (B55), since the placer fills the
front end to about 65% whatever stands there. B54's trunk pass left a ``pix_clk`` trunk off the rule,
and its routed design kept three via4 cut faults and an antenna fault, which CI's route verdict failed.
B56's trunk pass left the north spine off the rule, its route one antenna fault, and its clock pins
ended 0.742 ns apart once balanced; it was stopped in the ECO stage. Main's flow therefore goes back to
release 1.1's (commit ``f3a0f4c``), and release 1.2 stays at ``28414c4``.

5 Outcome
=========

Item by item: the taps stand in the channels and strips, and no local tree takes the channels' pins from
outside them (section 2); the top is not drawn as fixed wires, and its tap arrivals move with routing
(section 3); the balance stage moves padded branches both ways, and the latest branch is made earlier
where it has a delay cell, but branches without one move only later (section 4). The best routed spread,
B44's 0.635 ns, still misses the 0.6 ns target. What limits it is the set of early branches without delay
cells, 0.3 to 0.6 ns before the latest, which no step of the tree stage reaches within 50 ps of its
target without breaking the slew limit or lengthening the trunks, and which routing then moves by 0.14 to
0.52 ns against the estimate.
