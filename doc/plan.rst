===================================
fgs_tracker Guide-Star Tracker Plan
===================================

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
of section 5.8. The value is set from the first synthesis (section 8).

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

3 Front End
===========

3.1 Design
----------

The front end takes the window pixels off the pixel bus, corrects them and
writes them into the window buffers, and it serves the AXI4-Lite port. The
pixel bus passes through ``pix_pass``. ``win_capture`` taps its first stage,
cuts the four windows into aligned half rows of eight pixels and writes them,
followed by an end-of-frame marker, into ``pix_fifo``. On the core side
``pix_correct`` reads the FIFO, corrects each pixel with its dark level and
flat gain from ``dark_map`` and ``flat_map``, and writes the half row into
the window buffers. ``axi_regs`` holds the registers and reaches the tables
through port 0 of the macros. ``clk_rst`` divides the AXI clock and
synchronizes the resets.

The units, their clocks and their storage are listed below.

=============== ============ ====================================== ==============
Unit            Clock        Function                               Storage
=============== ============ ====================================== ==============
``pix_pass``    pix          two stages on all 136 bus bits         272 flops
``win_capture`` pix          hit test, half rows, frame end         8 half-row
                                                                    slots
``pix_fifo``    pix to core  asynchronous FIFO                      16 x 140 flops
``pix_correct`` core         dark and flat correction               two 512x32
``axi_regs``    axi, core    AXI4-Lite slave, table access          registers
``clk_rst``     all          AXI clock, resets, crossing clears
=============== ============ ====================================== ==============

3.2 Pixel Pass-Through
----------------------

Every bus bit passes through exactly two ``pix_clk`` registers, so
``pix_out_*`` equals ``pix_in_*`` two cycles earlier. Stage 1 is placed at
the west pins and stage 2 at the east pins. Only the valid bit (bit 0 of the
sideband) is reset. It is low from the assertion of ``pix_rst_n`` until the
fourth ``pix_clk`` edge after its release, because the release first passes
the two flops of the reset synchronizer. The first input beat that passes is
the one taken at the third edge. The data bits keep moving during that time.

3.3 Window Capture
------------------

3.3.1 Position
~~~~~~~~~~~~~~

``win_capture`` registers the stage 1 beat once more and counts on valid
beats only. A beat with the frame start bit also counts as a line start.
The column counter gives the beat index within the line (the beat holds
frame columns 8b to 8b+7) and the line counter the line index within the
frame. Both saturate (at 1023 beats and 8191 lines), so an overlong line or
frame never wraps back into a window. Beats before the first frame start
after a reset are ignored.

3.3.2 Geometry
~~~~~~~~~~~~~~

The geometry of a frame is fixed at its frame start from the configuration
set last received (section 3.3.6). For window w with origin (x0, y0) and a
frame size (W, H) the following values are derived. A size of 0 means that
the dimension is not clipped.

=============== ================================================================
Value           Definition
=============== ================================================================
offset o        x0 mod 8
clip(h)         valid pixels of half h, ``clamp(W - x0 - 8h, 0, 8)``, or 8 if W = 0
last row        ``min(15, H - 1 - y0)``, or 15 if H = 0
last half       1 if W = 0 or ``W - x0 > 8``, else 0
outside         ``x0 >= W`` (W not 0) or ``y0 >= H`` (H not 0)
=============== ================================================================

A window row j is captured on line y0 + j for j up to the last row. Half h
of the row starts on beat ``(x0 >> 3) + h`` if clip(h) is not 0.

3.3.3 Half rows
~~~~~~~~~~~~~~~

The beat is rotated by o, so slot s of the rotated beat holds the pixel of
window column 8h + s for the half row that starts on this beat. If all valid
pixels of the half row are in this beat (clip(h) is at most 8 - o, which
always holds for o = 0) the half row is complete at once. Otherwise slots 0
to 7 - o are held and the half row completes on the next valid beat, which
supplies slots 8 - o to 7. If a line start comes first, the line has ended
and the held part is written alone with count 8 - o. Slots at or beyond the
count are written as 0. A beat can thus complete two half rows of one
window, one held from the beat before and one that fits in this beat.

Each half row is built in one of three capture slots of its window, the
lowest free one, taken on the beat on which the half row starts. A held half
row stays open in its slot until it completes or a line start closes it.
Closed slots of all windows are written into the FIFO one per ``pix_clk``
cycle, lowest window first. A half row that starts while all three slots of
its window are taken is dropped and sets the window's overflow flag. Half
rows of a frame never follow its end marker, while the next frame's half rows
may wait in the slots behind it.

The slots absorb four windows that complete half rows on the same beats,
also when a line or frame start closes a held part just before a row that
completes both of its halves, which gives a window three half rows on three
consecutive beats.
The sustained rate is set by ``pix_correct``, which takes a half row every
four core cycles (38 ns, about two ``pix_clk`` cycles). Eight half rows per
line (four windows on the same rows) therefore need at least 16 ``pix_clk``
cycles per line, blanking included. Denser traffic fills the FIFO and ends in
dropped half rows, which are always flagged.

3.3.4 Frame end
~~~~~~~~~~~~~~~

A window is done when its last half row (last row, last half) has been
written or dropped, or at once if it is outside. The end marker of a frame is
queued when all four windows are done, or at the next frame start, whichever
comes first. Its flags are given in the table below.

============== ================================================================
Flag           Set when
============== ================================================================
incomplete     fewer than 32 half rows with 8 valid pixels arrived, dropped
               ones included
overflow       at least one half row of the window was dropped
============== ================================================================

A frame start that finds the marker of the frame before last still queued
skips the new frame. It is neither captured nor marked, and only the sticky
``STATUS.fifo_overflow`` bit records it. A frame that starts while
``CTRL.enable`` was 0 in its configuration is not captured and has no marker.
A frame whose four windows are all outside is marked at its frame start and
fitted with every window lost, singular and incomplete, N 0.

3.3.5 Latency
~~~~~~~~~~~~~

A half row that completes on a beat at ``pix_in_`` is written into the FIFO
four ``pix_clk`` cycles later if it found a free slot and the FIFO is not
full. From the last window pixel at ``pix_in_`` to ``frame_ready`` the
simulated latency was 22 to 24 core cycles when the last line held two half
rows, and 45 to 48 core cycles when eight half rows completed on the last two
beats (four windows on the same columns); windows side by side that end on
one line give 33 to 34.

3.3.6 Configuration handshake
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``axi_regs`` offers a copy of ``CTRL.enable``, ``FRAME_SIZE`` and the four
origins in a mailbox that it holds steady from its offer toggle until the
taken toggle returns. The pixel side takes the copy into a shadow set as soon
as the offer is seen, and the shadow becomes the frame's geometry at the next
frame start. A new offer is made after the previous one was taken whenever one
of those registers was written, so the pixel side always holds one consistent
set. Which frame start a register write reaches is given in *fgs_tracker
Interface*, section 4.

3.4 Pixel FIFO
--------------

The FIFO holds 16 entries of 140 bits in flops. Its pointers are 5-bit Gray
codes, each passed through a ``sync_2ff`` and one more flop into the other
domain. The packing of an entry is given below.

=========== ======= ============================================================
Bits        Field   Half row (kind 0)
=========== ======= ============================================================
[139]       kind    0 for a half row, 1 for an end marker
[138]       half    h, window columns 8h to 8h+7
[137:134]   row     j
[133:132]   window  w
[131:128]   count   valid pixels n, 1 to 8, always a prefix
[127:0]     pixels  pixel s (window column 8h+s) in bits [16s+15:16s]
=========== ======= ============================================================

An end marker carries the incomplete flags of windows 3 to 0 in bits [3:0]
and the overflow flags in bits [7:4]. Its other bits are 0.

The write side is full while its own reset or the synchronized core reset is
active, and the read side is empty while its own reset or the synchronized
pixel reset is active.

3.5 Correction
--------------

3.5.1 Arithmetic
~~~~~~~~~~~~~~~~

The corrected value of pixel p with dark entry D and gain G (unsigned Q2.14)
is ``c = min(65535, (max(0, p - D) * G) >> 14)``. Pixels at or beyond the
half row's count are written as 0. The entry of window pixel (i, j) is
``e = 256w + 16j + i``, held in map word ``e >> 1``, even i in bits [15:0].
Half row (w, j, h) reads map words ``{w, j, h, k}`` for k = 0 to 3, one word of
each map per cycle through port 1, so the sequencer issues a half row every
four core cycles.

3.5.2 Pipeline
~~~~~~~~~~~~~~

Each map word carries two pixels through the stages below, counted from the
cycle in which its map address is issued.

======= =================================== ===================================
Cycle   Held in flops                       Formed
======= =================================== ===================================
0       entry and step                      map address on port 1 of both maps
1       pixel pair                          macro read, data after falling edge
2       map words in the wrapper flops      ``p - D``, clamped at 0
3       ``p - D`` and G                     products with the 4-bit digits of G
4       four products per pixel             sum, shift by 14, saturation, mask
5       half row, address and count         ``wr_en`` after the fourth word
======= =================================== ===================================

A marker passes the same stages as a token one cycle behind the last half
row, so ``frame_ready`` follows the last write of the frame. The sequencer
does not take another FIFO entry until the marker has left the pipeline.

3.5.3 Window buffer writes
~~~~~~~~~~~~~~~~~~~~~~~~~~

``pix_correct`` writes one corrected half row into ``win_buffer``. All four
banks are written in the same cycle at one word address, together with the
half row's valid count. The signals below are valid in the cycle in which
``wr_en`` is high.

=============== ===== =========================================================
Signal          Bits  Meaning
=============== ===== =========================================================
``wr_en``       1     write strobe, one core cycle per half row
``wr_addr``     8     ``{half, w[1:0], j[3:0], h}``, the bank word address
``wr_data``     128   bank k in bits [32k+31:32k], window column 8h+k in the
                      low half word and 8h+k+4 in the high half word
``wr_count``    4     valid pixels n (0 to 8) of the half row
=============== ===== =========================================================

A half row is written at most once every four core cycles, so an AXI read of
the window buffers waits at most one cycle behind it in normal operation.

3.5.4 Buffer halves
~~~~~~~~~~~~~~~~~~~

Frames are handed to ``track_ctrl`` with a strobe. Both buffer halves are
free after a core reset, and capture starts in half 0. After ``frame_ready``
the next frame is written into the other half as soon as that half is free,
and the FIFO holds the next frame's half rows until then. A half is free
again when ``release_en`` names it, and ``win_buffer`` clears its counts on
the same strobe. The hand-over signals are listed below.

===================== ===== ==================================================
Signal                Bits  Meaning
===================== ===== ==================================================
``frame_ready``       1     strobe, the frame in ``frame_half`` is complete
``frame_half``        1     buffer half that holds the frame
``frame_incomplete``  4     per window, fewer than 256 pixels arrived
``frame_overflow``    4     per window, a half row was dropped
``release_en``        1     strobe from ``track_ctrl``, half ``release_half``
                            is free
``release_half``      1     buffer half being released
===================== ===== ==================================================

``frame_ready`` is never raised for a half that has not been released since
its previous ``frame_ready``.

3.6 AXI Slave
-------------

3.6.1 Transfers
~~~~~~~~~~~~~~~

``axi_regs`` holds one write (address and data, which may arrive in either
order) and one read at a time. A channel is ready again after the response of
its transfer has been accepted. Transfers are executed one at a time. When a
complete write and a read are both held, the write is executed first. Address
bits [1:0] are ignored. ``bvalid`` or ``rvalid`` of a register transfer rises
at the second ``axi_aclk`` rising edge after the edge of the last request
handshake, so the master can take the response at the third; for a table
transfer it rises at the fourth edge or later.

