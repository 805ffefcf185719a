=============================
R3: First Placement
=============================

The ``LANES`` = 4 netlist was placed in the floorplan of plan section 9, with scan flops swapped in at the
floorplan and 16 chains stitched after global placement. Timing is at ``ss_100C_1v60`` with the long-life
derates, ideal clocks and estimated wires.

The outline is 3,167.5 x 2,120 um (6.72 mm2, 1.49:1). The lane column came out at 635 um instead of the
planned 730 um, because 635 um already gives the 56% starting utilization (1,106,446 um2 of cells with
scan flops over 1,977,512 um2 of placeable core).

.. list-table::
   :header-rows: 1

   * - Clock
     - Worst slack (ns)
     - TNS (ns)
   * - ``core_clk``
     - -0.200
     - -1.591
   * - ``axi_clk``
     - 0.950
     - 0
   * - ``axi_aclk``
     - 7.008
     - 0
   * - ``pix_clk``
     - 3.961
     - 0

The worst path lies inside ``jac_lane``, at 2% of the period and inside the 5% that the plan allows at
placement. Region densities are given below (design review DR-3). They leave out the repeaters that
repair placed in the soft-blocked channels (20,857 um2 in the PSF block), with which the PSF and window
regions read 67 to 69%.

.. list-table::
   :header-rows: 1

   * - Front end
     - Window buffers
     - Lane column
     - PSF block
     - East strip
   * - 60.2%
     - 61.9%
     - 61.0%
     - 54.8%
     - 59.1%

The floorplan check passed on this placement. Global routing was not run, so there is no overflow figure
yet, and the ``dout1`` capacitances of design review DR-4 are judged by the sign-off electrical check on
the routed layout.
