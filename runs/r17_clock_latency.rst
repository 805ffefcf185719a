========================================================
R17: Where the core_clk Insertion Delay Goes, Layout B29
========================================================

The release layout B29 misses the ``core_clk`` insertion delay (4.898 ns against 4.5) and skew (1.015 ns
against 0.6) at ``ss_100C_1v60`` (record R16). This record times B29's clock pins stage by stage and puts
a figure on each cause. Nothing in the flow was changed, and no layout was built again.

1 What Was Run
==============

``scripts/clock_latency_split.tcl`` times the late arrival at every ``core_clk`` clock pin (12,817
registers, the 28 SRAM clock pins and the registers behind the AXI clock gate) with ``constraints/func.sdc``,
propagated clocks and the long-life derates of the slow corner, as ``scripts/layout_figures.tcl`` does. It
splits the paths of the 20 latest and 20 earliest pins into cell delay and net delay, times them again
after ``unset_timing_derate``, and reports depth, the SRAM pins, the gated branch and the trunk wires.
One OpenROAD session was run for each stage (``FLOW`` is B29's flow folder)::

    openroad -exit -no_splash -threads 4 scripts/clock_latency_split.tcl   with
    LATENCY_DEF=$FLOW/cts/cts.def        LATENCY_PARASITICS=estimate
    LATENCY_DEF=$FLOW/route/trunks.def   LATENCY_PARASITICS=trunks LATENCY_SPEF=trunks_slow.spef
    LATENCY_DEF=$FLOW/route/route.def    LATENCY_PARASITICS=spef   LATENCY_SPEF=$FLOW/route/slow.spef
    LATENCY_DEF=$FLOW/final/final.def    LATENCY_PARASITICS=spef   LATENCY_SPEF=<sign-off ss_100C_1v60.spef>

Each run also had ``LATENCY_MOVED`` set to the list of buffers that the band move displaced (section 5).
``trunks_slow.spef`` is the flow's extraction (``flow/extract.tcl``, slow role) of ``trunks.def``. It holds
the 251 routed trunk nets alone, so the other nets keep the placement estimate. B29's route folder
already held ``trunks.def``, and its hash matches the one in the route stage's log
(``85a41928...d7ed8``). The route stage was therefore not run again, and ``route.def``
(``72a95aff...18420``) is B29's own. With a SPEF that does not exist, the script stops with exit
status 1::

    FAIL inputs present: {SPEF '/var/cache/meas/flow/route/missing.spef'}
    CLOCK LATENCY SPLIT FAILED: 1

2 Insertion Delay and Skew by Stage
===================================

The final layout gives the figures of the layout-figure check on R16 exactly. The ECO does not change
the clock, so ``route.def`` and ``final.def`` agree.

============= ============================ ========= ======= ======================================= ========================
Stage         Parasitics                   Insertion Skew    Latest pin                              Earliest pin
============= ============================ ========= ======= ======================================= ========================
cts.def       placement estimate           4.276     0.324   ``psf_bank0.macro/clk0``                ``psf_bank7.macro/clk0``
trunks.def    estimate, trunks extracted   3.837     0.482   ``u_result_out.ring[11][22]``           ``psf_bank7.macro/clk1``
route.def     flow extraction, slow        4.898     1.015   ``u_track_ctrl.est[1][38]``             ``psf_bank7.macro/clk0``
final.def     sign-off ``ss_100C_1v60``    4.898     1.015   ``u_track_ctrl.est[1][38]``             ``psf_bank7.macro/clk0``
============= ============================ ========= ======= ======================================= ========================

The tree builder's own report and four more sessions separate the steps between these stages. They are
listed below, in ns.

======================================================================= ========= =======
Layout and parasitics                                                   Insertion Skew
======================================================================= ========= =======
Tree builder's own report on B29's placement (its estimate)             3.660     0.070
Tree as built, before the band move (replay, estimate)                  4.253     0.300
cts.def with the 37 moved buffers put back (estimate)                   4.254     0.302
route.def, trunks from ``route/slow.spef``, other nets estimated        4.775     0.936
The same, each trunk's R and C scaled to its estimated length           4.505     0.774
======================================================================= ========= =======

The second row times the replay's DEF written just before the band move (section 5). The third times
``cts.def`` with ``CHECK_EDIT`` naming a Tcl file that sets the 37 buffers back to the builder's places
and orientations. In the last two rows ``route.def`` was timed with ``LATENCY_PARASITICS=trunks`` on the
trunk nets cut out of ``route/slow.spef``, their coupling grounded at their own node, as the timer
treats coupling anyway. For the last row every trunk's resistors and capacitors were then scaled by its
estimated length (from the trunks.def run) over its routed length.

3 Latest and Earliest Paths
===========================

The 20 latest pins on ``final.def`` all pass ``clkbuf_5_4__f_core_clk`` and 12 cells, and the largest
net on each is ``clknet_5_4__f_core_clk`` at 0.364 pF. Cell and net are the cell arcs (with the port's
own arrival of 0) and the net arcs, and derate is the time that the long-life derates add to both.

================================================== ============== ============== ============== ====== =====
Pin                                                Arrival        Cell           Net            Derate Cells
================================================== ============== ============== ============== ====== =====
``u_track_ctrl.est[1][38]``                        4.898          4.621          0.277          0.559  12
``psf_bank2.p1_rdata[6]`` to ``[12]``, 7 pins      4.896 to 4.898 4.621          0.275 to 0.277 0.559  12
``u_track_ctrl.est``, 6 other bits                 4.894 to 4.895 4.619 to 4.621 0.274 to 0.276 0.559  12
``psf_bank0.p1_rdata[7]`` to ``[11]`` and ``[18]`` 4.895          4.619 to 4.621 0.274 to 0.276 0.559  12
================================================== ============== ============== ============== ====== =====

The 20 earliest are the clock pin of ``psf_bank7`` and 19 of its read flops (``p0_rdata``), 12 cells each,
with ``clknet_2_0_0_core_clk`` at 0.286 pF as the largest net.

==================================== ============== ============== ============== ============== =====
Pin                                  Arrival        Cell           Net            Derate         Cells
==================================== ============== ============== ============== ============== =====
``u_psf_table.psf_bank7.macro/clk0`` 3.882          3.638          0.245          0.442          12
``psf_bank7.p0_rdata``, 19 bits      3.960 to 3.970 3.713 to 3.722 0.243 to 0.255 0.451 to 0.452 12
==================================== ============== ============== ============== ============== =====

Along the latest path the cells take 0.18 to 0.58 ns each. Its three nets of 0.24 to 0.36 pF are driven
at levels 6, 9 and 11, and levels 9 and 11 take longest::

    level cell                               master                     arrival    cell    wire   dcell   dwire  net_pF
    6     clkbuf_5_4__f_core_clk             clkinv_16                    2.108   0.430   0.033   0.051   0.002   0.364
    9     clkbuf_8_14_0_core_clk             clkbuf_16                    3.480   0.583   0.009   0.069   0.000   0.242
    11    clkbuf_10_65__f_core_clk           clkbuf_16                    4.463   0.548   0.008   0.065   0.000   0.254
    derate share on the latest path: cells 0.546 ns, nets 0.013 ns, total 0.559 ns of 4.898

4 Causes
========

The causes were measured as the table states. Figures are from ``final.def`` unless a stage is named.

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - Cause
     - Figure
     - How measured
   * - Long-life derates
     - 0.559 ns of the latest path (cells 0.546, nets 0.013) and 0.118 ns of the 1.015 ns skew. At cts.def 0.489 and 0.039 ns.
     - Arrivals again after ``unset_timing_derate`` in the same session
   * - Depth of the tree
     - 12 to 14 cells at every stage (10,841 pins at 12, 334 at 13, 1,670 at 14). The latest path has 12 cells, 0.408 ns a level (0.356 at cts.def, 0.320 at trunks.def).
     - Cells counted on each pin's path from the port
   * - Buffers moved off the macro band
     - 37 buffers (32 on ``core_clk``, two of them in the gated branch) above 5,058 ``core_clk`` pins and on two levels of the latest path. Put back at cts.def, insertion and skew are each 0.022 ns less.
     - Tree stage replayed on B29's placement, DEF written before and after the move, cts.def timed with the 37 at their builder places (estimate)
   * - Trunks longer than estimated
     - 100,370 um routed against 87,716 um estimated (+14.4%) and 82,007 um of half perimeter. 230 of 251 nets are longer, 76 by over 20%. Worst ``clknet_2_0_0_pix_clk`` +353 um, on ``core_clk`` ``clknet_10_28__f`` +311 um and ``clknet_5_4__f`` +274 um (latest path). The latest path's trunks are 5,921 um against 5,322. The extra length costs 0.270 ns of insertion and 0.162 ns of skew.
     - Centre-line lengths in trunks.def against the estimate's wire capacitance over 0.2150 fF/um. Timing from the scaled trunk parasitics (section 2)
   * - Double-rule trunk RC against the estimate
     - met4 0.1615 fF/um and 0.2240 ohm/um, met5 0.2443 fF/um and 0.0168 ohm/um, against 0.2150 fF/um and 0.1567 ohm/um for the estimate's clock wire (met3). With the other nets routed a trunk net carries 90.6 fF on average, against 55.0 fF alone. Routed trunks at their estimated length cost 0.229 ns over cts.def.
     - Least-squares fit of each trunk net's total C and summed R in ``route/slow.spef`` (252 nets) and in trunks_slow.spef (251 nets)
   * - SRAM clock pins
     - 28 pins on 27 leaf buffers of their own. Against the register mean they arrive -0.083 ns on average at cts.def, -0.152 at trunks.def and -0.132 at final, from -0.512 (``psf_bank7/clk0``, the earliest pin) to +0.427 (``psf_bank0/clk0``). They add 0.077 ns to the skew, since the registers alone span 3.960 to 4.898 ns.
     - Arrivals of the macro pins against the mean of the 12,817 registers, and skew with and without them
   * - Gated AXI branch
     - Gate ``CLK`` at 2.301 ns (2.033 at cts.def), tree below it 2.127 to 2.320 ns, 706 registers at 4.428 to 4.621 ns, from 66% to 83% of the spread. It sets neither end on the final layout.
     - Pins whose path passes ``u_clk_rst.u_axi_gate.gate_cell``

The RC fit takes three terms for each net: double-rule met4 length, double-rule met5 length and vias. The
via term (0.43 fF and 4.28 ohm a via on ``route/slow.spef``) also takes the short pin joins below met4.
The rms error of a net is 22.3 fF (mean 90.6 fF) and 6.2 ohm (mean 150.3 ohm). Note that the measured
met4 resistance is within 4% of the kit's maximum rule for a 0.3 um met4 wire (0.232 ohm/um), so the
extraction gives the double width no lower resistance on met4.

The stage walk of section 2 divides the growth of 0.622 ns of insertion and 0.691 ns of skew from
cts.def to route.def as follows. The trunk nets with their routed neighbours take 0.499 ns and
0.612 ns, of which 0.270 ns and 0.162 ns come from their extra length. The leaf nets, extracted in place
of estimated, take 0.123 ns and 0.079 ns. The trunk figures also hold what the route stage changed on
the design before routing, such as its repair and the trunk diodes, which were not separated.

5 Moved Buffers
===============

The builder's places are not saved in the build, so the tree stage was replayed on B29's placement with
``flow/cts.tcl`` as it stands, cut after the band move, with 4 threads in place of 8. It built the same
tree (``core_clk`` latency 3590.0 to 3659.8 ps, 728 buffers, path depth 12 to 14) and moved the same 37
of 899 buffers to exactly the places that they hold in ``cts.def``. The 5,058 pins below them arrive at
4.516 ns on average against 4.316 ns for the rest on the final layout, and at 4.149 ns against 4.074 ns
on ``cts.def``. Put back, they arrive at 4.132 ns. The trunks that touch a moved buffer are routed at
1.131 times their estimate, the others at 1.149 times.

6 What Was Not Measured
=======================

The layout without the band move was not routed, so the effect of the move on the routed trunks was not
measured, only its effect at the estimate. The tree builder's own latency (3.59 to 3.66 ns) is not
reproduced by the timer even on the builder's placement, which gives 3.503 to 3.767 ns without derates
and 3.953 to 4.253 ns with them, and the cause of that gap was not followed. Why the extraction gives
met5 a resistance below its rule's single figure was not looked into. The route stage was not run again
(section 1).

7 Largest Causes
================

The largest cause is the capacitance of the trunk nets once the signal nets are routed beside them:
from trunks.def to route.def the trunk nets alone add 0.94 ns of insertion and 0.45 ns of skew, of which
their extra length is 0.27 ns and 0.16 ns. The long-life derates are next on insertion (0.56 ns) but
small on skew (0.12 ns). The SRAM pins add 0.08 ns of skew, and the moved buffers and the gated branch
little at the measured stages.