An unmapped address, or a write to a read-only register or to the window
buffers, is answered with SLVERR. The write is then ignored and a read
returns 0. Byte strobes apply to registers and tables alike.

3.6.2 Table access
~~~~~~~~~~~~~~~~~~

Table transfers go through port 0 of the macros, which run on ``core_clk``.
The request is held by ``axi_clk`` flops for at least two core cycles, and a
core flop lets exactly one core cycle of it through to the macro, so a write
is never performed twice. Read data is taken two core cycles after the
accepted cycle. Each table unit has a port of the same form.

================ ====== =======================================================
Signal           Bits   Meaning
================ ====== =======================================================
``*_en``         1      request, held until accepted
``tbl_we``       1      write (never on the window buffers)
``tbl_wmask``    4      byte enables of a write
``tbl_index``    12     word index: PSF word n, map word with bit 9 set for the
                        flat map, or window buffer word q (bits [9:0])
``tbl_wdata``    32     write data
``*_hold``       1      the request is not accepted in this cycle
``*_rdata``      32     read data, two cycles after the accepting cycle
================ ====== =======================================================

A request is held for a cycle in two cases. A table write to the word that
port 1 reads in the same cycle waits one cycle, because the macro's read
result would be undefined. A window buffer read waits while ``pix_correct``
writes the buffers. A map or PSF word written during a frame may give that
frame the old or the new value, and the order is free.

3.6.3 Status and pulses
~~~~~~~~~~~~~~~~~~~~~~~

``STATUS.fifo_overflow`` is set by a toggle from the pixel side, sent for
every dropped half row and every skipped frame, that passes a ``sync_2ff``
and one more flop. ``STATUS.pix_reset_seen`` is set in every
``axi_aclk`` cycle in which the synchronized pixel reset is active.
``STATUS.result_drop`` is set by the core strobe, held in a core flop until
the next ``axi_clk`` edge. A write of 1 clears a sticky bit. When a clear and
a new event fall in the same cycle, the bit stays set. A write to
``WIN_ORIGIN``, ``START_XY``, ``START_F`` or ``START_B`` of window w raises
``restart[w]`` for exactly one core cycle.

3.7 Clocks and Resets
---------------------

3.7.1 AXI clock
~~~~~~~~~~~~~~~

``axi_clk`` is ``core_clk`` through ``clock_gate``, enabled in every second
cycle by the flop ``axi_div_en``. ``axi_aclk`` is ``axi_clk`` forwarded to
the port. The divider has no reset. A copy of ``core_rst_n`` through a
``sync_2ff`` holds the enable low while the reset is seen, so the clock stops
during a core reset and a period can only be lengthened. ``axi_tick`` (the
value of ``axi_div_en``) is high in the core cycle whose closing edge is also
an ``axi_clk`` edge. In shift mode ``scan_en`` opens the gate.

3.7.2 Synchronizers and clears
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each domain has a ``reset_sync`` with asynchronous assertion and release
after two edges of its clock. In scan mode its output is the raw reset.
Every crossing (the FIFO, the configuration mailbox and the status toggle) is
cleared by either reset. The own domain's reset clears it asynchronously, and
the other domain's reset arrives through a ``sync_2ff`` (both edges
synchronized) and clears it synchronously. A pointer or toggle from the other
side passes one flop more than that clear, so a value changed by the other
reset never arrives before the clear that goes with it. The clears are listed
below.

=================== ========== ================================================
Signal              Clock      Clears
=================== ========== ================================================
``pix_rst_core_n``  core       FIFO read side, ``pix_correct`` pipeline
``pix_rst_axi_n``   axi        mailbox (offered again), overflow detector
``core_rst_pix_n``  pix        FIFO write side, ``win_capture`` state
=================== ========== ================================================

3.7.3 Reset behaviour
~~~~~~~~~~~~~~~~~~~~~

The outcome of each reset is given below. Both resets together act as their
union.

=============== ===============================================================
Reset           Outcome
=============== ===============================================================
``pix_rst_n``   The frame being captured is discarded, with no marker and no
alone           ``frame_ready``. FIFO entries not yet read are dropped.
                ``pix_correct`` stops its pipeline and, if it has written
                into its current half, writes all 128 words of that half with
                zero data and zero counts (128 core cycles), during which AXI
                reads of the window buffers wait. ``STATUS.pix_reset_seen``
                is set. The configuration is offered again. A frame that
                starts less than 0.2 us after the release may be lost, and
                capture resumes with the first frame that starts later. A
                frame already handed to ``track_ctrl`` is not affected.
``core_rst_n``  All AXI channels and the result port are idle, and the
alone           registers return to their reset values, so ``CTRL.enable`` is
                0. The pixel side clears its capture state and FIFO write
                side. The pass-through continues.
=============== ===============================================================

After ``core_rst_n`` is released, ``awready``, ``wready`` and ``arready`` rise
at the third ``axi_aclk`` rising edge (about nine core cycles), so the first
transfer is accepted at the fourth. After ``pix_rst_n`` is
released ``pix_out_side[0]`` follows the input from the fourth ``pix_clk``
edge (section 3.2).

3.7.4 Minimum reset length
~~~~~~~~~~~~~~~~~~~~~~~~~~

Both resets must be held for at least 16 ``pix_clk`` cycles (320 ns). A
reset must be seen by every synchronizer that carries it, and each clear must
stay active until the values changed by the reset have passed the other
side's synchronizer and extra flop. The longest chain is that of the slower
clocks (``pix_clk`` 20 ns, ``axi_clk`` 19.05 ns), derived below.

============================================= ====== ========
Step                                          Cycles Time
============================================= ====== ========
clear asserted (two flops, one more if the    3      60 ns
reset meets an edge)
pointer or toggle through two flops and one   3      60 ns
more
one edge with both settled                    1      20 ns
============================================= ====== ========

That is 140 ns, so 320 ns leaves more than a factor of two. The clear is
released two or three cycles after the reset, never before, so no part of
the reset time is lost on release. The core side needs 3 + 3 + 1 core cycles
(67 ns), and the divider clear two core cycles.

3.8 Wrappers
------------

``sram_512x32`` and ``sram_256x32`` hold the kit macro as instance
``macro`` with both clocks on ``clk`` and active-high enables. Each read port
has 32 flops in the wrapper that load only at the rising edge after a read,
because the macro's output is valid from after the falling edge until just
after the next rising edge. Data of an address presented before edge N is in
the flops after edge N+1 and holds until the next read of that port. The
read enable flops have no reset, and the data flops hold unknown values until
the first read.

``clock_gate`` holds a ``sky130_fd_sc_hd__sdlclkp_2`` (``GATE`` = enable,
``SCE`` = test enable). ``sync_2ff`` has a width, an optional asynchronous
reset and a reset value. ``reset_sync`` is described in section 3.7.2.

3.9 Verification
----------------

Four unit benches in ``tests/unit`` check the front end. ``tests/unit/run_core.sh``
builds and runs them in Verilator and, with ``UNIT_SIM=tools/unit_sim.sh``, in
the simulator, and ``make unit`` runs them with every other unit bench. Each
ends with ``BENCH PASS`` or stops on the first error.

=================== ============================================================
Bench               Checks
=================== ============================================================
``win_capture_tb``  every half row of 173 random frames against a reference
                    (origins at every alignment, shared columns, clipped and
                    short frames), marker flags and order, the fit start rule,
                    and flagged drops under back-pressure
``pix_fifo_tb``     order and content of 50,000 words through 400 lone and
                    joint resets of minimum length, with the crossing clears
                    resolving one cycle late at random
``pix_correct_tb``  corrected values and write addresses of 800 half rows,
                    markers and halves, and about 640 map writes aimed at the
                    word being read (each held once and performed once)
``frontend_tb``     the units together, the AXI register map, access errors,
                    byte strobes, restart pulses, table transfers with holds,
                    27 frames through correction, window buffer read-back,
                    a pixel reset in mid-frame, FIFO overflow, a core reset,
                    and known control outputs after a minimum reset
=================== ============================================================

Each bench was shown to fail on a deliberately broken copy of its unit. The
benches do not cover ``scan_mode``, the skipped-frame case of section 3.3.4, or
a core reset during an AXI transfer.

4 Fit Arithmetic
================

4.1 Design
----------

Each pass over a 16 x 16 window evaluates the PSF model at the window's
current estimate, forms the Gauss-Newton normal equations for flux,
position and background, and solves them for one update of the estimate.
The lanes (``jac_lane``) compute one pixel's Jacobian row and its products,
``normal_acc`` sums them over the pass, and ``nls_solver`` scales the sums,
factors the 4 x 4 system as LDL^T and updates the estimate.

Every value below is a two's complement integer. ``a >>> n`` is an
arithmetic right shift, so it rounds toward minus infinity (floor), and a
negative ``n`` means a left shift by ``-n``. ``sat(v, n)`` clamps ``v`` to
the signed n-bit range, and ``clamp(v, lo, hi)`` to ``[lo, hi]``. No other
rounding or saturation takes place. The reference model (``model/fit.py``)
implements exactly this definition.

4.2 Operands
------------

The estimate of a window is held in the following fields.

======== ======= ========== ==================================
Field    Bits    Format     Meaning
======== ======= ========== ==================================
F        24      Q.6        peak amplitude in counts
X        16      Q.10       column of the star, in pixels
Y        16      Q.10       row of the star, in pixels
B        24      Q.6        background in counts
======== ======= ========== ==================================

The packed estimate is ``{8'b0, B, Y, X, F}`` (88 bits, F in bits
[23:0]). Pixel ``i`` of a window row lies at coordinate ``i``.

A PSF word holds three fields.

======== ======= ========== =============================================
Field    Bits    Format     Meaning
======== ======= ========== =============================================
P        [31:20] unsigned   PSF value, ``p = P / 4096``
DX       [19:10] signed     derivative by the star column, ``DX / 256`` per pixel
DY       [9:0]   signed     derivative by the star row, ``DY / 256`` per pixel
======== ======= ========== =============================================

4.3 PSF Addressing
------------------

Window pixel (i, j) reads sample (u, v) of the 64 x 64 table, word
``v * 64 + u``, where

::

   u = 32 + 4*i - (X >>> 8)
   v = 32 + 4*j - (Y >>> 8)

The sample is in range when ``0 <= u <= 63`` and ``0 <= v <= 63``. Out of
range, the word is taken as 0, so P, DX and DY are all 0 while the pixel
still counts in the sums. The sample fractions are common to the whole pass:
``fx = X & 255`` and ``fy = Y & 255``.

4.4 Lane
--------

A lane takes one pixel value ``c`` (16 bits, unsigned), its valid bit, the
PSF word, ``fx``, ``fy``, F and B, and computes the following values.

::

   pi = P + ((fx*DX + fy*DY) >>> 6)        14 bits signed
   Fl = F >>> 6                            18 bits signed
   Bl = B >>> 6                            18 bits signed
   J0 = pi
   J1 = sat((Fl*DX) >>> 8, 18)
   J2 = sat((Fl*DY) >>> 8, 18)
   m  = ((Fl*pi) >>> 12) + Bl
   r  = sat(c - m, 18)

The 14 terms are ``J0*J0, J0*J1, J0*J2, J0, J1*J1, J1*J2, J1, J2*J2, J2,
1, J0*r, J1*r, J2*r, r``, in the order of the sums in section 4.5. A pixel
whose valid bit is 0 gives 14 zero terms. Every product is exact, and its
operands are at most 18 bits wide.

The terms are the Jacobian of the model ``m = F*p + B`` scaled by 4096 in
the flux column, so the flux unknown of the system is ``dF / 4096`` in
counts. The other unknowns are in pixels and counts.

4.5 Sums
--------

