==================================
fgs_tracker Integration Notes
==================================

1 Design
========

``fgs_tracker`` is one flat hard block on sky130 with the ``sky130_fd_sc_hd`` cells and 14 SRAM macros of
the kit. It is closed at the end of life, at 105 MHz on ``core_clk`` at ``ss_100C_1v60`` with the long-life
derates, and in the modes ``func`` and ``shift``. The pixel bus enters on the west edge and leaves on the
east edge, and the AXI4-Lite slave, the result port and the clocks sit on the north edge. The scan ports
sit on the south edge. The function of every port is specified in *fgs_tracker Interface*, section 1.

The block is not signed off yet. Section 9 lists what is still open.

2 Outline and Pins
==================

2.1 Outline
-----------

The outline is a rectangle with its origin at the lower left corner. Its figures are given below.

=========================== ==========================================
Figure                      Value
=========================== ==========================================
Die                         3,233.52 x 2,120.00 um (6.855 mm2)
Core                        10.12 to 3,223.22 um in x, 10.88 to
                            2,108.00 um in y
Signal layers               met1 to met4
met5                        supply straps and clock trunks
=========================== ==========================================

2.2 Pin map
-----------

Every signal pin lies on the die edge. The pins of the west and east edges are met3 shapes of 0.80 x
0.30 um at a 0.68 um pitch, and bit k of ``pix_in_*`` and of ``pix_out_*`` sit at the same height. The
pins of the north and south edges are met2 shapes of 0.14 x 0.49 um at a 1.38 um pitch. The pins are
listed below by edge, with the span of their centres along the edge.

======= ===== ============================================ ===== =======================
Edge    Layer Ports                                        Pins  Span (um)
======= ===== ============================================ ===== =======================
west    met3  ``pix_clk``                                  1     y 999.26
west    met3  ``pix_rst_n``                                1     y 1,001.98
west    met3  ``pix_in_side[7:0]``                         8     y 1,014.90 to 1,019.66
west    met3  ``pix_in_data[127:0]``                       128   y 1,020.34 to 1,106.70
east    met3  ``pix_out_side[7:0]``                        8     y 1,014.90 to 1,019.66
east    met3  ``pix_out_data[127:0]``                      128   y 1,020.34 to 1,106.70
north   met2  ``core_clk``, ``core_rst_n``, ``axi_aclk``   3     x 1,280.41 to 1,283.17
north   met2  ``res_data[63:0]``, ``res_ready``,           66    x 1,284.55 to 1,374.25
              ``res_valid``
north   met2  ``s_axi_*``                                  120   x 1,375.63 to 1,539.85
south   met2  ``scan_en``, ``scan_mode``                   2     x 1,387.13 to 1,388.51
south   met2  ``scan_in[15:0]``                            16    x 1,389.89 to 1,410.59
south   met2  ``scan_out[15:0]``                           16    x 1,411.97 to 1,432.67
======= ===== ============================================ ===== =======================

The exact pin shapes are those of the abstract (section 8).

3 Power
=======

3.1 Grid and pins
-----------------

Cells and macros share one pair of supply nets, ``VPWR`` and ``VGND``. The layers of the grid are given
below.

======= ======================= ========== ============ ===============================================
Layer   Use                     Width (um) Pitch (um)   Extent
======= ======================= ========== ============ ===============================================
met1    cell rails              0.48       row height   every row
met4    straps, north to south  1.60       27.14        between the macros
met5    strap pairs, west to    3.20       54.40        die edge to die edge, ``VGND`` below ``VPWR``,
        east                                            1.60 um apart, the first pair's ``VGND`` centred
                                                        13.58 um above the die's lower edge
met5    map bar straps          1.74       none         west die edge to the east side of each map
======= ======================= ========== ============ ===============================================

The supply pins are the met5 straps. The bands of 46.4 um between the pairs carry the block's clock
trunks on met5 (section 7). The two turned maps (``dark_map`` and ``flat_map``, west of x = 486.5 um)
run their met4 supply bars west to east, so the core straps in their rows start at x = 491.06 um and
end at the east edge. Over each map, four bar straps of 1.74 um carry the supply from the west edge
instead.

3.2 Connection at the top
-------------------------

The top must feed every met5 strap end on both die edges. Sign-off's static IR analysis places its
sources at these ends and nowhere else, so a strap end left open voids the IR figure of section 3.3. The
feed points are given below.

