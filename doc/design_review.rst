=====================================
fgs_tracker Design Review of the Plan
=====================================

The architecture plan was reviewed before design work against the requirements alone. Reviewers worked
concrete cases through the plan and reported only faults that they could show. A second review of the plan
added five cases (R2-1 to R2-5). The table below gives each failing case, its severity, the fix that is now
in the specification (doc/plan.rst) and the test or run that covers it. The last column says whether that
test or run has been made and with which result.

1 Findings
==========

The findings are listed in the order in which they were raised.

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 28 20 10

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1
     - One sum snapshot and a 128-cycle solver at L = 4 hold window 0's sums from cycle 79 to 207 while
       window 1's are ready at 143, so a frame takes about 4,200 cycles against 2,300.
     - critical
     - Two solvers take the passes in turn, each with its own copy of the sums, 100 cycles of latency on
       normalized 24-bit mantissas, a reciprocal unit that retires two bits a cycle.
     - Bench assertions on the acceptance interval and latency; workload ``track_cycles`` at L = 4 and 5.
     - met: ``track_cycles`` 2,188 (L = 4) and 1,804 (L = 5); the interval and write-back assertions fired in a run with a 140-cycle solver
   * - DR-2
     - A lone ``pix_rst_n`` clears the write pointer while the read pointer is at 5. Three Gray bits fall
       together, the core side can see 14 or 15 entries and read entries never written.
     - critical
     - Both sides of every crossing are cleared by either reset, and the pointers restart together.
     - Bench reset runs: each reset alone at every cycle offset of a transfer, at the minimum length, from
       a random start, with the next frame checked against the model.
     - met: runs ``reset_pix``, ``reset_core`` and ``reset_both`` pass; ``pix_fifo_tb`` passes 400 resets
   * - DR-3
     - About 66,000 cells in a 480 um lane column give 78% local density at L = 4 while the block is at 56%.
     - critical
     - Lane column sized for a starting utilization of 56% (635 um at the first synthesis), 20 um keep-outs
       on sides with few pins, channel blockages, region budgets of at most 65%, die 3,233.52 x 2,120 um.
     - Region densities and the congestion map at the first placement and global route.
     - met: regions at most 65.0% at placement and no overflow at global route (run R7, after the read-flop
       strip grew to 26 um); die 3,233.52 x 2,120 um
   * - DR-4
     - ``dout1`` may drive 27.6 fF (about 120 um of met3), but the read flops lie 183 to 570 um from the
       pins of the turned maps and of the 256x32 macros.
     - major
     - Window buffers in MX/R0 pairs with read edges facing a 110 um gap, a 26 um flop strip beside each
       map's read edge, read flops within 50 um of the pins.
     - The electrical check on the ``dout1`` nets and the floorplan check's read-flop distance.
     - met: electrical passes at every corner (run R8); read flops at most 27.1 um from their pins (run R7)
   * - DR-5
     - The turned maps' met4 supply bars run parallel to the met5 straps, which then cross none of them.
     - major
     - A met5 strap is drawn along each bar of the turned maps, from the west die edge to the map's east
       side, with vias to the bar and to the core's met4 straps.
     - The grid, macros and IR checks on the power grid.
     - met: grid, macros and IR pass on the former met5 grid (runs R5 and R8) and on the paired met5
       straps of the release layout (run R16, 1.12% drop)
   * - DR-6
     - The divider's phase after a core reset depends on the releasing edge. A master on the other core
       edge leaves 0.62 ns for AXI inputs and outputs.
     - major
     - The divided clock leaves on ``axi_aclk``, a generated clock on that port, and the AXI budgets count
       from it.
     - Functional-mode sdc and slack checks; bench AXI traffic clocked from ``axi_aclk``.
     - met: sdc and slack pass in both modes with the AXI budgets from ``axi_aclk`` (run R8), and the bench
       clocks AXI from ``axi_aclk``
   * - DR-7
     - With a window origin at row H-8, rows H to H+7 never arrive, so no window of any frame is fitted.
     - major
     - The fit starts at the last window pixel inside the frame or at the next frame start, missing pixels
       are masked and the window is flagged incomplete.
     - Bench run ``edges``.
     - met: run ``edges`` passes
   * - DR-8
     - A bank rotation alone takes the PSF column modulo 16, which gives a ghost at 13.5% of the peak and
       an alias 16 pixels away.
     - major
     - Range check on the unwrapped sample index, zero outside 0 to 63, lost-star flag.
     - Bench run ``psf_edge``.
     - met: run ``psf_edge`` passes
   * - DR-9
     - At L = 5 pixels 5 to 9 need two words of bank 1, so 25 of 52 groups collide and a pass takes
       77 cycles.
     - major
     - The feeder reads aligned half rows into a 16-pixel staging register and issues L pixels a cycle.
     - Workload at L = 5 asserting 52-cycle passes.
     - met: 52-cycle passes asserted in ``core_ctrl_tb``; ``track_cycles`` 1,804 at L = 5
   * - DR-10
     - At L = 3 a frame takes about 2,925 cycles.
     - major
     - L is 4 or 5.
     - Cell counts at both values and ``track_cycles``.
     - met: 92,912 cells at L = 4 and 105,228 at L = 5 (runs R1, R2), L = 4
   * - DR-11
     - Window-buffer port 0 carries both correction writes and AXI reads, and an AXI table write to the
       word that port 1 reads gives undefined data.
     - major
     - Correction first with the AXI read waiting, a port 0 write held one cycle on an address match, and
       the specification states that a table written during a frame gives old or new words.
     - Bench run ``during``.
     - met: run ``during`` and ``pix_correct_tb`` (about 640 held writes) pass
   * - DR-12
     - Channels A and C run west to east for 1,500 um while met2 and met4 are vertical.
     - minor
     - The crossbar's west-to-east legs use met3 in channels A and C.
     - Congestion map at the first global route.
     - met: no overflow at the first global route from run B4 on (run R7)
   * - R2-1
     - Only ``pix_rst_n`` is asserted. The core side of the crossings is cleared asynchronously, so two of
       its state bits can capture different values on one ``core_clk`` edge.
     - major
     - In the domain that keeps running, the other domain's reset is synchronized on assertion and release
       and clears its side synchronously. The delay is part of the minimum reset length.
     - Bench reset runs; crossings check.
     - met in simulation: reset runs and ``pix_fifo_tb``; the crossings check passes (run R8)
   * - R2-2
     - A shared exponent for all sums loses the flux pivot at F = 50,000 and the position pivots at F = 300.
     - major
     - Each unknown is scaled by its own power of two from its diagonal sum, the right-hand side has its
       own exponent, and both are undone in the update.
     - Model tests and bench run ``flux``.
     - met: run ``flux`` and the model tests (300 and 50,000 counts converge)
   * - R2-3
     - A window that overhangs the frame edge by one column delays all four results to the next frame
       start, about 500 us instead of 22 us.
     - major
     - ``FRAME_SIZE`` clips each window to the frame, and the fit starts at the last window pixel that
       the frame contains.
     - Bench run ``edges``.
     - met: run ``edges`` passes, with and without ``FRAME_SIZE``
   * - R2-4
     - Asserting ``core_rst_n`` clears the divider's enable while the gate's latch closes, which can put a
       runt pulse on ``axi_aclk`` and then stop it or let it run at 105 MHz.
     - major
     - The divider is never reset asynchronously. A synchronized copy of the reset clears its enable
       synchronously, which can lengthen an ``axi_aclk`` period but never shorten one.
     - Bench reset runs measuring every ``axi_aclk`` high and low phase, and the stop of ``axi_aclk``
       during a core reset.
     - met: the reset runs check every ``axi_aclk`` high and low phase and that the clock stops by the
       third ``core_clk`` edge of a core reset; the divider has no asynchronous reset
   * - R2-5
     - The starting estimate of a frame is not defined, so a lost star can stay lost in every later frame.
     - major
     - Per-window start registers are used after reset, after a write to the window's origin or start
       registers and after a lost frame. A zero pivot gives the lost flag.
     - Bench run ``psf_edge``.
     - met: run ``psf_edge`` loses a star and recovers it from the start registers