``normal_acc`` adds each term over the valid pixels of a pass into a 48-bit
signed sum. The sums are packed as ``{b3, b2, b1, b0, A33, A23, A22, A13,
A12, A11, A03, A02, A01, A00}`` with A00 in bits [47:0]. ``Aij`` is the
sum of ``Ji*Jj`` (with J3 = 1) and ``bi`` the sum of ``Ji*r``, so A33 is
the count of valid pixels. The largest term magnitude is 2^34 (J1*J1 and
J1*r), so 256 pixels stay below 2^42 and no sum can wrap.

4.6 Solver
----------

4.6.1 Scaling
~~~~~~~~~~~~~

Each unknown k gets its own exponent from its diagonal sum, and the right
hand side gets one exponent of its own. Here ``nb(v)`` is the bit length of
``v`` for ``v >= 0`` and of ``-v - 1`` otherwise, so that ``v`` lies in
``[-2^nb, 2^nb)``.

::

   s[k]   = (nb(A[k][k]) - 21) >>> 1                  -11 .. 13
   a[i][j] = A[i][j] >>> (s[i] + s[j])                24 bits, Q22
   t      = max over k of (nb(b[k]) - s[k]) - 16
   c[k]   = b[k] >>> (s[k] + t)                       17 bits, Q16

The diagonal mantissas ``a[k][k]`` lie in ``[2^20, 2^22)`` unless the sum is
0. Because ``|A[i][j]|^2 <= A[i][i] * A[j][j]`` holds exactly for the
integer sums, every ``a[i][j]`` lies in ``[-2^22, 2^22)``, so no saturation
is needed. Every ``c[k]`` lies in ``[-2^16, 2^16)``. The real system is
``C x = c`` with ``C = a / 2^22`` and ``c`` read as Q16.

4.6.2 Formats
~~~~~~~~~~~~~

The solver works on 24-bit signed words in three formats.

=================== ========= ===========================================
Quantity            Format    Notes
=================== ========= ===========================================
a, w, D             Q22       matrix entries, partial sums and pivots
L                   Q17       unit lower triangle below the diagonal
c, z, y, x          Q16       right-hand side and solution, in place
reciprocal ``R``    mantissa  ``1/D = R * 2^-h`` with ``R`` in [2^22, 2^23)
=================== ========= ===========================================

Every result of the solver passes through one of two operations:

::

   scale(p, q, n) = sat((p*q) >>> n, 24)
   msub(v, l, q)  = sat(v - ((l*q) >>> 17), 24)

4.6.3 Reciprocal and Pivot Threshold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A pivot ``D`` below ``2^10`` (``2^-12`` of the scaled diagonal, zero and
negative values included) marks the system singular. Otherwise

::

   h  = bit length of D                         11 .. 23
   Dn = D << (23 - h)                           [2^22, 2^23)
   R  = min(2^23 - 1, floor(2^45 / Dn))

The clamp acts only at ``Dn = 2^22``.

4.6.4 Factorization
~~~~~~~~~~~~~~~~~~~

``w`` starts as the lower triangle of ``a`` (``w[i][j] = a[j][i]`` for
``i >= j``). For each column ``j`` from 0 to 3:

1. ``w[j][j] = msub(w[j][j], L[j][k], w[j][k])`` for k = 0 .. j-1, in that
   order. The result is the pivot ``D[j]``.
2. If ``D[j] < 2^10`` the system is singular and the solve stops.
3. ``R[j], h[j]`` from section 4.6.3.
4. For each ``i`` from j+1 to 3, ``w[i][j] = msub(w[i][j], L[i][k],
   w[j][k])`` for k = 0 .. j-1 in that order, then
   ``L[i][j] = scale(w[i][j], R[j], h[j] + 5)``.

Only the order of the updates into each destination is fixed, so the
hardware may interleave destinations freely.

4.6.5 Solve
~~~~~~~~~~~

::

   z[i] = msub(z[i], L[i][k], z[k])      z = c; i = 1..3, k = 0..i-1 ascending
   x[i] = scale(z[i], R[i], h[i])        i = 0..3
   x[i] = msub(x[i], L[k][i], x[k])      i = 2..0, k = 3..i+1 descending

4.6.6 Update
~~~~~~~~~~~~

The solution in estimate units is ``x[k]`` shifted by its own exponent,
and it is clamped before it is added.

::

   e = (t - s[0] - 4,  t - s[1] - 12,  t - s[2] - 12,  t - s[3] - 16)
   d[k] = clamp(x[k] >>> -e[k], -2^25, 2^25 - 1)
   dX = clamp(d[1], -1024, 1024)
   dY = clamp(d[2], -1024, 1024)
   F' = sat(F + d[0], 24)
   X' = sat(X + dX, 16)
   Y' = sat(Y + dY, 16)
   B' = sat(B + d[3], 24)

The offsets follow from the units: the flux unknown is ``dF / 4096``
counts and F is Q.6 (+18), X and Y are Q.10 (+10), B is Q.6 (+6), and the
solution is ``x / 2^16`` scaled by ``2^(t - 6 - s[k])`` (section 4.6.1).

4.6.7 Outputs
~~~~~~~~~~~~~

The solver reports three flags with the new estimate.

============= ===========================================================
Output        Rule
============= ===========================================================
singular      a pivot fell below ``2^10``. The estimate is returned unchanged
outside       the returned F is 0 or less, or X or Y lies outside
              ``[0, 16384)`` (0 to 16 pixels)
small_step    not singular, ``|dX| < 16`` and ``|dY| < 16`` (1/64 pixel)
============= ===========================================================

The last-iteration input (``in_last_iter``) does not change the arithmetic,
and the solver does not read it.

4.7 Window Fit
--------------

A window is fitted in 8 iterations. Each pass computes the sums at the
current estimate, and the solver's result is written back unless it is
singular or outside. In that case the window is lost for the frame, its
estimate stays at the last written value, and the later results of its
passes are ignored. The window flags follow from that.

============= ===========================================================
Flag          Rule
============= ===========================================================
lost          a solve of the frame was singular or outside
singular      the solve that made the window lost was singular
converged     not lost, and small_step on the 8th iteration
iterations    number of estimates written back (0 to 8)
============= ===========================================================

4.8 Accuracy
------------

The model was run on 200 noise-free stars with a Gaussian PSF of sigma 1
pixel, 300 to 50,000 counts, positions from 1 to 15 pixels and starts up
to 1.5 pixels off with a flux of 1,000 counts. 198 fits converged, all
within 0.016 pixel of the true position. The other two started within half
a pixel of the window edge, stepped out of the window in the first
iteration and were flagged lost. The step is exact to about 1e-4 of its
largest scaled component on well-conditioned systems. Systems with a
condition number above about 1000 (a star mostly outside the valid
pixels) lose up to a few percent of the step, which slows convergence but
does not move its end point, because the sums themselves are exact.

The scaled flux column cannot see the six fraction bits of F and B, since
the lane uses ``F >>> 6`` and ``B >>> 6``. Those bits therefore wander
within one count between iterations, and only X and Y enter the converged
test.

4.9 Implementation
------------------

4.9.1 Lane
~~~~~~~~~~

``jac_lane`` has a fixed latency of 5 cycles (``LANE_LATENCY``). Inputs
taken in cycle 0 give terms in cycle 5, and a lane accepts a pixel every
cycle. The following table gives its stages.

======= ==============================================================
Stage   Work
======= ==============================================================
0       input registers, ``Fl`` and ``Bl`` taken from F and B
1       ``pi``, ``J1``, ``J2`` (18 x 10 products with saturation),
        ``c - Bl``
2       ``Fl * pi``
3       ``r``; J0, J1, J2 and r forced to 0 for a masked pixel
4       the nine products and the linear terms
======= ==============================================================

A register of stage 0 or stage 3 that feeds more than one multiplier has
one copy for each of them, so that no register bit drives two multiplier
arrays: ``Fl`` and the two slopes in stage 0, and J0, J1, J2 and r in stage
3, one copy of each for every product that reads it. The copies hold equal
values, and the terms are as above. With one register for all products, a
bit of J2 drove four multipliers through 2.2 ns of buffers at the slow
corner, and the routed layout missed setup at 82 endpoints of the lanes and
elsewhere (record R14), against 8 with the copies (record R15).

The port ``terms`` (504 bits) holds the 14 terms in sum order, each
sign-extended to 36 bits, term k in bits ``[36k+35:36k]``.

4.9.2 Accumulators
~~~~~~~~~~~~~~~~~~

``normal_acc`` delays ``acc_first``, ``acc_last`` and ``acc_window`` by
``LANE_LATENCY``, adds the terms of all lanes and the running sum in one
cycle, and copies the total of a pass into a held register when the last
cycle of the pass arrives. ``sums_valid`` is asserted 6 cycles after the
cycle that carries ``acc_last`` at the lane inputs. The held sums stay
unchanged until the next pass ends, at least ``ceil(256 / LANES)`` cycles.

Each sum register is only as wide as the range of its sum over 256 pixels,
and the 48-bit port field is its sign extension. The widths are listed in
the following table.

============================== =====
Sums                           Bits
============================== =====
A00                            35
A01, A02, b0                   39
A03                            22
A11, A12, A22, b1, b2          44
A13, A23, b3                   26
A33                            10
============================== =====

4.9.3 Solver
~~~~~~~~~~~~

``nls_solver`` runs a fixed sequence of 93 cycles. ``start`` is taken only
while ``busy`` is low. ``in_est`` and ``in_window`` are read in the start
cycle, and ``in_sums`` must hold from the start cycle through the 14
cycles after it. ``busy`` is high from the cycle after ``start`` through
the cycle of ``done``, which is asserted for one cycle 93 cycles after
``start``. The estimate and the flags hold from ``done`` until the next
``start``. A new system can start 94 cycles after the previous one, so one
solver takes every second pass at either ``LANES``.

The solver contains a scaling unit (``sum_scaler``), a reciprocal unit
(``recip_unit``), a register file of twenty 24-bit words, one shared
multiplier and an update unit. The multiplier is pipelined in four cycles
(operand read, four 24 x 6 partial products, their sum, then shift,
subtraction and saturation), so a result can be read 4 cycles after its
operation issues. The reciprocal unit normalizes the pivot in one cycle
and retires two quotient bits in each of the next 11, so a reciprocal is
ready 12 cycles after its pivot. The phases are given in the following
table, with cycles counted from ``start``.

============ ============================================================
Cycles       Work
============ ============================================================
0            bit lengths of the diagonal sums
1 to 5       bit lengths of b0 to b3 and the exponent t
1 to 15      one sum scaled a cycle into the register file (A00 first)
3 to 14      reciprocal of pivot 0
15 to 28     column 0 of L, updates by column 0, y0
23 to 44     reciprocal of pivot 1, column 1 of L, its updates, y1
43 to 61     reciprocal of pivot 2, L32, its updates, y2
63 to 90     reciprocal of pivot 3, y3 and the back substitution
78 to 92     updates of B, Y, X and F, each in three cycles
92           flags
93           ``done``
============ ============================================================

The chain of four reciprocals and the dependent products between them sets
the latency. Every update of one register issues at least two cycles after
the previous one, because the base is read one cycle before the result is
written.

4.9.4 Resets
~~~~~~~~~~~~

``rst_n`` clears the control state asynchronously: the valid bits of the
lane pipeline, the delayed pass markers and ``sums_valid`` of the
accumulators, and the sequencer, decoded operations, pipeline valid bits
and output flags of the solver. The datapath registers (operands,
products, sums, register file, reciprocal and estimate) have no reset.
They are loaded before they are read, so after reset every output is
either cleared or qualified by a strobe.

4.9.5 Size
~~~~~~~~~~

The cell counts below come from synthesis of each unit alone at the slow
corner, with every register kept and timing met at 105 MHz with the
long-life derate (1.134). They include registers and exclude buffers that
layout adds.

