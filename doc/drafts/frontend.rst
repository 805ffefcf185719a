..
   =============================================================================
   frontend.rst  Pixel capture, correction, AXI and clocking
   =============================================================================

=========
Front End
=========

1 Design
========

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

2 Pixel Pass-Through
====================

Every bus bit passes through exactly two ``pix_clk`` registers, so
``pix_out_*`` equals ``pix_in_*`` two cycles earlier. Stage 1 is placed at
the west pins and stage 2 at the east pins. Only the valid bit (bit 0 of the
sideband) is reset. It is low from the assertion of ``pix_rst_n`` until the
second ``pix_clk`` edge after its release, and the data bits keep moving
during that time.

3 Window Capture
================

3.1 Position
------------

``win_capture`` registers the stage 1 beat once more and counts on valid
beats only. A beat with the frame start bit also counts as a line start.
The column counter gives the beat index within the line (the beat holds
frame columns 8b to 8b+7) and the line counter the line index within the
frame. Both saturate (at 1023 beats and 8191 lines), so an overlong line or
frame never wraps back into a window. Beats before the first frame start
after a reset are ignored.

3.2 Geometry
------------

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

3.3 Half rows
-------------

The beat is rotated by o, so slot s of the rotated beat holds the pixel of
window column 8h + s for the half row that starts on this beat. If all valid
pixels of the half row are in this beat (clip(h) is at most 8 - o, which
always holds for o = 0) the half row is complete at once. Otherwise slots 0
to 7 - o are held and the half row completes on the next valid beat, which
supplies slots 8 - o to 7. If a line start comes first, the line has ended
and the held part is written alone with count 8 - o. Slots at or beyond the
count are written as 0. A beat can thus complete two half rows of one
window, one held from the beat before and one that fits in this beat.

Each half row is placed in one of two slots of its window. The slots of all
windows are written into the FIFO one per ``pix_clk`` cycle, lowest window
first. A half row that finds both slots of its window full is dropped and
sets the window's overflow flag. Half rows of a frame never follow its end
marker, while the next frame's half rows may wait in the slots behind it.

The slots absorb four windows that complete half rows on the same beats.
The sustained rate is set by ``pix_correct``, which takes a half row every
four core cycles (38 ns, about two ``pix_clk`` cycles). Eight half rows per
line (four windows on the same rows) therefore need at least 16 ``pix_clk``
cycles per line, blanking included. Denser traffic fills the FIFO and ends in
dropped half rows, which are always flagged.

3.4 Frame end
-------------

A window is done when its last half row (last row, last half) has been
written or dropped, or at once if it is outside. The end marker of a frame is
queued when all four windows are done, or at the next frame start, whichever
comes first. Its flags are given in the table below.

============== ================================================================
Flag           Set when
============== ================================================================
incomplete     fewer than 32 half rows with 8 valid pixels were captured
overflow       at least one half row of the window was dropped
============== ================================================================

A frame start that finds the marker of the frame before last still queued
skips the new frame. It is neither captured nor marked, and only the sticky
``STATUS.fifo_overflow`` bit records it. A frame that starts while
``CTRL.enable`` was 0 in its configuration is not captured and has no marker.

3.5 Latency
-----------

A half row that completes on a beat at ``pix_in_`` is written into the FIFO
four ``pix_clk`` cycles later if its slot is free and the FIFO is not full.
From the last window pixel at ``pix_in_`` to ``frame_ready`` the simulated
latency was 22 to 24 core cycles when the last line held two half rows, and
45 to 48 core cycles when all four windows ended on the same line (eight half
rows).

3.6 Configuration handshake
---------------------------

``axi_regs`` offers a copy of ``CTRL.enable``, ``FRAME_SIZE`` and the four
origins in a mailbox that it holds steady from its offer toggle until the
taken toggle returns. The pixel side takes the copy into a shadow set as soon
as the offer is seen, and the shadow becomes the frame's geometry at the next
frame start. A new offer is made after the previous one was taken whenever one
of those registers was written, so the pixel side always holds one consistent
set. A register write that completes at least 1 us before a frame start takes
effect at that frame start. Writes later than 0.1 us before it take effect one
frame later. Between the two the outcome is free.

