==============================
R7: Routing and Routed Closure
==============================

These records cover the runs from the placed design to the routed and
repaired layout that decided a setting of the flow. All runs are at
``LANES`` = 4 on the full design (about 96,000 cells after synthesis), with
8 threads. Setup figures are at ``ss_100C_1v60`` in functional mode and hold
figures at ``ff_n40C_1v95``, both with the long-life derates. Routed figures
rest on the flow's own extraction with the kit's maximum and minimum RC
rules. Paths through the SRAMs rest on their typical-only views and are
estimates.

The table summarizes the runs. Overflow is the count of congested gcell
edges that global routing reported, and DRC the router's violations after
detailed routing.

=== ========================== ========= ========== ======= ======== ====== ====================
Run Stage reached              WNS (ns)  TNS (ns)   Hold    Overflow DRC    Cell area (um2)
=== ========================== ========= ========== ======= ======== ====== ====================
B1  global route               --        --         --      2,334    --     --
B2  clock tree (cell list)     --        --         --      --       --     --
B3  detailed route             -1.06     -147.5     -0.003  134      0      --
B4  detailed route             -0.756    -102.5     +0.046  0        0      1,318,754
B5  detailed route             -0.605    -26.5      +0.098  0        0      1,318,754
B6  ECO                        +0.044    0          +0.120  0        0      1,321,895
B7  detailed route             -1.174    -34.1      --      --       0      --
B8  ECO (no change)            -0.156    -2.66      +0.099  5        0      1,328,409
B9  detailed route             -0.448    -10.0      +0.099  2        0      1,367,797
B10 ECO                        +0.013    0          +0.099  5        0      1,328,798
B11 ECO, sign-off timing       +0.012    0          +0.028  5        0      1,328,887
B12 ECO                        +0.058    0          +0.106  0        0      1,310,646
=== ========================== ========= ========== ======= ======== ====== ====================

B1 Congestion beside the maps
-----------------------------

The first global route of the placed design overflowed. The router reported
7% of the die above its capacity, 340% at the worst spot (524.4, 621.0 um),
and 2,334 congested gcell edges, 1,696 of them vertical::

    [WARNING GRT-9012] 7% of the die asks for more than detailed routing can
    fill, up to 340% near (524.4, 621.0) um.

Binned by location, the overflow lay in a band from x = 420 to 580 um along
the whole height, which is the 20 um read-flop strip east of the maps and
the 20 um keep-out west of the window buffers, and in the 30 um east strip
of pass-through stage 2. The guides across y = 1,700 um in that band held
153 wires, mostly repair buffers of ``pix_correct`` and ``pix_fifo``. The
timing-driven global placement had filled the open strips with logic that
belongs to the front end and the lanes, whose wires then had to run along
the narrow channels.

Global placement now weighs routability as well as timing. The placed
design then routed globally without a congested edge, and the placed WNS
moved from -0.013 to +0.043 ns. The front-end region rose from 60.1% to
63.4%, inside its 65% budget.

B2 Clock tree cells
-------------------

With the tree builder's own choice of buffers and inverters, or the clock
cells of all sizes, ``core_clk`` came out at 4.37 to 5.46 ns of insertion
delay over seven settings, against the 4.5 ns target, and the result swung
with small changes. The tree is balanced well in every case (0.15 to
0.38 ns of skew), so the insertion delay is the depth that the builder
chose. With the x16 buffers and inverters alone the same placement gave
3.87 ns and 0.22 ns of skew, and clock pins at the typical corner stayed
under 0.15 ns with leaves aimed at 0.2 ns. Building the scan enable tree
before the clock tree cost 0.64 ns of insertion delay (5.01 against
4.37 ns), so the clock tree is built first.

B3 Trunks in the map channel
----------------------------

The first detailed route after B1 left the global route's layers on some
trunk nets. ``clknet_9_31__f_core_clk``, whose loads span 450 um, was routed
over 1,509 um, 621 um of it on met3, and the routed WNS was -1.21 ns. Once
the router's own layer range was given to each trunk net, the global route
of the 40 um channel between the maps and the window buffers reached 186%
(at 524.4, 2,001.0 um), 12 nets gave up their rules, and the routed WNS was
-1.06 ns at 696 endpoints after a clean detailed route.

The channel was widened to 60 um by a routing channel, soft-blocked for
placement, between the maps' read strips and the window buffers. The die
grew from 3,167.5 to 3,227.5 um (6.84 mm2), and the starting utilization
stayed at 56.1%. After that no net gave up its rule and global routing had
no overflow (B4).

B4 and B5 Repair on the global routes
-------------------------------------

The routed layout of B4 missed setup by 0.756 ns at 629 endpoints. The worst
paths launched late and captured early by 0.9 ns, of which about 0.6 ns is
the derate spread (1.134 late against 0.95 early) over the 3 ns of clock
path below the common point, so the routed wires had to be met with data
path margin. The global routes read 0.8 ns worse than extraction (-1.58
against -0.76 ns), so a repair on them leaves margin for detailed routing.
A round of design and timing repair between global and detailed routing
brought the routed figures to -0.605 ns and 225 endpoints.