======= ======================================== ============== ==============
Net     Edge                                     Strap ends     x (um)
======= ======================================== ============== ==============
VPWR    west, 14 core straps and 4 bar straps    18             1.00
VPWR    east, every core strap                   39             3,232.52
VGND    west, 14 core straps and 4 bar straps    18             1.00
VGND    east, every core strap                   39             3,232.52
======= ======================================== ============== ==============

Along the two maps (y = 49.1 to 732.2 um and 1,387.7 to 2,070.8 um) the west edge carries only the
maps' bar straps, two of each net per map. The heights of every feed point stand under ``[power]`` in
the sign-off configuration (``signoff/fgs_tracker.toml``), which ``scripts/power_sources.tcl`` writes
from the power grid.

3.3 Static IR drop
------------------

The block's limit is 3% of the supply per rail, with 8 mW for each 512x32 macro and 5 mW for each
256x32 macro as estimates. The top's drop up to the strap ends adds to the block's own drop, so the
chip's IR budget must cover the sum of the two. The block's figures are given below.

============ =========================== =============================================
Rail         Drop                        Source
============ =========================== =============================================
VPWR         1.07% (19.2 mV at           run R28, release layout (estimate)
             ``win_buf0``)
VGND         1.09% (19.6 mV at           run R28, release layout (estimate)
             ``win_buf0``)
============ =========================== =============================================

The block thus uses about 1.1% of its 3%, which leaves about 1.9% of the supply to the top's grid up
to the strap ends.

4 Clocks
========

4.1 Clocks at the ports
-----------------------

The block has two clock inputs and forwards one clock to the AXI master. They are listed below.

============ ====== ====================== ======================================================
Clock        Dir    Frequency              Relation
============ ====== ====================== ======================================================
``core_clk`` in     105 MHz (9.523 ns)     reference of the block
``pix_clk``  in     50 MHz (20.0 ns)       asynchronous to ``core_clk``, from the readout
                                           front-end
``axi_aclk`` out    52.5 MHz (19.046 ns)   ``core_clk`` divided by two, high for 4.76 ns
============ ====== ====================== ======================================================

The setup uncertainty is 0.3 ns on ``core_clk`` and ``axi_aclk`` and 0.6 ns on ``pix_clk``, and the hold
uncertainty is 0.05 ns on all three. ``pix_clk`` and ``core_clk`` meet only in the block's own
synchronizers, so the top needs no timing relation between them.

4.2 Forwarded AXI clock
-----------------------

Inside the block, ``axi_clk`` is ``core_clk`` through a clock gate that passes every second high phase. It
rises on every second rising edge of ``core_clk`` and falls on the next falling edge. ``axi_aclk`` is
``axi_clk`` forwarded to its port, so it leaves with the phase of the divider, behind the delay of the
``core_clk`` tree, the gate and the forwarding path. The top must clock its AXI master from ``axi_aclk``
and not from a divider of its own. The AXI input and output delays (8.6 ns) count from ``axi_aclk`` at the
block's pin, so the master's budget starts at that pin and the delay inside the block does not enter
it. During a core reset ``axi_aclk`` stops, and its periods can only be lengthened
(*fgs_tracker Interface*, section 5).

The rising edge of ``axi_aclk`` at its port follows the ``core_clk`` edge at the ``core_clk`` port by the
times below, from ``make reports`` on sign-off's parasitics of the release layout (run R28), derates
included.

============== ============= ============
Corner         Early (ns)    Late (ns)
============== ============= ============
ss_100C_1v60   3.063         3.630
tt_025C_1v80   1.693         1.871
ff_n40C_1v95   1.088         1.245
============== ============= ============

4.3 Clock tree and port budgets
-------------------------------

The budgets of the pixel bus (9.0 ns) and of the result port (3.8 ns) count from the mean clock arrival
at the port registers, so the block's own insertion delay is part of its port timing. The timing models
carry it (section 8). The ``core_clk`` tree figures are given below.

==================================== ============ ============ ===============================
Figure                               Target       Measured     Source
==================================== ============ ============ ===============================
Insertion delay, ``ss_100C_1v60``    4.5 ns       3.848 ns     run R28, project check
Skew, ``ss_100C_1v60``               0.6 ns       0.574 ns     run R28, project check
Clock-pin slew, ``tt_025C_1v80``     150 ps       131.7 ps     run R28, sign-off
==================================== ============ ============ ===============================