=============================== ========= =========== ==========
Unit                            Cells     Registers   Instances
=============================== ========= =========== ==========
``jac_lane``                    10,068    720         LANES
``normal_acc`` (LANES = 4)      6,140     987         1
``normal_acc`` (LANES = 5)      6,726     987         1
``nls_solver`` with sub-units   8,953     1,169       2
=============================== ========= =========== ==========

The datapath comes to about 64,300 cells at ``LANES = 4`` and 75,000 at
``LANES = 5``. Repeated runs on the same source differ by about 1%. A lane
is about 12% above the 9,000 cells first planned, because it holds 14
products, and the two solvers are about 19% below their 22,000.

4.10 Verification
-----------------

The model is checked by ``tests/model/test_fit.py``. The unit benches in
``tests/unit`` read vectors that ``tests/unit/fit_vectors.py`` writes from
the model, and ``tests/unit/run_unit.sh`` builds and runs them at
``LANES`` 4 and 5. The following table lists them.

======================= =================================================
Bench                   Checks
======================= =================================================
``datapath_tb``         sums of 120 passes bit for bit (random stars and
                        masks, raw words, saturating extremes), window,
                        the drain latency of 6 and the held sums. Then
                        eight-iteration fits through lanes, accumulators
                        and solver against the model, for stars of 300,
                        50,000 and 5,000 counts, a star leaving the window
                        and a masked window
``nls_solver_tb``       2,000 systems bit for bit (estimate and flags),
                        among them the iterations of the 300 and 50,000
                        count fits, near-singular and singular systems and a
                        power-of-two pivot. The sums are changed after
                        their read window. Latency and start interval are
                        measured
======================= =================================================

5 Core Control
==============

5.1 Design
----------

The core control runs the fit of a captured frame and delivers its results.
``track_ctrl`` starts a fit when ``pix_correct`` hands over a frame, holds the
estimates of the four windows and issues 32 passes back to back. In each
cycle of a pass ``win_buffer`` gives every lane one corrected pixel and its
valid bit, and ``psf_table`` gives it the PSF word of that pixel's sample.
The sums of each pass go to one of the two solvers, and their results are
written back before the window's next pass. After the last result the four
windows are handed to ``result_out``, which formats eight beats and queues
them for the result port. All four units run on ``core_clk`` and are reset
by ``core_rst_sync_n``.

The units and their storage are listed in the following table.

=============== =================================================== ===================
Unit            Function                                            Storage
=============== =================================================== ===================
``track_ctrl``  frame start, pass schedule, estimates, flags,       4 x 88-bit
                solver hand-off, buffer release, frame count        estimates
``win_buffer``  window buffers, half-row valid counts, lane feeder  ``win_buf0`` to
                                                                    ``win_buf3``,
                                                                    256 counts
``psf_table``   PSF banks, sample addressing and range check,       ``psf_bank0`` to
                rotation between banks and lanes                    ``psf_bank7``
``result_out``  result beats and the result queue                   16 x 64 bits
=============== =================================================== ===================

The macros are instantiated inside the units, each through its wrapper, so
their hierarchical names are ``u_win_buffer/win_buf0/macro`` to
``u_win_buffer/win_buf3/macro`` and ``u_psf_table/psf_bank0/macro`` to
``u_psf_table/psf_bank7/macro``. The lanes are instances ``lane[k].u_jac_lane``
of the top, and the solvers are ``solver0`` and ``solver1``.

5.2 Pass Schedule
-----------------

A fit takes 32 passes. Pass k fits window k mod 4 in iteration k div 4. A
pass reads the 256 pixels of its window in raster order (i fastest),
``LANES`` pixels a cycle, so lane k of pass cycle c carries pixel
q = c x ``LANES`` + k with i = q mod 16 and j = q div 16. Pixels q of 256 and
above, in the last cycle at ``LANES`` = 5, are issued as invalid. Passes
follow each other without a gap cycle, and the schedule never waits. A lost
window still gets its passes, with its estimate frozen.

The pass figures for both values of ``LANES`` are given in the following
table.

============================================ ============== ==============
Figure                                       LANES = 4      LANES = 5
============================================ ============== ==============
cycles per pass, ceil(256 / LANES)           64             52
cycles of 32 passes                          2,048          1,664
one solver's interval, two passes            128            104
a window's loop, three passes                192            156
============================================ ============== ==============

Pass k's sums go to ``solver0`` for windows 0 and 2 and to ``solver1`` for
windows 1 and 3, which is solver k mod 2. A solver starts in the cycle of
``sums_valid`` and takes 93 cycles, and it can start again 94 cycles later,
so it is idle again 10 cycles before its next system at ``LANES`` = 5. The
estimate of a window is written in the cycle after its ``done`` and is read
when the next pass of that window is loaded, at the start of that pass.
From the start of pass k the write comes P + 104 cycles later (P is the pass
length), and the load of pass k + 4 comes 4P cycles later, so the loop
holds for 3P of 105 cycles or more. That leaves 51 cycles at ``LANES`` = 5
and 87 at ``LANES`` = 4. Both conditions are checked by assertions in
``track_ctrl``: a solver is never started while busy, and no pass loads an
estimate whose previous solve is still outstanding.

5.3 Frame Control
-----------------

``track_ctrl`` records a frame when ``frame_ready`` arrives, with its buffer
half and its incomplete and overflow flags. A fit starts in the next cycle
if no fit runs, and otherwise when the running fit has handed over its
results. At most one frame waits, because capture writes a frame only into a
half that has been released. A fit reads only its own half, so capture of
the next frame goes on during the fit.

Each fit goes through the states listed below.

=========== ============================================================
State       Action
=========== ============================================================
IDLE        waits for a recorded frame
LOAD        one cycle, after the start values are loaded
FIT         passes and solver results
HANDOFF     the four windows wait until ``result_out`` takes them
=========== ============================================================

At the start of a fit each window takes its start values (``START_F``,
``START_XY``, ``START_B``) when it is due to restart, and otherwise keeps its
final estimate of the previous fit. A window is due to restart after reset,
after a write to its ``WIN_ORIGIN``, ``START_XY``, ``START_F`` or
``START_B`` register (the ``restart`` strobe from ``axi_regs``), and after a
fit in which it was lost. The start values are read when the fit starts, so
a write during a fit applies to the next fit.

When the hand-off ends, the buffer half is released with ``release_en``,
which also clears its valid counts, and ``FRAME_COUNT`` is incremented in
the cycle after the release. ``STATUS.fit_busy`` is high while a frame is
recorded or a fit runs, up to the end of its hand-off. ``CTRL.enable``
gates capture only, so a frame already handed over is always fitted.

5.4 Estimates and Flags
-----------------------

Every solver result of a window that is not lost is written back, unless it
is singular or outside. Such a result makes the window lost for the rest of
the fit, and its estimate stays at the last written value. Results of a lost
window are ignored. The flags and counts that leave with each window are
given in the following table.

=============== ==============================================================
Field           Rule
=============== ==============================================================
converged       the 8th result was written back and had ``out_small_step``
lost            a result of the fit was singular or outside
singular        the result that made the window lost was singular
incomplete      from the frame hand-over of ``pix_correct``
overflow        from the frame hand-over of ``pix_correct``
iterations      number of results written back, 0 to 8
N               valid pixels issued in the window's last pass, 0 to 256
frame number    fits handed over before this one since reset, modulo 256
=============== ==============================================================

N is counted from the lane valid bits, so it equals the sum ``A33`` of every
pass of the window.

5.5 Window Buffer
-----------------

5.5.1 Layout and counts
~~~~~~~~~~~~~~~~~~~~~~~

Bank k (``win_buf0`` to ``win_buf3``) holds the window columns i with
i mod 4 = k. The word address is ``{half, w, j, h}`` (half x 128 + w x 32 +
j x 2 + h, with h = i div 8). The pixel with (i div 4) mod 2 = 0 is in bits
[15:0] and the other in bits [31:16]. A half row is thus one word of each
bank at one address, and ``pix_correct`` writes all four in one cycle.

Each half row has a valid count n of 0 to 8 beside the macros, 256 counts of
4 bits for both halves. Its first n pixels are valid. A count is written with
its half row, cleared for the whole half by ``release_en`` and cleared by
reset. The feeder masks every pixel at or past the count, so pixels of an
unwritten half row are never valid.

5.5.2 Port 0
~~~~~~~~~~~~

Port 0 of every bank carries the writes of ``pix_correct`` and the AXI
read-back of the window buffers (word q at byte address 0xA000 + 4q, bank
q[1:0], address q[9:2]). A write has priority, and an AXI read in the same
cycle is held (``axi_hold``) until the next cycle. Read data is valid two
cycles after the accepted cycle. A read of the half being written during
capture gives the old or the new word, and the order is free.

Port 1 reads only the half being fitted, and ``pix_correct`` writes only a
released half, so a port 0 write never meets a port 1 read of the same word
on the window buffers.

5.5.3 Feeder
~~~~~~~~~~~~

The feeder reads aligned half rows, one word from each bank, into a staging
register of 16 pixels, two half rows in pixel order. Half row r goes into
slot r mod 2. It is read in the first pass cycle that needs one of its
pixels, so its slot is never overwritten while the half row before it is
still in use, and at most one half row is read in any cycle. A pass
therefore takes exactly ceil(256 / ``LANES``) cycles, 52 at ``LANES`` = 5.
Lane k takes staging pixel (q mod 16) through a 16-to-1 selection.

5.6 PSF Table
-------------

5.6.1 Addressing
~~~~~~~~~~~~~~~~

Window pixel (i, j) reads sample u = 32 + 4i - (X >>> 8), v = 32 + 4j -
(Y >>> 8) of the estimate of its pass. PSF word n = 64v + u lies in bank
(u div 4) mod 8 at address ``{u[5], v[5:0], u[1:0]}``. The ``LANES`` pixels
of a cycle are consecutive in i, across a row end too, so they fall in
consecutive banks and the crossbar is a rotation by the bank of lane 0. A
sample outside 0 to 63 in u or v is not read, and its lane gets word 0
(P, DX and DY all 0) while the pixel still counts in the sums.

The sample origin 32 - (X >>> 8) of a pass is registered when the pass
starts. A lane then adds i to bits [5:2] of it, and the carry of that 4-bit
add together with bits [9:6] of the origin tells whether u lies in range.

5.6.2 Port 0
~~~~~~~~~~~~

Port 0 of the banks serves the AXI table port (word n at byte address
0x4000 + 4n). A write to the word that port 1 reads in the same cycle is held
(``table_hold``) for one cycle, because the macro's read result would be
undefined. Port 1 moves to another word of that bank in the next cycle, so a
write is never held twice in a row. Read data is valid two cycles after the
accepted cycle. A table word written during a fit gives that fit the old or
the new word, and the order is free.

5.7 Pipelines
-------------

The generator in ``track_ctrl`` issues one pass cycle per core cycle. Its
cycle reaches the lane inputs 5 cycles later (``FEED_LATENCY``), by the two
paths in the following table. ``track_ctrl`` delays ``acc_first``,
``acc_last``, ``acc_window`` and the pass constants of the lanes (``frac_x``,
``frac_y``, ``flux``, ``background``) by the same 5 cycles.

====== ======================================= ===================================
Cycle  ``win_buffer``                          ``psf_table``
====== ======================================= ===================================
0      read address from the pass cycle        lane sample index and range check
1      port 1 address register                 rotation to the bank addresses
2      macro read                              bank address registers
3      wrapper read flop, staging load         macro read
4      staging register, lane select           wrapper read flop
5      lane pixel and valid                    rotation back, lane PSF word
====== ======================================= ===================================

5.8 Cycle Budget
----------------

The figure ``track_cycles`` counts core cycles from the last window pixel at
``pix_in_`` to the acceptance of the last result beat with ``res_ready``
high. It is the sum of the steps in the following table, where F is the
capture latency from the last window pixel to ``frame_ready`` (22 to 48
cycles, given with the front end) and P the pass length.

