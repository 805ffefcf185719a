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

2 Registers and Address Map
===========================

The AXI4-Lite port has a 16-bit byte address and 32-bit data. Address bits 1 and 0 are ignored. The
registers are listed below with their reset values, which ``core_rst_n`` restores.

.. list-table::
   :header-rows: 1
   :widths: 16 18 12 18 36

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x46475301
     -
   * - 0x0004
     - ``CTRL``
     - RW
     - 0
     - [0] enable, capture and fit frames
   * - 0x0008
     - ``STATUS``
     - RO, W1C
     - 0
     - [0] fifo_overflow (a half row dropped or a frame skipped), [1] result_drop, [2] pix_reset_seen
       (sticky, cleared by writing 1), [8] fit_busy (live)
   * - 0x000C
     - ``FRAME_COUNT``
     - RO
     - 0
     - Frames fitted since reset
   * - 0x0010
     - ``FRAME_SIZE``
     - RW
     - 0
     - [11:0] width, [27:16] height in pixels, 0 meaning not clipped
   * - 0x0020 + 16w
     - ``WIN_ORIGIN(w)``
     - RW
     - 0
     - [11:0] x0, [27:16] y0, frame pixel of window pixel (0, 0)
   * - 0x0024 + 16w
     - ``START_XY(w)``
     - RW
     - 0x20002000
     - [15:0] X, [31:16] Y, start position (Q.10 pixels, 8.0 at reset)
   * - 0x0028 + 16w
     - ``START_F(w)``
     - RW
     - 0x00FA00
     - [23:0] F, start flux (Q.6 counts, 1,000 at reset)
   * - 0x002C + 16w
     - ``START_B(w)``
     - RW
     - 0
     - [23:0] B, start background (Q.6 counts)

Bits outside the listed fields read as 0, and writes to them are ignored.

The tables are mapped as follows. Byte strobes apply to every writable word.

.. list-table::
   :header-rows: 1
   :widths: 20 20 12 48

   * - Range
     - Table
     - Access
     - Word index
   * - 0x4000 to 0x7FFF
     - PSF table
     - RW
     - Word n = 64v + u for sample (u, v), bank (u >> 2) & 7, bank address {u[5], v, u[1:0]}
   * - 0x8000 to 0x87FF
     - dark map
     - RW
     - Word e >> 1 for entry e = 256w + 16j + i, even i in bits [15:0]
   * - 0x8800 to 0x8FFF
     - flat map
     - RW
     - As the dark map, gain in unsigned Q2.14
   * - 0xA000 to 0xAFFF
     - window buffers
     - RO
     - Word q: bank q[1:0], bank address q[9:2] = {half, w, j, h}

An unmapped address, a write to ``ID``, ``FRAME_COUNT`` or the window buffers, and every other read-only
access that writes are answered with SLVERR. The write is then ignored, and a read returns 0.

3 Result Beats
==============

A fitted frame gives eight beats on ``res_data``, two per window, windows 0 to 3 in order. Their fields
are given below.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Bits
     - Beat 0
     - Beat 1
   * - [63:56]
     - Frame number, modulo 256, 0 for the first fitted frame after reset
     - Frame number
   * - [55:54]
     - Window
     - Window
   * - [53]
     - 0
     - 1
   * - [52:48]
     - Flags {overflow, singular, incomplete, lost, converged}
     - Flags
   * - [47:24]
     - F, peak amplitude (signed Q.6 counts)
     - [47:32] X, [31:16] Y (signed Q.10 pixels, window coordinates)
   * - [23:0]
     - B, background (signed Q.6 counts)
     - [15:12] iterations applied (0 to 8), [11:9] 0, [8:0] valid pixels N (0 to 256)

The flags are defined below.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Flag
     - Set when
   * - converged
     - The window is not lost and the eighth position step was below 1/64 pixel in X and Y
   * - lost
     - A solve of the frame was singular, or its estimate left the window (X or Y outside 0 to 16 pixels)
       or had F of 0 or less. The reported estimate is the last one inside the window, and the window
       starts its next frame from its start registers
   * - incomplete
     - Fewer than 256 pixels of the window arrived inside the frame (frame edge, ``FRAME_SIZE`` clipping or
       a short line). A dropped half row sets overflow, not incomplete
   * - singular
     - The solve that made the window lost had a pivot below 2^-12 of its scaled diagonal
   * - overflow
     - A half row of the window was dropped because the capture queue was full

The port follows the AXI-Stream rules: ``res_data`` and ``res_valid`` hold while ``res_valid`` is high and
``res_ready`` low. Up to two frames wait in the queue. A frame whose results find fewer than eight free
entries is dropped whole, sets ``STATUS.result_drop`` and still counts in the frame numbers.

4 Requests That Meet
====================

Where two requests can meet on one address or resource, the outcome is fixed as listed below, or the order
is stated to be free.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - AXI write and read both held in the same cycle
     - The write is executed first, and the read returns the written value when both name the same
       register
   * - AXI read of the window buffers while the correction writes them
     - The correction write goes first, and the read waits one core cycle (128 cycles after a lone pixel
       reset, while the current buffer half is cleared)
   * - AXI write to a PSF or map word that port 1 reads in the same cycle
     - The write is held for one core cycle and then performed once, so the read returns the old word
   * - PSF or map word written during a frame
     - The frame is corrected or fitted with the old or the new word. The order is free, and software
       that needs a defined result writes tables between frames
   * - ``CTRL``, ``FRAME_SIZE`` or ``WIN_ORIGIN`` written near a frame start
     - Counted from the ``axi_aclk`` rising edge at which ``bvalid`` of the write is first high to the
       ``pix_clk`` rising edge that takes the frame start beat, a write 1 us or more before takes effect
       at that frame, and a write less than 0.05 us before takes effect one frame later. Between the two
       the order is free
   * - ``START_*`` or ``WIN_ORIGIN`` of a window written during a fit
     - The window's next fit starts from the start registers. The fit in progress is not changed
   * - Clear of a sticky ``STATUS`` bit in the cycle of a new event
     - The bit stays set
   * - A window buffer half handed to capture while the previous fit still reads it
     - Never happens: capture of the next frame waits in the FIFO until the fit releases the half, and a
       frame start that finds two frames pending skips the new frame and sets ``STATUS.fifo_overflow``

5 Resets
========

Both resets are active low and asserted asynchronously, and each must be held for at least 320 ns
(16 ``pix_clk`` cycles). A reset of one domain alone is handled as follows.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Outcome
   * - ``pix_rst_n``
     - The frame being captured and the FIFO contents are discarded, and ``STATUS.pix_reset_seen`` is set.
       ``pix_out_side[0]`` is low from the assertion until the fourth ``pix_clk`` edge after the release,
       so the first input beat that passes is the one taken at the third edge. The data bits keep
       moving. A frame already handed to the fit is fitted and reported. A frame that starts less than
       0.2 us after the release may be lost; capture resumes with the first frame that starts later
   * - ``core_rst_n``
     - The registers return to their reset values (``CTRL.enable`` is 0), the fit in progress and the
       queued results are lost, and frame numbers restart at 0. No AXI channel and no result transfer is
       accepted until the reset has been released through its synchronizers: ``awready``, ``wready``
       and ``arready`` rise at the third ``axi_aclk`` rising edge after the release, so the first
       transfer is accepted at the fourth. ``axi_aclk`` stops during the reset, with no rising edge
       after the third ``core_clk`` rising edge that follows the assertion, and its periods can only be
       lengthened. The pixel side clears its capture state, and the pass-through continues