2 Findings from the Layout
==========================

The following finding came from the layout-figure check of release 1.0, not from a review of the plan.
Its cause was measured in record R17, and records R18 to R22 act on it.

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 28 20 10

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - L-1
     - The tree builder's binary tree of 12 to 14 levels, balanced to 70 ps on its own wire model, meets
       trunks that are routed 14% longer than estimated and carry 65% more capacitance once the signal
       nets run beside them: ``core_clk`` insertion 4.898 ns and skew 1.015 ns at end of life on layout B29
       (release 1.0).
     - major
     - A drawn top of four levels (spine, ribs, segments, taps) on sites taken before placement, with the
       ribs on the free bands between the macro rows so that the taps stand in the channels, local trees
       below the taps on the double-rule wire model, tap steps at the tree stage, and a balance stage after
       routing that moves padded branches both ways, turns a padded branch's delay cell into a clock
       buffer or removes it, adds cells ahead of early branches, slows early roots and leaves, and moves a
       long rib's outer segment driver towards the spine (doc/plan.rst, section 7.1).
     - Layout-figure and clock-path slew checks in ``make checks`` on the release layout; records R18 to
       R28.
     - insertion delay met: 3.848 ns; skew met: 0.574 ns against 0.6 ns; clock-path slew met: 0.546 ns
       against 0.6 ns; on layout B82 (run R28, release 1.6), where release 1.5 had 0.583 ns of skew and
       0.629 ns of clock-path slew