4 Pixel FIFO
============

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

5 Correction
============

5.1 Arithmetic
--------------

The corrected value of pixel p with dark entry D and gain G (unsigned Q2.14)
is ``c = min(65535, (max(0, p - D) * G) >> 14)``. Pixels at or beyond the
half row's count are written as 0. The entry of window pixel (i, j) is
``e = 256w + 16j + i``, held in map word ``e >> 1``, even i in bits [15:0].
Half row (w, j, h) reads map words ``{w, j, h, k}`` for k = 0 to 3, one word of
each map per cycle through port 1, so the sequencer issues a half row every
four core cycles.

5.2 Pipeline
------------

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

5.3 Window buffer writes
------------------------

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

5.4 Buffer halves
-----------------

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
``frame_incomplete``  4     per window, fewer than 256 pixels were captured
``frame_overflow``    4     per window, a half row was dropped
``release_en``        1     strobe from ``track_ctrl``, half ``release_half``
                            is free
``release_half``      1     buffer half being released
===================== ===== ==================================================

``frame_ready`` is never raised for a half that has not been released since
its previous ``frame_ready``.

6 AXI Slave
===========

6.1 Transfers
-------------

``axi_regs`` holds one write (address and data, which may arrive in either
order) and one read at a time. A channel is ready again after the response of
its transfer has been accepted. Transfers are executed one at a time. When a
complete write and a read are both held, the write is executed first. Address
bits [1:0] are ignored. A register transfer takes two ``axi_aclk`` cycles
from the last handshake to the response, and a table transfer four or more.

An unmapped address, or a write to a read-only register or to the window
buffers, is answered with SLVERR. The write is then ignored and a read
returns 0. Byte strobes apply to registers and tables alike.

6.2 Table access
----------------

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

6.3 Status and pulses
---------------------

``STATUS.fifo_overflow`` is set by a toggle from the pixel side that passes
a ``sync_2ff`` and one more flop. ``STATUS.pix_reset_seen`` is set in every
``axi_aclk`` cycle in which the synchronized pixel reset is active.
``STATUS.result_drop`` is set by the core strobe, held in a core flop until
the next ``axi_clk`` edge. A write of 1 clears a sticky bit. When a clear and
a new event fall in the same cycle, the bit stays set. A write to
``WIN_ORIGIN``, ``START_XY``, ``START_F`` or ``START_B`` of window w raises
``restart[w]`` for exactly one core cycle.

7 Clocks and Resets
===================

7.1 AXI clock
-------------

``axi_clk`` is ``core_clk`` through ``clock_gate``, enabled in every second
cycle by the flop ``axi_div_en``. ``axi_aclk`` is ``axi_clk`` forwarded to
the port. The divider has no reset. A copy of ``core_rst_n`` through a
``sync_2ff`` holds the enable low while the reset is seen, so the clock stops
during a core reset and a period can only be lengthened. ``axi_tick`` (the
value of ``axi_div_en``) is high in the core cycle whose closing edge is also
an ``axi_clk`` edge. In shift mode ``scan_en`` opens the gate.

7.2 Synchronizers and clears
----------------------------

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

7.3 Reset behaviour
-------------------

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
                is set. The configuration is offered again, and capture
                resumes at the first frame start after it has been taken.
                A frame already handed to ``track_ctrl`` is not affected.
``core_rst_n``  All AXI channels and the result port are idle, and the
alone           registers return to their reset values, so ``CTRL.enable`` is
                0. The pixel side clears its capture state and FIFO write
                side. The pass-through continues.
=============== ===============================================================

After ``core_rst_n`` is released the AXI channels are ready from the third
``axi_aclk`` rising edge (about nine core cycles). After ``pix_rst_n`` is
released ``pix_out_side[0]`` follows the input from the second ``pix_clk``
edge.

7.4 Minimum reset length
------------------------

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

8 Wrappers
==========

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

9 Verification
==============

Four unit benches in ``tests/unit`` check the front end in the simulator and
build in Verilator. Each ends with ``BENCH PASS`` or stops on the first error.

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
