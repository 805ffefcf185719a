===============================
fgs_tracker Interface
===============================

1 Ports
=======

The block has 497 signal pins. Each port is listed below with its edge and the clock that times it.
Budgets are absolute, counted from the mean clock arrival at the port registers, and the AXI budgets count
from ``axi_aclk`` at its pin.

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 10 12 42

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     - north
     -
     - Core clock, 105 MHz
   * - ``core_rst_n``
     - in
     - 1
     - north
     - async
     - Core and AXI reset, active low
   * - ``axi_aclk``
     - out
     - 1
     - north
     -
     - Forwarded AXI clock, 52.5 MHz, divided from ``core_clk``
   * - ``pix_clk``
     - in
     - 1
     - west
     -
     - Pixel clock, 50 MHz, asynchronous to ``core_clk``
   * - ``pix_rst_n``
     - in
     - 1
     - west
     - async
     - Pixel-domain reset, active low
   * - ``pix_in_data``
     - in
     - 128
     - west
     - ``pix_clk``
     - Eight 16-bit pixels, pixel k in bits 16k+15 to 16k, left to right along the line
   * - ``pix_in_side``
     - in
     - 8
     - west
     - ``pix_clk``
     - Sideband: bit 0 valid, bit 1 frame start, bit 2 line start, bits 7 to 3 passed through
   * - ``pix_out_data``
     - out
     - 128
     - east
     - ``pix_clk``
     - ``pix_in_data`` delayed by exactly two ``pix_clk`` cycles
   * - ``pix_out_side``
     - out
     - 8
     - east
     - ``pix_clk``
     - ``pix_in_side`` delayed by exactly two cycles, bit 0 low while the pixel reset is asserted
   * - ``s_axi_aw*``
     - mixed
     - 21
     - north
     - ``axi_aclk``
     - Write address channel: ``awaddr[15:0]``, ``awprot[2:0]`` (ignored), ``awvalid``, ``awready``
   * - ``s_axi_w*``
     - mixed
     - 38
     - north
     - ``axi_aclk``
     - Write data channel: ``wdata[31:0]``, ``wstrb[3:0]``, ``wvalid``, ``wready``
   * - ``s_axi_b*``
     - mixed
     - 4
     - north
     - ``axi_aclk``
     - Write response: ``bresp[1:0]``, ``bvalid``, ``bready``
   * - ``s_axi_ar*``
     - mixed
     - 21
     - north
     - ``axi_aclk``
     - Read address channel: ``araddr[15:0]``, ``arprot[2:0]`` (ignored), ``arvalid``, ``arready``
   * - ``s_axi_r*``
     - mixed
     - 36
     - north
     - ``axi_aclk``
     - Read data channel: ``rdata[31:0]``, ``rresp[1:0]``, ``rvalid``, ``rready``
   * - ``res_data``
     - out
     - 64
     - north
     - ``core_clk``
     - Result beat
   * - ``res_valid``
     - out
     - 1
     - north
     - ``core_clk``
     - Result beat valid
   * - ``res_ready``
     - in
     - 1
     - north
     - ``core_clk``
     - Result beat accepted when high with ``res_valid``
   * - ``scan_en``
     - in
     - 1
     - south
     - shift
     - Scan shift enable, also the clock gates' test enable
   * - ``scan_mode``
     - in
     - 1
     - south
     - shift
     - Scan mode, bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 16
     - south
     - shift
     - Chain inputs, 14 chains on ``core_clk`` and 2 on ``pix_clk``
   * - ``scan_out``
     - out
     - 16
     - south
     - shift
     - Chain outputs

The port budgets per mode are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Ports
     - Mode
     - Clock
     - Input and output delay
   * - ``pix_in_*``, ``pix_out_*``
     - func
     - ``pix_clk``
     - 9.0 ns
   * - ``s_axi_*``
     - func
     - ``axi_aclk``
     - 8.6 ns
   * - ``res_*``
     - func
     - ``core_clk``
     - 3.8 ns
   * - every port
     - shift
     - shift clocks at 25 MHz
     - 10 ns