The ``core_clk`` latency at the register and SRAM clock pins, from the earliest early to the latest late
arrival with the derates, is 2.763 to 3.848 ns at ``ss_100C_1v60``, 1.552 to 2.013 ns at
``tt_025C_1v80`` and 1.024 to 1.378 ns at ``ff_n40C_1v95`` (``make reports``, run R28).

5 Resets
========

Both resets are active low. They are asserted asynchronously and released inside the block through
two flops of each clock that they reach, so the top needs no synchronizer of its own. Each reset may be
asserted alone or with the other. The resets are listed below.

============== ============ ============================ ==================================
Reset          Edge         Clears                       Minimum length
============== ============ ============================ ==================================
``core_rst_n`` north        core and AXI domains         320 ns (16 ``pix_clk`` cycles)
``pix_rst_n``  west         pixel domain                 320 ns (16 ``pix_clk`` cycles)
============== ============ ============================ ==================================

The length must be met with both clocks running. ``awready``, ``wready`` and ``arready`` rise at
the third rising edge of ``axi_aclk`` after the release of ``core_rst_n``, so the first transfer is
accepted at the fourth. The outcome of each reset is specified in
*fgs_tracker Interface*, section 5. With ``scan_mode`` high the synchronizers are bypassed, and the reset
ports reach the flops directly.

6 Scan
======

6.1 Test ports
--------------

Every flop is a scan flop. The test ports are listed below with the value that the top must hold on them
in functional operation.

=============== ====== ===================================================== ===============
Port            Width  Use                                                   Functional
=============== ====== ===================================================== ===============
``scan_en``     1      shift enable, also the test enable of the clock gates 0
``scan_mode``   1      bypasses the reset synchronizers                      0
``scan_in``     16     chain inputs                                          0
``scan_out``    16     chain outputs                                         unused
=============== ====== ===================================================== ===============

The functional constraints take ``scan_in`` as held low, and ``scan_out`` keeps the result port's 3.8 ns
budget in that mode. In shift, ``scan_en`` and ``scan_mode`` are high and both resets are held released.
The chains are shifted at 25 MHz (40 ns) on ``core_clk`` and ``pix_clk``, and every port then has a 10 ns
input and output delay. The gate of ``axi_clk`` is open during shift, so the AXI flops shift on
``core_clk``.

6.2 Chains
----------

Chains 0 to 13 shift on ``core_clk`` and chains 14 and 15 on ``pix_clk``. A chain enters at ``scan_in[k]``
and leaves at ``scan_out[k]``, and a lockup latch stands wherever it passes from one clock net to another
(6 in the block). The lengths are given below.

=========== ============ =========
Chains      Clock        Flops
=========== ============ =========
0, 5, 8, 11 ``core_clk`` 914
2           ``core_clk`` 920
6           ``core_clk`` 919
7           ``core_clk`` 917
the other   ``core_clk`` 915
seven
14          ``pix_clk``  2,394
15          ``pix_clk``  2,390
=========== ============ =========

The chains hold 17,601 flops in all on the release layout of run R28, whose scan
shift simulation (``make checks``) drove every chain at its length.

7 Keep-outs and Routing over the Block
======================================

The top places no cell inside the outline. The abstract blocks every layer from met1 to met4 over the
whole outline, so no top wire of those layers crosses the block. On met5 it blocks the clock trunks, grown
by one spacing so that a wire at the minimum spacing keeps the trunks' double spacing, and the supply
straps are pins. A met5 wire of the top over the outline can therefore only run west to east between the
straps and clear of the trunks. The block's own rule keeps met5 for supplies and clock trunks, and the top
is asked to route its signals around the block. The pins are reached from outside the edges, on met3 at
the west and east edges and on met2 at the north and south edges.

8 Views
=======

8.1 Files
---------

``make views`` writes the views into ``build/flow/views/``. They are listed below with the corners and
modes that each one covers.

=================================== ========================================= ================ ===========
File                                Content                                   Corners          Modes
=================================== ========================================= ================ ===========
``fgs_tracker.gds``                 layout, pins on the pin datatype (16)     none             none
                                    and the drawing datatype (20), names on
                                    the label datatype (5)