B6 ECO rounds
-------------

The ECO stage repairs the routed design on its extracted wires and routes
the touched nets again. Unrestricted, the fourth round resized 6,722 cells
and inserted 934 buffers, and setup misses rose from 79 to 592 endpoints.
The repair is now held to the cells of failing paths, the clock tree is
left alone, and the round with the fewest misses is kept. The counts of
misses by round were as follows.

===== ===== ==== ==== =========== ===================
Round Setup Hold Slew Capacitance Nets routed again
===== ===== ==== ==== =========== ===================
0     224   0    83   15          --
1     212   0    44   12          538
2     1     0    16   1           1,743
3     4     0    8    0           97
4     0     0    8    0           65
===== ===== ==== ==== =========== ===================

Round 4 was kept, with a setup WNS of +0.044 ns and hold of +0.120 ns at
the fast corner, no router violation and no antenna violation.

B7 Extraction against sign-off
------------------------------

The first sign-off of the B6 layout missed setup by 0.297 ns at three
endpoints, from ``u_psf_table.v_step[3]`` to ``u_psf_table.a_read[1]``,
where the ECO stage had read +0.044 ns. The path crosses net ``net68197``
of the repair buffer ``wire85677`` (``clkbuf_16``)::

    2  604.3488  0.2931  0.4214  7.8130 v wire85677/X (sky130_fd_sc_hd__clkbuf_16)
    2   24.3959  0.0963  1.7300  9.5430 v load_slew85668/X (sky130_fd_sc_hd__buf_6)

Its three pins lie within 430 um of each other at the east strip, but the
net was routed over 2.6 mm, west into the PSF block and up to the north
core edge and back, because the vertical tracks of the 30 um strip beside
the east PSF column were taken. Stage A of the PSF addressing had been
placed in that strip, drawn by the ``csb1`` and ``addr1`` pins on the east
side of the east banks.

The same B6 layout was timed in one session with three sets of
parasitics. With sign-off's own SPEF the session gave -0.298 ns on that
path, so the timer agrees and the difference lies in the extraction. The
router's extraction gives the cut layers no resistance and reads less
coupling than OpenROAD's extractor with the same rules. The table shows
the path and the net.

=============================================== ============ ============== ============
Parasitics on the B6 layout                     Slack (ns)   Net cap (pF)   Net R (ohm)
=============================================== ============ ============== ============
router's extraction                             +0.104       0.551          --
router's extraction, kit's cut resistances      +0.048       0.551          2,377
OpenROAD's extractor, kit's cut resistances     -0.298       0.598          2,638
=============================================== ============ ============== ============

The last row is sign-off's SPEF to the byte. The flow now writes a DEF of
the routed design and runs OpenROAD's extractor on it, once for each role,
wherever it reads routed parasitics (routing, ECO rounds and hand-off
views). Each extraction takes about two minutes.

The first full run on the frozen RTL used the stage scripts as they were
committed with B6, whose clock tree was built on the heavier trunk wires
(0.33 fF/um). ``core_clk`` came out 16 to 18 levels deep with many
single-fanout stages, and its registers were clocked at up to 4.45 ns. The
routed layout missed setup by 1.174 ns at 183 endpoints on OpenROAD's
parasitics, mostly from ``u_normal_acc`` to the solvers, and the ECO was
stopped before its first round. The tree is now built on the kit's clock
wire estimate again.

============================ ================== ==================
``core_clk`` tree            Heavy wire (B7)    Kit estimate (B8)
============================ ================== ==================
Levels                       16 to 18           10 to 12
Clock buffers                787                714
Latency at the tree (ns)     4.15 to 4.27       3.30 to 3.43
Routed WNS (ns)              -1.174             -0.156
Failing endpoints            183                37
============================ ================== ==================

The routed figures are on OpenROAD's parasitics, before the ECO. B7
reached detailed routing without router violations, and its ECO did not
run. Its overflow after the update of the repaired routes was not read.

B8 and B9 Repair after routing
------------------------------

Placement is not repeatable from run to run at 8 threads. The first try
of B8 placed at -0.203 ns and routed at -0.585 ns (48 endpoints), and the
same scripts placed the layout of B8 at +0.066 ns. From the placed design
on, the stages repeat exactly: routing again from the tree of B8 gave the
same -0.156 ns, 37 endpoints and cell area to the last digit.

The ECO rounds on B8 changed no cell. The router's repair took back every
step on the extracted wires, also at a price of area seven times lower::

    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-9933] Room was not short (1085244 um^2 free, 79.2 % of the
    cells): further steps gained less than they cost (rows marked x).

Its own routed ECO command, tried in a scratch session on B9, undid its
third round and ended at -0.571 ns on its own parasitics. B9 instead kept
0.3 ns of setup margin in the repair on the global routes and routed the
repaired design again whole. That repair resized 55,033 cells and added
1.1% of area, the whole route still left two gcell edges over capacity,
and the routed layout missed by 0.448 ns at 50 endpoints. Both changes were
taken back.

