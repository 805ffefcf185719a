==================================
fgs_tracker Guide-Star Tracker Plan
==================================

1 Design
========

The guide-star tracker ``fgs_tracker`` is one flat block of the fine guidance sensor ASIC. It is built on
sky130 with the ``sky130_fd_sc_hd`` cells and 14 of the kit's dual-port SRAM macros, and it is signed off at
105 MHz at the slow corner (``ss_100C_1v60``) under a long-life setup, because the chip is qualified for a
15-year mission and closes at end of life.

The block taps the detector's pixel bus for four 16x16 guide windows. Each window pixel is corrected for
dark signal and gain, and the corrected windows are double-buffered. After the last window pixel of a frame
an array of ``LANES`` Jacobian-accumulate lanes fits a point-spread function (PSF) model to each window by
Gauss-Newton iteration, eight iterations per window, with the four windows interleaved. Flux, position and
background of the four stars leave on a 64-bit valid/ready result port. Tables are loaded over AXI4-Lite.
The pixel bus itself passes through the block with exactly two pixel-clock register stages.

``LANES`` is the only sizing parameter. The program accepts 2 to 5, but only 4 and 5 meet the cycle budget
of section 7. The value is set from the first synthesis (section 8).

2 Data Flow
===========

Pixels travel west to east, and the units are placed in that order. The following table lists the units
with their clocks and storage.

.. list-table::
   :header-rows: 1
   :widths: 16 12 52 20

   * - Unit
     - Clock
     - Function
     - Storage
   * - ``pix_pass``
     - pix
     - Two register stages on all 136 bus bits, stage 1 at the west edge and stage 2 at the east edge
     - 272 flops
   * - ``win_capture``
     - pix
     - Line and column count, window hit test, aligned half-row extraction at any column, frame clipping,
       fit start rule
     - origins, frame size
   * - ``pix_fifo``
     - pix to core
     - Asynchronous FIFO of half rows and frame markers, Gray pointers
     - 16 entries
   * - ``pix_correct``
     - core
     - Dark subtraction, flat gain, saturation, writes to the window buffers
     - ``dark_map``, ``flat_map``
   * - ``win_buffer``
     - core
     - Double-buffered corrected windows, valid counts, the feeder that issues ``LANES`` pixels a cycle
     - ``win_buf0`` to ``win_buf3``
   * - ``psf_table``
     - core
     - Eight PSF banks, sample range check, address and data rotation between banks and lanes
     - ``psf_bank0`` to ``psf_bank7``
   * - ``jac_lane``
     - core
     - PSF interpolation, model, residual, Jacobian row and its products, one per lane
     - pipeline
   * - ``normal_acc``
     - core
     - Lane sum trees and the 14 normal-equation sums of a pass
     - 48-bit sums
   * - ``nls_solver``
     - core
     - Two instances taking the passes in turn: scaling, LDL\ :sup:`T` solve, estimate update and tests
     - own copy of the sums
   * - ``track_ctrl``
     - core
     - Frame start, pass schedule, estimates of the four windows, flags, buffer swap
     - estimates
   * - ``result_out``
     - core
     - Result beats and a queue of two frames
     - 16 x 64 bits
   * - ``axi_regs``
     - axi
     - AXI4-Lite slave, registers and table access
     - registers
   * - ``clk_rst``
     - all
     - AXI clock divider and its forwarded output, reset synchronizers and scan bypasses
     -

SRAMs, clock gates and synchronizers are instantiated only through the wrappers ``sram_512x32``,
``sram_256x32``, ``clock_gate``, ``sync_2ff`` and ``reset_sync``.