``fgs_tracker.lef``                 abstract, pins and blockages of section 7 none             none
``fgs_tracker_ss_100C_1v60.lib``    timing model                              ss_100C_1v60     ``func``
``fgs_tracker_tt_025C_1v80.lib``    timing model                              tt_025C_1v80     ``func``
``fgs_tracker_ff_n40C_1v95.lib``    timing model                              ff_n40C_1v95     ``func``
``fgs_tracker.v``                   netlist of the final layout, without      none             none
                                    fill and tap cells
``fgs_tracker_<corner>.spef``       parasitics of the final layout, maximum   all three        none
                                    RC at slow, nominal at typical, minimum
                                    at fast
``fgs_tracker_func.sdc``            port constraints, read at typical         none             ``func``
``fgs_tracker_shift.sdc``           port constraints, read at typical         none             ``shift``
=================================== ========================================= ================ ===========

The constraints are written without the long-life derates, because these depend on the corner and the
top applies its own long-life setup in each corner's session.

8.2 Timing models
-----------------

Each model is written in a session of its own corner from the functional constraints, with the
long-life derates of that corner and the extracted wires of the final layout. The content of the models is
listed below.

=============================================== ========================================================
Included                                        Left out
=============================================== ========================================================
setup and hold of every input against its       paths from register to register inside the block,
clock port, clock to output of every output     which the block closes itself
the insertion delay of the block's clock tree   the driving cells of the block's constraints, which
to the port registers, in every arc             the top replaces by its own drivers
the long-life derates of the model's corner     the scan shift mode
pin capacitances, and the outline area as the   power and noise
cell area
=============================================== ========================================================

The SRAM macros have a typical-only timing view, so every slack on a path through one is an estimate.
``make reports`` counts the paths from or to a port that pass through an SRAM, and it found none in any
mode or corner of the final layout, so no arc of the models rests on the SRAM views.

8.3 Timing reports
------------------

``make reports`` times the final layout with the parasitics that sign-off extracted and the long-life
setup, in one session for each mode and corner, and writes ``build/flow/reports/<mode>_<corner>/``. Each
folder holds the worst paths of every path group with their clocks at setup and hold, the port budgets by
interface, the ``core_clk`` latency and skew with the arrival of ``axi_aclk`` at its port, and the worst
transition, capacitance and fanout. ``build/flow/reports/summary.txt`` collects the figures in one table,
with every slack on a path through an SRAM marked as an estimate. The rule fails when the parasitics are
missing or older than the final layout, or when they leave a loaded net without parasitics.

The worst slack of each interface in functional mode, over the three corners, is given below from
``make reports`` on the release layout (run R28). No port path touches an SRAM.

============== ====== ===================== =====================
Interface      Ports  Setup (ns), corner    Hold (ns), corner
============== ====== ===================== =====================
pixel in       136    6.478, ss             0.090, ff
pixel out      136    3.177, ss             0.590, ff
AXI in         79     6.160, ss             0.202, ff
AXI out        41     6.471, ss             0.334, ff
result in      1      0.980, ss             0.134, ff
result out     65     2.897, ss             0.296, ff
scan out       16     1.036, ss             0.707, ff
============== ====== ===================== =====================

In shift mode the scan inputs keep 25.878 ns of setup at ss and 0.162 ns of hold at ff, and the scan
outputs 23.728 ns and 0.707 ns.

9 Known Limits
==============

The kit ships only a typical Liberty view of ``sky130_sram_2kbyte_1rw1r_32x512_8`` and
``sky130_sram_1kbyte_1rw1r_32x256_8``. Paths into and out of the macros are timed on that view with a
10% derate on their late and early delays on top of the long-life factor of the corner, and their slacks
are estimates. Power and IR
figures rest on the macros' Liberty power and the stated estimates alone.

No item stands open in ``signoff/pending``. The clock pins' late arrivals at the slow corner lie between
3.274 and 3.848 ns on the release layout, with the ECO's late capture clocks counted in that spread. A top
that balances its own clocks against the block should take the arrivals of the timing models (section
8), which carry this spread at the ports. The slowest clock-path transition is 0.546 ns at the slow
corner, at the segment inputs of ``rib_2_east`` (0.6 ns allowed; run R28).