The failing endpoints were all registers at the end of the lanes'
multiplier paths (``px_4``, ``py_4``, ``pr_4``, ``yr_4`` of ``lane[3]`` and
``lane[0]``). Their capture clock arrives up to 0.8 ns before the launch
clock, most of it the long-life derates on over 3 ns of clock path that
the two do not share, while the paths from those registers kept at least
0.48 ns and hold into them at least 1.9 ns.

B10 Late capture clocks
-----------------------

The ECO now gives such a register its clock from a copy of its leaf
driver, on the same trunk net, made of the fastest ``clkdlybuf4s`` cell
that meets setup at its input and keeps 0.05 ns on the paths from it and
on hold at its inputs, the scan input included. Without the hold guard
the first scratch trial broke hold by 0.045 ns on scan inputs. The table
compares the routed layout of B10 with the state that the ECO kept.

=========================== ================ ================
Figure                      Routed           ECO round 1
=========================== ================ ================
Setup WNS, ss (ns)          -0.156           +0.013
Setup failing endpoints     37               0
Hold WNS, ff (ns)           +0.099           +0.099
Slew and capacitance misses 0                0
Late capture clocks         --               36
Nets routed again           --               104
Router violations           0                0
Antenna violations          0                0
Cell area (um2)             1,328,409        1,328,798
=========================== ================ ================

The figures are the flow's own, on OpenROAD's parasitics, and paths
through the SRAMs among them are estimates.

B11 Port budgets and port buffers
---------------------------------

Sign-off's slack and electrical groups on the layout of B10 passed slew
and capacitance at every corner but found two faults::

    fail setup/func/ss_100C_1v60: -0.071926 ns (at least 0), res_ready to
    u_result_out.res_data[46]$_DFFE_PP0P_/D; 4 of 42485 endpoints miss
    fail port_buffers: 1 ports meet logic with no buffer or pad between: core_rst_n

The result port's input delay counts from the mean clock arrival at the
registers, which the constraints take when they are read. The ECO read
them before the routed parasitics, so it timed ``res_ready`` against an
earlier reference than sign-off (4.012 ns). The ECO now reads the
constraints again once the parasitics are in, and the parasitics once
more for the loads that the constraints set.

The repair on the global routes had hung ``u_clk_rst.u_core_rst_pix.stage1``
on the ``core_rst_n`` port net, beside the port's buffer. The ECO now
counts input ports whose net reaches a cell other than a buffer as misses
and gives each a buffer at its pin. In B11 it buffered ``core_rst_n``,
``s_axi_wdata[12]`` and ``scan_en``. The clock tree and the routed design
came out identical to B10, and the ECO round gave 40 registers a late
capture clock and routed 115 nets again. The table shows sign-off's
figures.

============================= =============== ===============
Sign-off item                 B10             B11
============================= =============== ===============
Setup, func, ss (ns)          -0.072 (4)      +0.012
Hold, worst (ns)              +0.033          +0.028
Slew and capacitance          pass            pass
Port buffers                  core_rst_n      pass
============================= =============== ===============

Only the pending rows of these groups failed in B11, because nothing fails
under them any more. Paths through the SRAMs are estimates. The global
route that detailed routing started from still held five gcell edges over
capacity after the update of the repaired routes (GRT-1288, near
3146.4, 607.2 um, the south-east corner of ``psf_bank5``), and a whole
route of the same design in a scratch session stayed at seven. Detailed
routing ended without violations. Drc, lvs and the other layout groups
have not run on this layout yet.

B12 Wider read strip and clock antenna loads
--------------------------------------------

Sign-off's clock group on B11 failed the typical clock-pin slew at two
registers, the only two late capture clocks built from
``clkdlybuf4s50_2``::

    fail slew/func/tt_025C_1v80: 193.66 ps (at most 150),
    lane[3].u_jac_lane.py_4[25]$_DFF_P_/CLK; 2 of 16582 pins over

That cell is no longer among the late capture delays, and the 32 from
``clkdlybuf4s25_2`` and six from ``clkdlybuf4s15_2`` stayed within the
limit. B12 ran from the floorplan with the read-flop strip beside the maps
widened from 20 to 26 um. Placement gave +0.010 ns, the tree 3.56 to
3.64 ns, and the update of the repaired global routes cleared its
overflow, so no gcell edge was left over capacity. Detailed routing met
setup by 0.058 ns on the extracted wires, and the ECO needed no late
capture clock.

The ECO first stopped on a clock net. Antenna repair at routing had hung
``antload163``, a buffer with an open output, on the leaf net of the clock
pins of ``psf_bank5`` and ``psf_bank4``, so that net drove a repeater and
clock pins together. B12 gave that buffer's spot to a diode in a trial
copy of the ECO. The committed flow instead counts a buffer with an open
output as a load of the tree, which leaves the layout as antenna repair
made it. The ECO round of B12 also buffered ``scan_en`` and
``scan_in[13]``, on whose port nets repair had hung cells.