============================================== ========= ==========
Step                                           Cycles    From
============================================== ========= ==========
last window pixel to ``frame_ready``           F         front end
``frame_ready`` to the first pass cycle        3         ``track_ctrl``
first to last pass cycle                       32P - 1
last pass cycle to the lane inputs             5         feed pipeline
lane inputs to ``sums_valid``                  6         ``normal_acc``
solve                                          93        ``nls_solver``
write-back, hand-off and first beat written    3         ``track_ctrl``
eight beats through the queue                  9         ``result_out``
============================================== ========= ==========

The core part after ``frame_ready`` is 32P + 118 cycles. The totals are
given in the following table.

====================== =========== ============= ===========
Figure                 LANES = 4   LANES = 5     Limit
====================== =========== ============= ===========
core part              2,166       1,782
total at F = 24        2,190       1,806         2,300
total at F = 48        2,214       1,830         2,300
====================== =========== ============= ===========

The smoke bench measured 2,189 cycles at ``LANES`` = 4 and 1,805 at
``LANES`` = 5, with the last window pixel on a line that holds two half rows
(F = 23). The core part matched the table in simulation to the cycle.

5.9 Result Port
---------------

5.9.1 Beats
~~~~~~~~~~~

A frame gives two beats per window, windows 0 to 3 in order. Their fields
are listed in the following table.

========= =========================== ===========================
Bits      Beat 0                      Beat 1
========= =========================== ===========================
[63:56]   frame number                frame number
[55:54]   window                      window
[53]      0                           1
[52:48]   flags                       flags
[47:24]   F (Q.6)                     [47:32] X, [31:16] Y (Q.10)
[23:0]    B (Q.6)                     [15:12] iterations, [11:9] 0,
                                      [8:0] N
========= =========================== ===========================

The flags are {overflow, singular, incomplete, lost, converged}, converged
in bit 48.

5.9.2 Queue
~~~~~~~~~~~

``result_out`` holds 16 beats: a ring of 14 entries, a skid register and the
output register that drives ``res_data``. When the fit hands over a frame,
the frame is taken whole if at least 8 of the 16 entries are free, and
written in 8 cycles. Otherwise it is dropped whole, and ``result_drop``
sets ``STATUS.result_drop``. Two frames can thus wait on a stalled port,
and the third is dropped. A dropped frame still counts in ``FRAME_COUNT``
and in the frame numbers.

The port follows the AXI-Stream rules. ``res_data`` and ``res_valid`` are
registers, and they hold while ``res_valid`` is high and ``res_ready`` low.
``res_ready`` drives only the enable of the output register, because it
arrives 3.8 ns into the cycle. With ``res_ready`` held high a beat leaves in
every cycle.

5.9.3 Reset
~~~~~~~~~~~

``core_rst_sync_n`` clears the schedule, the flags, the counts, the queue
pointers and the port registers, so ``res_valid`` is low and ``res_data`` is
0 from the assertion of ``core_rst_n`` until a frame has been fitted after
its release. No transfer is accepted during a core reset. A queued frame and
a fit in progress are lost. The estimates, the staging register and the
queue entries have no reset, because each is written before it is read.

5.10 Verification
-----------------

Two benches of the core control are built by ``tests/unit/run_core.sh`` at
``LANES`` 4 and 5, in Verilator and, with ``UNIT_SIM=tools/unit_sim.sh``,
in the simulator. They are listed in the following table.

==================== ===========================================================
Bench                Checks
==================== ===========================================================
``core_ctrl_tb``     the four core units against a behavioural datapath over
                     seven frames: every lane's pixel, valid bit and PSF word in
                     every pass cycle (clipped rows and columns, unwritten half
                     rows, samples beyond every window edge), pass length and
                     order, solver inputs, start-value rules, flags, the beats
                     of every frame, the drop at 7 free entries, back-pressure,
                     window-buffer reads beside the writes, and table writes
                     aimed at the word that port 1 reads
``fgs_smoke_tb``     the top level through one frame with four Gaussian stars:
                     8 beats with the right windows, converged within 0.05
                     pixel, 5% in flux and 5 counts in background, N = 256,
                     ``FRAME_COUNT`` and ``STATUS``, and ``track_cycles``
==================== ===========================================================

Both passed in both simulators at both values of ``LANES``. Deliberate
faults in a copy of the RTL (a bank rotation off by one, a missing first
read of a pass, masks off by one, a feed latency of 6, a capacity of 15 or
17 beats, range checks removed on each edge, the restart after a lost
window removed, and others) each made ``core_ctrl_tb`` fail. The assertions
of section 5.2 fired in a run with a solver latency of 140 cycles at
``LANES`` = 5. Timing was judged only by synthesis of each unit alone at the
slow corner with the long-life derate, before layout.

6 Memories
==========

All 14 macros are the kit's dual-port macros. On the PSF banks and the maps, port 0 (read and write)
serves table loads and AXI read-back, and port 1 (read only) serves the datapath. On the window buffers,
port 0 carries the writes of ``pix_correct`` and AXI read-back, with ``pix_correct`` first. The macros and
their use are listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 36 24 16

   * - Instances
     - Macro
     - Contents
     - Port 1 reader
   * - ``psf_bank0`` to ``psf_bank7``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - PSF samples, bank b holding PSF pixel columns b and b+8
     - ``psf_table``
   * - ``dark_map``, ``flat_map``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - Two 16-bit entries a word, 1,024 entries a map
     - ``pix_correct``
   * - ``win_buf0`` to ``win_buf3``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - Window column i with i mod 4 = k in bank k, two pixels a word, both buffer halves
     - ``win_buffer``

The macro area is 3.61 mm2 (10 x 0.2845 and 4 x 0.1907 mm2). Read data arrives only after the falling clock
edge, so every read port is registered in flops inside its wrapper, placed within 50 um of the ``dout``
pins, and each read has a latency of one cycle. The kit ships only a typical Liberty view of these
macros, so every slack on a path into or out of a macro rests on that view with a 10% derate on top of
the long-life factor, and such figures are estimates.

7 Clocks and Modes
==================

The SDC clock names equal their source ports, and the generated clock is named ``axi_clk``. The clocks are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 40 20 26

   * - Clock
     - Source
     - Frequency
     - Setup and hold uncertainty
   * - ``core_clk``
     - port, north edge
     - 105 MHz (9.523 ns)
     - 0.3 and 0.05 ns
   * - ``axi_clk``
     - ``core_clk`` through ``clock_gate``, enabled every second cycle
     - 52.5 MHz (19.046 ns)
     - 0.3 and 0.05 ns
   * - ``axi_aclk``
     - ``axi_clk`` forwarded to the output port of that name
     - 52.5 MHz
     - 0.3 and 0.05 ns
   * - ``pix_clk``
     - port, west edge, asynchronous to ``core_clk``
     - 50 MHz (20 ns)
     - 0.6 and 0.05 ns

``axi_clk`` is synchronous to ``core_clk``, and transfers between the two are timed in one core period.
The chip clocks its AXI master from ``axi_aclk``, so the AXI port budgets count from that pin and the
phase of the divider does not matter to the master. ``pix_clk`` meets ``core_clk`` and ``axi_clk`` only in
``pix_fifo``, the configuration mailbox and the status toggles (section 3.7).

The block has two modes. In ``func`` every clock runs at its frequency. In ``shift`` the scan chains are
shifted at 25 MHz (40 ns) on ``core_clk`` and ``pix_clk``, with ``scan_en`` and ``scan_mode`` held at 1
by case analysis. The clock gate's test enable is ``scan_en``, so ``axi_clk`` follows ``core_clk`` in
shift. Every flop is a scan flop, in 16 chains (14 on ``core_clk`` and 2 on ``pix_clk``) stitched by
placement, with a lockup latch wherever a chain passes from one clock net to another. In ``scan_mode``
the reset synchronizers pass the raw resets.

The trunks of the ``core_clk`` and ``pix_clk`` trees, from the root to the last buffer level, run on met4 and
met5 at double width and spacing. Section 9.7 derives their wiring.

7.1 core_clk Tree
-----------------

The upper levels of the ``core_clk`` tree are drawn by the flow (``flow/clock_top.tcl``), and the tree
builder builds only the local trees below their taps. This section and section 9.7.4 describe the flow on
main. A port driver beside the ``core_clk`` pin feeds two
spine drivers at the core's centre, each 40 um clear of the rows of the rib drivers, and each drives one
half of a vertical spine on the core's centre line. The ribs lie on the middles of the free bands between
the macro rows of the PSF columns: the south strip, the three channels and the north strip, five in all.
The window buffers' rows west of the spine share those bands, so that the taps stand in the channels,
beside the read flops and the logic there, rather than over the macros. A rib is a pair of runs of equal
length, west and east of the spine, each with its own driver beside the spine. Each run feeds up to two
segment drivers, and each segment ends in up to four tap buffers at a pitch of one sixteenth of the core's
width. A tap stands at its planned place where a free site lies within 60 um of it outside the 12 um band
along the macros, and no other tap within 40 um. Taps are not moved into the upright channels beside the
PSF banks, since the trunks of such taps stayed off the rule through every redraw (record R20). A segment
driver stands beside its tap nearest the spine, so that the rib's met5 run ends there and the segment net
carries the rest of the run: with the segment drivers among their taps, the rib across the core's middle
carried 0.48 pF on layout B67 and left 0.601 ns of slew at its outer segment's input (record R26). The
cells of these levels take their sites before placement, so that no other cell stands there, and the
segment drivers take theirs again once the tree stage has removed taps, since a driver left where a
removed tap stood made rib 4's west run on B67 reach past a ``pix_clk`` buffer in the north strip, where
neither trunk found a way on the rule.

Where the tree stage removed the inner taps of an outer segment, the rib's run reaches the tap left, up to
some 1.3 mm from the spine, and the rib's driver, the largest clock inverter, carries nearly all of the
run's wire while the outer segment driver carries a short net. The balance stage (``flow/balance.tcl``)
therefore hands part of a long rib to its outer segment on the routed and extracted design: a rib whose
loads read more than 0.55 ns at the slow corner moves its outer segment driver towards the spine, into a
free place near the rib's row, by the share of the rib's drawn length that brings its slew, taken as
proportional to that length, to 0.50 ns, and the rib and that segment net are drawn again among the held
trunks before the leaves are balanced. No level is added, so the rib's branches keep their place against
the others. On layout B81 ribs 2 and 3 east, 1.37 and 1.39 mm of met4 and met5 out to their outer segment
drivers, read 0.623 to 0.629 ns at sign-off, where clock nets keep 0.6 ns; a repeater halfway along each
left the ``core_clk`` skew at 0.721 ns, and smaller segment inverters made the latest branch later
(records R27 and R28). On layout B82 the three east ribs that moved their outer segment drivers by 166 to
286 um read 0.496 to 0.543 ns at the balance stage, and 0.546 ns at most on sign-off's parasitics (record R28).

Release 1.1 had four ribs at one eighth, three eighths, five eighths and seven eighths of the core's
height, which lie over the PSF macros east of the spine. Its only taps east of the PSF columns' west edge
were the four beside it, and their local trees, which took the clock pins of the channels and the east
strip, had six and seven levels and 2.5 to 2.8 ns (record R22).

