====================================
R5: First Whole Sign-off, Both Modes
====================================

The first routed layout of ``LANES`` = 4 (synthesis, floorplan, power grid, scan, placement, clock trees
and detailed routing of the flow at commit 08a4ad7, before any routed ECO) was given to one whole
``signoff run`` in the modes ``func`` and ``shift``. The final stage that merges the GDS was not written
yet, so DRC and LVS could not run. The verdict was SIGNOFF FAIL with 21 checks passed.

::

   FAIL  slack        40 of 42 items passed
   FAIL  electrical   10 of 19 items passed
   FAIL  crossings    1 of 2 items passed
   FAIL  structure    6 of 7 items passed
   FAIL  rtl          5 of 6 items passed
   ERROR drc, lvs     files.gds: there is no file
   PASS  bench, gatesim (20 of 20), coverage, equiv, grid, ir, power, routing, antenna, clocks, sdc,
         constrained, exceptions, corners, parasitics, placement, macros, goals

The main figures of the run are given below. Slacks are at the corner named, with the long-life derates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - ``core_clk`` setup, ``ss_100C_1v60``, func
     - -0.693 ns, 157 of 42,483 endpoints
     - 0
   * - Hold, worst over corners and modes (``ff_n40C_1v95``)
     - 0.038 ns
     - 0
   * - Shift-mode setup at ``ss_100C_1v60``
     - 3.355 ns
     - 0
   * - Clock latency, skew (sign-off figures, ss)
     - 3.77 ns, 0.346 ns
     - 4.5 ns, 0.6 ns
   * - Clock-pin slew at ``tt_025C_1v80``
     - 136 ps
     - 150 ps
   * - Static IR drop, VPWR and VGND
     - 1.00% and 1.02% (18.4 mV at ``win_buf0``)
     - 3%
   * - Power on the workload at ``tt_025C_1v80``
     - 291 mW, of which 174 mW in the macros (estimate, typical-only views)
     -
   * - Die
     - 3,227.5 x 2,120 um, 6.84 mm2
     - 7.0 mm2
   * - Router violations, antenna violations, opens, shorts
     - 0, 0, 0, 0
     - 0
   * - Coverage, lines and branches
     - 99.3% and 98.0%
     - 90%
   * - Synthesized cells
     - 96,666
     - 255,000 (1.5 x 170,000)

The worst setup path runs inside ``jac_lane`` from the sample fraction register to the interpolated PSF
value, and the next group are the PSF crossbar legs from the PSF block to the lane column. The electrical
misses (299 pins over the 1.0 ns slew limit at ss, worst 2.56 ns on ``psf_bank5`` ``addr1[8]`` and
2.45 ns on a pass-through stage 2 input) are long nets that no repair round on the routed layout has
buffered yet. Both are for the routed ECO stage and, for the lane path, possibly a pipeline change in the
RTL. The crossings check needs its ``[[crossing]]`` entries and the structure check its ``[[allow]]``
entries for the unread AXI protection and address bits. The RTL comparison reports 152 registers of
``psf_table`` whose next state differs, while the equivalence of the final netlist with the synthesized
one passes and every bench run passes on the final netlist, so that item is not yet understood. Every
item is listed in ``signoff/pending``.

The project's own layout checks (clock-path slew, trunks, met5 signals, skew and insertion) have not run
on this layout, since the flow's final stage did not exist yet.