Every clock pin goes to the nearest tap at the tree stage. The tap with the fewest, while it has fewer
than 80, gives them to the nearest other taps, and the counts are taken again after each, since its local
tree would end far earlier than any delay step can make up. The tree builder gives each SRAM clock pin a
leaf of its own, which ended 0.2 to 0.5 ns before the registers on layout B29 (record R17), so each such
pin then joins the nearest register leaf within 150 um that drives fewer than 48 pins and no other SRAM
clock pin, while that leaf's clock pins stay within 0.25 ns of slew at the slow corner on the placement
estimate, and its own leaf goes. On layout B67 one leaf of 13 registers took the clock pins of two window
buffers and read 163 ps at the typical corner, where 150 ps is allowed (record R26). A leaf net that
carries an SRAM clock pin is routed on met1 to met3 only. Sign-off's antenna check judges the met4 of such
a net against the SRAM pin's gate area alone, with no credit for the leaf's diodes, where the net rises to
met4 between the pin and the registers: a 15 um met4 jog gave ``flat_map``'s ``clk1`` a side-area ratio of
718 on layout B73, against 400, which the router's own check does not report (record R27).

The AXI clock gate takes its clock from the spine half beside its registers, on the spine at their
median row, which is one level above the ribs. Its own tree reaches the reset synchronizer at the west
edge, the scan lockup latches and the registers along the PSF channels, and the tree builder needs about
2 ns below it, against 0.7 to 1.6 ns below a tap. ``pix_clk`` is left to the tree builder under the trunk
rule.

The drawn levels are inverters (``clkinv_16``), four from the port to the segments, so that the taps
(``clkbuf_16``) and the gate see the clock in its own phase. The load of a level is its wire at the
extracted capacitance of the double-rule trunks, 0.1615 fF/um on met4 and 0.2443 fF/um on met5 with the
signal nets routed beside them (record R17), plus the input pins that it drives. One ``clkinv_16`` drives
about 0.35 pF at the slow corner with 0.4 ns of slew, so that a level takes at most some 1,200 um of met5
or 1,000 um of met4. The spine, the runs and the segments are cut to that, which gives four drawn levels
from the port to the taps, with a fanout of 1 to 6 each. The local trees then need two to five levels for
up to 1,300 clock pins a tap, with leaves of at most 64 pins. The tree builder's clock wire model is the
same extracted RC, and its leaves aim at 0.2 ns of slew at the slow corner, which keeps the typical
corner's clock pins under 0.15 ns. A model with 14.4% more of each, for the trunk router's longer ways,
gave deeper local trees that ended 0.4 to 0.5 ns later (record R19). The drawn levels' trunks are drawn
by the trunk pass after placement, like the local trees' trunks, and not as fixed wires before the tree
builder (record R22).

The latency budget below is planned at ``ss_100C_1v60``, late, with the long-life derates (cells 1.134,
nets 1.05). It plans 4.2 ns of the 4.5 ns insertion target, which leaves 0.3 ns to routing, and 0.4 ns of
the 0.6 ns skew target. Arrivals are given at each level's output.

======================== ====== ====== ================================ ======== ======== ========
Level                    Cells  Fanout Wire                             Load     Planned  Run
                                                                        (pF)     (ns)     (ns)
======================== ====== ====== ================================ ======== ======== ========
Port, chip's driver      \-     2      20 um                            0.05     0.15     \-
Port driver              1      2      340 um met5, 1,040 um met4       0.33     0.60     0.60
Spine drivers            2      5 - 6  up to 1,000 um met4              0.28     1.10     1.19
Rib drivers              10     1 - 2  up to 1,210 um met5              0.37     1.60     1.91
Segment drivers          up to  1 - 4  up to 606 um met5                0.20     1.90     2.37
                         20
Taps                     37     1      a few um                         0.05     2.20     3.47
Local trees              \-     \-     2 to 5 levels, leaves of 64 pins \-       3.50     4.18
Latest clock pin                                                                 3.50     4.18
======================== ====== ====== ================================ ======== ======== ========

The run column follows the latest clock pin's path on the final layout of release 1.3 with sign-off's
parasitics (``scripts/clock_latency_split.tcl``, record R25), through the north spine, the east run of
the rib on channel A, its second segment, and the eighth tap of that run, which stands behind a delay
cell (3.04 ns at the tap's input); the port driver's figure includes the chip's driver. From the spine
on, the drawn levels come in 0.1 to 0.5 ns over their plan, and the delay cell and the tap take 1.1 ns
against the 0.3 ns planned for a tap, since the tree stage padded that branch and routing then made it
the latest. The local tree takes 0.72 ns below that tap, so that the latest clock pin, 4.184 ns, is
within the 4.5 ns target. Of the 12,845 ``core_clk`` clock pins, 11,413 lie eight cells from the port,
162 ten.

The local trees differ with their pin counts, so early branches are slowed, in two steps. At the tree
stage a tap can take a weaker buffer (``clkbuf_8`` or ``clkbuf_4``) and a chain of up to three delay
cells ahead of it, and the gate a weaker size (``sdlclkp_1``) and the delay cells. Every step of these
ladders is timed, and each branch that ends more than 50 ps before the mark 0.2 ns short of the latest
branch takes the step that ends it nearest to that mark, at most 50 ps past it, with a root's output slew
within 0.4 ns. The tree stage stops short of the latest end because routing moves the branches unevenly
(records R18 to R22), and padding more branches, or padding them nearer the latest, lengthened the trunks
around the taps and widened the routed spread (record R22). The delay cells come from one family
(``clkdlybuf4s15_1`` to ``clkdlybuf4s50_1``) whose input and output pins share their places. The balance stage on the routed and extracted design
(``flow/balance.tcl``) aims at 0.55 ns, 0.05 ns inside the skew target, since sign-off's extraction read
layout B67's clock pins 0.04 ns further apart than the flow's. It times every padded branch at each master
of that family for the cell next to its root, takes the latest of the branches' earliest possible ends as
the common end, but never later than 0.55 ns after the earliest clock pin, and gives each padded branch
the master that ends it nearest to that end and never after it. A later common end would only cost setup
margin on the paths that padded branches launch. A padded branch is so made earlier or later, and no wire
changes. The family's fastest cell still takes 0.45 to 0.66 ns at the slow corner, so a padded branch
that ends past the common end even with it gives up its delay on the routed design: a single delay cell
becomes a ``clkbuf_2`` where the branch then ends within the common end, and else the tap takes the
segment net directly. A branch whose first clock pin comes more than 0.55 ns before the latest pin, most
of them without delay cells, takes a cell ahead of its root in a free place beside it, the first of
``clkbuf_2`` and the family's cells that brings its first pin within 0.55 ns of the latest pin while it
ends at least 20 ps before it. The trunks that touch a changed cell are drawn again by the trunk router
among the others, held as they are; an added cell whose trunks find no way on the rule is taken out
again. Before any of this, a trunk of a local tree whose loads read more than 0.52 ns of slew at the slow
corner on the routed design is split: a copy of its driver near the middle of the far half of its loads,
on the same input, takes that half, and the three nets are drawn again. The tree builder's estimate had
put B73's trunk below ``tap_3_west_0`` under 0.38 ns, and routed, with 17 leaf drivers over 2.1 mm of met4,
it read 0.603 ns (0.611 ns at sign-off, where clock nets keep 0.6 ns); split, neither half read over
0.46 ns (record R27). A branch that still ends more than 50 ps before the latest then takes a weaker root with the same
pin places, and each leaf whose first clock pin comes more than 0.4 ns before the latest pin a slower
driver of its family (buffers or inverters) with the same input pin place and no more width, while the
branch or leaf stays within the latest end and its slew within 0.4 ns for a root and 0.2 ns for a leaf;
the changed leaf nets are routed again. A cell whose swap breaks the antenna rule on its trunk takes its
master back. A delay cell of the family's middle ahead of every tap, which would let the latest branch be
made earlier too, put 0.55 ns on every path and the latest clock pin at 4.25 ns already at the tree stage,
so it was not kept (record R22). Every path into a branch that the balance stage makes earlier loses that
much setup margin, which the ECO wins back (section 9.7.4). Skew is planned at 0.15 ns among the taps,
0.1 ns within a local tree and the rest of the 0.4 ns for the size of the steps. A late capture clock of
the ECO counts in the skew like any other clock pin.

8 Size
======

The kickoff estimated 85,000 cells. Synthesis of the frozen RTL gives 96,077 cells at ``LANES`` = 4 (the
sign-off figure ``synth_cells`` of run R9), and the planned size is corrected to that count. The following
table gives the measured sizes and cycle counts at the two values of ``LANES`` that meet the cycle budget of
section 5.8. A dash marks a figure that no run records.

=================================== =========== ===========
Figure                              LANES = 4   LANES = 5
=================================== =========== ===========
cells, first synthesis (R1, R2)     92,912      105,228
cells, frozen RTL (R9)              96,077      \-
cells, with operand copies (R16)    96,968      \-
cells, three capture slots (R25)    94,285      \-
``track_cycles``, at most 2,300     2,188       1,804
=================================== =========== ===========

``LANES`` stays at 4. It is the planned value and the smallest that meets the budget, because at
``LANES`` = 3 the core part of section 5.8 alone takes 32 x 86 + 118 = 2,870 cycles. Of the two values
that meet it, 4 is also the one nearer the kickoff's estimate.

The first synthesis ran at the slow corner with registers kept and clock gates in. Its lanes came out 12%
over the planned 9,000 cells each, the two solvers 19% under their 22,000, and the front end about 21,000
cells against 17,000. Section 9.1 gives the cell area and the utilization.

The RTL is frozen at commit ``c818db4``, after the first whole sign-off (run R5). That run called for two
changes of form and none of function. One-bit flags became packed vectors, so that the RTL comparison names
their bits as synthesis does, and the register block's per-window start values became word arrays, so that no
register write uses a variable part-select base. Every later RTL change cites the sign-off report, review
row or failing test that needs it.

One such change followed, at commit ``c7fbd49``: the lanes' operand registers of stages 0 and 3 have one
copy for each multiplier that reads them (section 4.9.1), which changes no function and adds 896 flops. It
answers the routed setup misses of record R14 (82 endpoints on layout B25, most of them lane products),
and layout B26 of record R15 missed at 8. The testbench, the mutants (26 of 30, the same four survivors)
and coverage gave the same results on the changed RTL, and the equivalence proof in CI covers it.

9 Floorplan, Constraints and Layout
===================================

9.1 Outline
-----------

The die is 3,233.52 x 2,120 um (6.855 mm2, 1.525:1), with the core 10 um
inside it. The height follows from the PSF block, four macro rows with their
channels and keep-outs (2,056.16 um), centred in a core of 2,100 um. The width
is the sum of four columns, of which only the lane column is free. The lane
column was set to 635 um at the first synthesis at ``LANES`` = 4, so that the
standard cells, with scan flops in place of plain ones, filled 56% of the
placeable core.

Two later changes widened the front end by 66 um and left the lane column as
it was. A soft-blocked channel of 58 um now lies between the maps' read-flop
strips and the window buffers. The maps' read ports, the front end's links to
its strips and the ``core_clk`` trunks share it, and at 40 um global routing
asked for up to 186% of its tracks. The read-flop strips beside the maps grew
from 20 to 28 um, so that the front-end region meets its density budget at
placement: at 26 um, with the map channel at 60 um, it held 65.2% on layout
B73, and at 28 um, with the channel at 58 um, 64.1% on layout B77 (record
R27). No macro moved.

The columns are listed below from west to east. Their widths add up to the
core width, and the two margins give the die width.

============== ========== =====================================================
Column         Width (um) Make-up (um)
============== ========== =====================================================
front end      562.54     60 west channel (40 keep-out, 20 read-flop strip),
                          416.54 turned map, 28 read-flop strip, 58 map channel
window buffers 519.78     20 keep-out, 479.78 macro, 20 keep-out
lane column    635.00     free, with the north and south pins over its centre
PSF block      1,496.20   20 keep-out, 683.1 macro, 60 channel, 683.1 macro,
                          20 keep-out, 30 east strip for pass-through stage 2
core           3,213.52   the four columns
die            3,233.52   the core and two 10 um margins
============== ========== =====================================================

Macro positions are rounded to the 0.46 um site, so a column measured in the
layout can differ from the table by a fraction of a site. The lane column, for
example, is 634.82 um between the keep-outs of its neighbours.

Utilization is standard-cell area over the placeable core, which is the row
area outside keep-outs less the soft placement blockages over the channels.
At the first synthesis 1,106,446 um2 of cells with scan flops filled 56.0% of
the 1,977,512 um2 that the outline of that time offered. With the 26 um
read-flop strip the outline offered 1,990,372 um2, which the frozen RTL's
1,104,830 um2 of cells filled to 55.5% at the floorplan, and the lanes'
operand copies (section 8) to 56.6% (run R16). With the 28 um strip it offers
1,994,567 um2, which the netlist of release 1.6 fills to 55.9% (1,114,048
um2) at the floorplan (run R28).

Each region must stay at or below 65% at placement. The placed layout of
release 1.6 (run R28) gives the densities below. The densities count the
buffers that placement repair adds, and the last column gives the repeaters
that it puts into the soft-blocked channels, which the densities leave out.

============== =========== =============== ======= ===============
Region         Cells (um2) Placeable (um2) Density Repeaters (um2)
============== =========== =============== ======= ===============
front end      234,135     365,056         64.1%   6,108
window buffers 51,167      112,572         45.5%   6,900
lane column    834,934     1,330,431       62.8%   63
PSF block      62,789      123,778         50.7%   20,928
east strip     29,141      62,730          46.5%   4
============== =========== =============== ======= ===============

9.2 Macros
----------

Each macro side that carries more than ten signal pins keeps 40 um free of
rows, and every other side 20 um, except the read edge (``dout1``), which
faces a flop strip. A strip between a write edge's keep-out and the core
edge is soft-blocked and holds that port's read flops. Every macro's top edge
lies 0.8 um above a multiple of 6.9 um.

The orientations below put each read edge towards its flop strip.

============================ =========== ================= ======================
Macros                       Orientation Read edge faces   Write edge faces
============================ =========== ================= ======================
``dark_map``, ``flat_map``   R270        east, 26 um strip west channel
``win_buf0``, ``win_buf2``   MX          south, 110 um gap north (corridor for 2)
``win_buf1``, ``win_buf3``   R0          north, 110 um gap south (corridor for 1)
``psf_bank0``, ``psf_bank1`` MX          channel A (90 um) north core edge
``psf_bank2``, ``psf_bank3`` R0          channel A         channel B (130 um)
``psf_bank4``, ``psf_bank5`` MX          channel C (90 um) channel B
``psf_bank6``, ``psf_bank7`` R0          channel C         south core edge
============================ =========== ================= ======================

The window corridor (150 um) is level with PSF channel B, so that the
pass-through bus runs straight from the west pins to the east pins. Channels
A and C keep a 25 um flop strip at each read edge, and their middles, channel
B, the corridor, the channel between the PSF columns and the map channel are
soft-blocked.

Read flops, with any enable multiplexer in front of them, are put beside
their pins and held there through global placement: in the flop strip on a
read edge, and just past the keep-out on a write edge. Neighbouring bits take
rows in turn.

9.3 Pins
--------

Bit k of ``pix_in_`` and of ``pix_out_`` sit at the same height, centred on
channel B, at a 0.68 um pitch on met3. ``pix_clk`` and ``pix_rst_n`` are 60 um
below them on the west edge. The north pins (``core_clk``, ``core_rst_n``,
``axi_aclk``, ``res_*``, ``s_axi_*``) and the south pins (``scan_*``) are centred
over the lane column on met2 at a 1.38 um pitch.

9.4 Power Grid
--------------

The grid has met1 rails, met4 straps between the macros and met5 straps
across the die. On met4, VGND and VPWR straps of 1.6 um alternate, with a
27.14 um pitch for each net. On met5 the straps stand in pairs every 54.4 um,
a VGND strap with a VPWR strap above it, each 3.2 um wide and 1.6 um apart.
The straps are paired to leave wide bands for the clock trunks, which must
keep 3.2 um from every met5 shape. Each band of 46.4 um has room for six trunk
corridors (section 9.7.1), where the former single 1.6 um straps every
13.6 um, with the same metal, left bands of 12.0 um with room for one.

The first pair's lower edge lies 11.98 um above the die's lower edge, because
the grid's offset of 2.7 um is taken from the lowest row, at 10.88 um, to the
centre of the first VGND strap. All 39 pairs run out to the east die edge.
The 14 pairs that pass below, between and above the maps also run out to the
west edge, and the other 25 begin just east of the maps.

The upright macros join the met5 straps at their met4 bars. The turned maps'
met4 bars run parallel to met5, so the core straps are kept 3 um clear of
each map and a 1.74 um met5 strap is drawn over each of its four bars, from
the west die edge to the map's east side, with vias to the bar and to the
core's met4 straps.

The supply is fed at every met5 strap end on the west and east die edges,
1 um inside the edge. ``scripts/power_sources.tcl`` writes these points into
the ``[power]`` table of ``signoff/fgs_tracker.toml`` from the power grid's
DEF, so they follow the grid. Each net is fed at 18 points on the west edge
(14 core straps and 4 bar straps) and at 39 on the east edge.

9.5 Constraints
---------------

``constraints/func.sdc`` and ``constraints/shift.sdc`` share
``constraints/crossings.tcl`` (reset and crossing bounds) and
``constraints/longlife.tcl`` (derates and transition limits). The derates
are listed below by the corner role that sign-off passes as ``SIGNOFF_ROLE``.

======== ============= ============== ======== ======================
Role     Cell late     Cell early     Nets     Typical-only macros
======== ============= ============== ======== ======================
slow     1.05 x 1.08   0.95           0.95 to  cells' factor x 1.10
                                      1.05     late, x 0.90 early
typical  1.05          0.95           same     same
fast     1.05          0.95 x 0.96    same     same
======== ============= ============== ======== ======================

A macro counts as typical-only when the kit's Liberty folder holds only TT
views of it. ``axi_clk`` is a generated clock on the output of the divider's
clock gate with edges 1, 2 and 5 of ``core_clk``, which is the waveform that
the gate passes (19.046 ns period, 4.76 ns high). In shift mode the gate is
open and ``axi_clk`` follows ``core_clk``.

The resets take a 4.5 ns ``set_max_delay -ignore_clock_latency`` with the hold
check cut, and ``pix_clk`` to and from ``core_clk`` and ``axi_clk`` a 9.0 ns
bound. In shift mode both resets are held released by case analysis. In
functional mode ``scan_in`` is held low and ``scan_out`` takes the result
port's 3.8 ns budget.

9.6 Scan
--------

Every flop is swapped for its scan twin at the floorplan. After global
placement the flops of each clock are cut into chains of equal length by x
order (14 on ``core_clk``, 2 on ``pix_clk``), each chain runs back and forth
over 40 um bands, and a ``dlxtn`` lockup latch on the launching clock stands
wherever a chain passes to another clock net of the tree. No chain ends on a
first synchronizer stage.

9.7 Clock Trunks
----------------

The clock trunks are the nets of ``core_clk`` and ``pix_clk`` from the root to
the last buffer level. They carry a rule of double width and spacing on met4
and met5 and run on those two layers only, but for the access at their pins
(section 9.7.3), while the leaf nets and every signal net stay on met1 to
met4. The flow's trunk router (``flow/trunks.tcl``) draws their wires on a
grid of met5 corridors and met4 columns that keeps the doubled spacing from
the supply, the macros and the other trunks by construction. The rule and the
grid are given in the following table.

====== ========== ============ ============== ================================
Layer  Width (um) Spacing (um) Tracks (um)    Trunk grid
====== ========== ============ ============== ================================
met4   0.6        0.6          0.92, from     columns on every other track,
                               0.46           1.84 um apart
met5   3.2        3.2          3.4, from 1.7  corridors on every other track,
                                              6.8 um apart
====== ========== ============ ============== ================================

9.7.1 Corridors
~~~~~~~~~~~~~~~

West-east runs lie on met5 corridors. A trunk must keep 3.2 um from the
straps, so its centre lies at least 1.6 + 3.2 = 4.8 um from a strap edge. Two
trunks side by side need their centres 6.4 um apart, so the corridors take
every other met5 track. A strap pair takes 3.2 + 1.6 + 3.2 = 8.0 um, so the
band between two pairs is 54.4 - 8.0 = 46.4 um wide, and corridor centres fit
from 4.8 um above one pair to 4.8 um below the next, in 36.8 um. Six corridors
span 5 x 6.8 = 34.0 um and fit in each band, which gives 3 corridors per
27.2 um.

The former grid of single 1.6 um straps every 13.6 um, VPWR and VGND in turn,
left bands of 12.0 um with 2.4 um of room for corridor centres, enough for one
corridor, or 2 per 27.2 um. The pairs carry half again as many corridors for
the same metal, two 3.2 um straps per 54.4 um against two 1.6 um straps per
27.2 um.

The grid's offset is chosen so that six corridors fit on one track parity. In
the first band the odd tracks hold six corridors (25.5 to 59.5 um above the
die's lower edge) and the even tracks five, and every band repeats this, since
54.4 um is 16 tracks. The trunk router adds up the free corridor length at
both parities and keeps the parity with more. It prefers corridors over the
macros, which no pin needs, to corridors over the rows.

9.7.2 Columns
~~~~~~~~~~~~~

North-south runs lie on met4 columns, on every other met4 track. A column is
closed within 0.59 + 0.6 = 1.19 um of every met4 supply shape and every macro
outline, so that an ``M4M5_PR`` via pad (0.59 um half width) on it keeps the
doubled spacing. A 1.6 um met4 strap thus closes the columns within
0.8 + 1.19 = 1.99 um of its centre, and no column runs over a macro.
Neighbouring columns keep the doubled spacing beside a via pad
(1.84 - 0.3 - 0.59 = 0.95 um) and between two pads (1.84 - 1.18 = 0.66 um).

A drawn met4 piece closes its column to the other trunks over its length and
0.59 + 0.6 + 0.59 = 1.78 um beyond each end. A drawn met5 piece closes its
corridor to them over its length and 6.4 um beyond each end.

9.7.3 Pin Access
~~~~~~~~~~~~~~~~

Each trunk pin gets a via stack (``L1M1_PR``, ``M1M2_PR`` and ``M2M3_PR``) on
its li1 shape, a met3 step of at most 4.2 um to its column and an ``M3M4_PR``
via there. The stack stands on an access point of the router's pin access
(``pin_access``), the pin's preferred point first and its other points next,
those within 0.6 um of the cell's sides left out, because a neighbour's shapes
stand there. Anywhere else on the li1 shape is the last choice: stacks placed
so broke the contact and met1 spacing at 64 places of layout B18, and the router
then routed those trunks again off their rule (record R14). A met3 step keeps
0.3 um from the supplies' via pads under the met4 straps and from the steps
of other trunks, and stacks of two trunks stand at least 1.1 um apart.

A port's stack stands 1.2 um inside the die, joined to the pin by a lead on the
port's layer, and its step is at most 3.4 um, so that its shapes stay as near
the pin as a cell pin's do (below). No column within 1.5 um of the die's edge
is used, because a via pad there would cross it. The pin's met4 end then runs
along the column to the pin's corridor, at most 40 um away. Before any net is
drawn, every pin reserves its stack, its step, its met4 end and the via to its
corridor, so that no other trunk closes them.

The limit of 4.2 um is sized for a pin under a met4 strap. The strap closes
the columns within 1.99 um of its centre, and the next open column lies at
most 1.84 um further, 3.83 um from the centre. Because the stack stands on the
pin's li1 shape, the step can be longer by up to the width of that shape,
0.315 um at the input of ``clkbuf_16``. That gives
1.99 + 1.84 + 0.315 = 4.145 um.

The farthest lower-layer shape of an access is the met3 pad of the ``M3M4_PR``
via, which reaches 0.19 um past the column centre, further than the end of the
met3 step (0.15 um). It lies at most 4.2 + 0.19 = 4.39 um from the stack,
which stands on the pin. The project's trunk check
(``scripts/clock_trunks.tcl``) therefore excuses pieces below met4, and met4
and met5 pieces below double width, that lie within 4.6 um of a pin of their
net. Any other such piece is a fault, and so is any shape of another net on
met4 or met5, supply straps included, that comes closer to a trunk than the
rule's spacing.

9.7.4 Routing Order
~~~~~~~~~~~~~~~~~~~

Before that, the tree builder places its cells with the 12 um band along each
macro's edge and along the core's north and south edges blocked, where a
trunk's met5 run finds corridors on one side only (record R27). Once the tree
is built, every buffer whose input is on a trunk leaves the 12 um band along
each macro's edge for the first free place beyond it. In that band the grid's met4 stripes and met5 straps to the macro leave a
pin few free columns: on layout B26 six upper-level buffers stood 4 to 10 um
above win_buf1, a pin of one trunk there found no column, and the router's
join of it came 0.415 um from a supply stripe (record R15).

The trunks are drawn once placement is final, after global routing, repair and
antenna repair. The trunk router takes the nets in order of their span,
longest first, and joins each pin to the net's tree by the cheapest way over
free columns and corridors, with an ``M4M5_PR`` via at each turn. A pin that
finds no way, and a way more than twice as long as the distance it spans plus
100 um, count against the net, and such nets go first in the next of at most
four attempts: one way of 1.3 mm for 77 um slowed its branch by 0.5 ns (record
R14). A pin that still finds no way is joined by a stack of its own to a met4
column of its net within a step of it, where one stands within 20 um along
the column; only a pin that finds neither is left to the router.

The router then routes the trunk nets alone, which joins the drawn wires to
their pins and takes any pin left to it, while every other net is set aside as
a special net. The router's own antenna cure is left out of this pass, because
the diodes that it added were joined by its own wires, off the rule. Antenna
faults on the trunks are repaired instead by diodes, each moved to a free place
beside the pin that it guards, under that pin's column, and joined by a stack
of its own as above. The drawn top's nets are freed of their dont_touch while
the diodes are added, since the repair gives such nets none, and a pin that
keeps its fault into the next round, where the repair found no diode for it,
takes a diode of the flow's own in the same way: on layouts B67, B69 and B72 a
delay cell's input on rib 4's west run, whose gate of 0.213 um2 stood on met4
that the router had drawn with two via4 cuts (ratio 6.01, at most 6.00), kept
its fault through every round (record R26). What three rounds of diodes
leave goes to the router's own cure. The trunk router itself never runs a
way of a net along an input pin's met4 column, nor starts one there, so that
each such gate carries one via4 until met5 is made. A trunk that the router left off the rule, or within the rule's
spacing of another trunk or a supply strap, is drawn again among the held
others and joined once more, up to five times: the router's own cure left two
met5 trunks 2.93 um apart on layout B25 (record R14). From the third time, the
trunks whose met4 or met5 come within 40 um of its pins are drawn again with it
rather than held: on layout B79 a net of ``tap_4_west_5``'s local tree found no
corridor of its own for two pins among the held trunks of the north strip
through the last four passes (record R27). The other nets are routed
next with the trunks held. The trunks
are then special nets, which the router leaves as they are, and each met4 shape of a trunk, via
pads included, is ringed by an obstruction one minimum spacing (0.3 um) wide,
so that other wires keep the doubled 0.6 um. met5 is closed to the other nets
by an obstruction over the whole die, because the router's layer ranges alone
let 143 signal nets cross the window buffers on met5 (run R11).

The ECO holds every trunk in the same way, as does the balance stage, and the
via stacks that those two stages draw stand on the 5 nm manufacturing grid,
since no router pass puts them there: a stack on an access point of a cell
turned FS stood off it on layout B79 (record R27). For the same reason a pin
whose way to its net is a single node on its own column does not end the
net's tree there, and the next pin is joined to what is drawn: on layout B81
a segment net drawn again in the balance stage lost its third pin so, with
no message, and sign-off's extraction found it open (record R27). A late capture clock (the delay
cell of a copy of a register's leaf driver, which clocks a register missing
setup a little later) stands in a free place of a row within 60 um of its
register, with its input under a met4 column of the driver's trunk, and a
stack of its own joins it to the held trunk, or a column of its own down to
one of the trunk's corridors. A copy that finds no room for either is taken
out again, and its register keeps its leaf, so that no trunk is routed again:
a copy 188 um from its register gave 216 ps of clock-pin slew at the typical
corner, and trunks routed again by the router kept pieces off the rule
(records R11 and R14). After a round that changes nothing the reach is 100 um
once. A trunk takes at most 12 copies: on layout B69, 44 copies on one trunk
of a local tree, whose branch the balance stage had made 0.65 ns earlier, left
0.63 ns of slew at every load of that trunk at the slow corner (record R26).
Nor does a trunk take a copy while its loads read more than 0.55 ns of slew at
the slow corner, or where the copy would take them past it: three copies took
layout B73's slowest trunk from 0.600 ns to 0.611 ns at sign-off (record R27). A trunk whose old pins changed, such as a resized buffer's, would lose
its wire and be routed again by the router; the ECO's repair leaves out its
finishing steps, which may change the clock tree. A net into an SRAM pin that keeps an antenna fault through the ECO's
diode rounds takes a diode in a free place beside its driver: such nets run
down channels without rows near the pin (record R15).

Signal nets keep to met1 to met4 in every routing step, the ECO's and the
antenna repairs' included. Their layer range is set again before each detailed
route, because repair adds nets.

10 Reference Model and Verification
===================================

10.1 Design
-----------

The reference model describes ``fgs_tracker`` at the level of its results.
It takes the pixel bus beat by beat and the AXI operations in order, and it
gives every result beat and every AXI read bit for bit. It does not model
clock cycles. Where an outcome depends on timing, the model works with
bounds and accepts only stimulus whose outcome is the same for every timing
within them. The model is written in Python 3.11 with the standard library.

The model is split into four modules, listed in the following table.

======================== =======================================================
Module                   Contents
======================== =======================================================
``model/tracker.py``     pixel bus, capture, correction, window buffers,
                         register file and AXI map, start values, frame fit
                         and result beats
``model/fit.py``         fit arithmetic of one window (section "Fit Arithmetic")
``model/replay.py``      plays a case's AXI operations beside its pixel
                         stream, with the timing bounds and the ordering checks
``model/gen_cases.py``   scenes, stimulus and the files of ``tests/cases``
======================== =======================================================

10.2 Behaviour Modelled
-----------------------

The model follows the specification in the points below. Each is checked by
``tests/model/test_tracker.py`` and reached by at least one case.

.. list-table:: Behaviour in the model
   :header-rows: 1
   :widths: 25 75

   * - Function
     - Rule
   * - Pixel bus
     - The column counts valid beats from the line start, and the line
       counts line starts from the frame start (line 0). Idle cycles are
       ignored whatever their sideband.
   * - Capture
     - Half rows are aligned to window columns 8h to 8h+7 at any frame
       column. A half row holds the pixels that the frame delivers inside
       ``FRAME_SIZE``, in order, and its valid count is their number.
   * - Fit start
     - At the beat of the last window pixel inside the frame, windows that
       ``FRAME_SIZE`` places wholly outside being left out, or at the next
       frame start, whichever comes first.
   * - Incomplete flag
     - Set when a window has fewer than 256 valid pixels, so also for a
       window clipped by ``FRAME_SIZE`` or wholly outside the frame.
   * - Correction
     - ``min(65535, (max(0, pixel - D) * G) >> 14)``, with the maps as
       they stand when the half row is corrected. Pixels past the count
       are stored as 0.
   * - Buffer halves
     - The first frame captured after reset goes to half 0, and each
       captured frame to the other half. A frame that starts while
       ``CTRL.enable`` is low is not captured, fitted or counted.
   * - Start values
     - A window starts a fit from ``START_F``, ``START_XY`` and ``START_B``
       after reset, after any write to its origin or start registers, and
       after a frame in which it was lost. Otherwise it starts from its
       previous final estimate.
   * - Fit
     - ``fit_window`` of ``model/fit.py`` on each window in turn. A lost
       window reports its frozen estimate.
   * - Frame number
     - Frames fitted before this one since reset, modulo 256, so the first
       fitted frame is 0. ``FRAME_COUNT`` counts every fitted frame.
   * - Registers
     - Field widths, reset values, byte strobes, ``STATUS`` cleared by
       writing ones, SLVERR with read data 0 on unmapped addresses and on
       writes to ``ID``, ``FRAME_COUNT`` and the window buffers.

10.3 Behaviour Left Out
-----------------------

The model does not predict FIFO overflow, so its overflow flags are 0, and
the cases leave the FIFO far from full. It does not model the result queue
either. With the testbench's back-pressure within the bounds of the test
cases no frame is dropped, and a test that holds ``res_ready`` low works
out the dropped frames from ``res.hex`` itself.

Resets during traffic are not modelled. ``STATUS.fit_busy`` is given only
while no fit is pending or running (then 0), and ``STATUS.pix_reset_seen``
only after software has cleared it. A partial write to a table word that was
never loaded is refused as undefined, and the model leaves out a frame in
which ``FRAME_SIZE`` places every window outside.

10.4 Test Cases
---------------

10.4.1 Scenes
~~~~~~~~~~~~~

Stars are Gaussian with a sigma of 1 pixel, and their flux is the peak
amplitude in counts, as in the fit. Each pixel gets the sky level and the
stars, then shot noise with a variance equal to the signal plus 9 (a read
noise of 3 counts), and is then made raw as ``signal * 16384 / G + D``
with its window's map entries. The dark map is about 180 +- 12 counts with
twelve hot entries (400 to 1,200) and three dead ones (65,535, so the
pixel corrects to 0). The flat gain is 1.0 +- 3 %. The PSF table is the
same Gaussian, sampled four times per pixel, with its derivatives by the
star position. Every case uses its own fixed seed.

10.4.2 Ordering
~~~~~~~~~~~~~~~

The generator writes the stimulus, and ``model/replay.py`` plays it. Every
AXI operation gets an interval of ``pix_clk`` times in which it can take
effect, from the bounds in ``tests/cases/README.rst`` section 2. The model
applies the operation at the end of its interval. Afterwards the replay
checks that no other point of the interval would change an outcome: a
setting written near a frame start, a start value written during a fit, a
changed table word during capture or fitting, a register read during a fit,
a window-buffer read while its word can change, or a frame that starts
before the buffer half it needs is free. A case that fails a check is not
written.

10.4.3 Table Loads
~~~~~~~~~~~~~~~~~~

The ``tables`` case loads the whole PSF table and both maps. The other cases
load only the table words that the design reads, found by playing each case
once with the whole tables. They are every PSF sample in range for any pixel
of any pass, masked pixels included, and the four words of each map behind
every captured half row. The case is then played again with those words
alone and written only when the results are the same. The table loads
otherwise take most of a run. A fit that reads an unloaded word for an
unmasked pixel gets whatever the memory holds and fails the case.

10.4.4 Figures Checked
~~~~~~~~~~~~~~~~~~~~~~

A case checks every result beat bit for bit (estimate, flags, iterations,
valid count and frame number), the data and response of every AXI read, and
the response of every write. The workload's measured frame gives
``track_cycles`` at ``LANES`` = 4 and 5, which must not exceed 2,300 core
cycles.

The testbench and its runs are described in ``tb/README.rst``, and the project's own checks in
``scripts/README.rst``.
