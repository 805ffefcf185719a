..
   =============================================================================
   core.rst  Pass schedule, window feed, PSF table and result port
   =============================================================================

============
Core Control
============

1 Design
========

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

2 Pass Schedule
===============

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

3 Frame Control
===============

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

4 Estimates and Flags
=====================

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

5 Window Buffer
===============

5.1 Layout and counts
---------------------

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

5.2 Port 0
----------

Port 0 of every bank carries the writes of ``pix_correct`` and the AXI
read-back of the window buffers (word q at byte address 0xA000 + 4q, bank
q[1:0], address q[9:2]). A write has priority, and an AXI read in the same
cycle is held (``axi_hold``) until the next cycle. Read data is valid two
cycles after the accepted cycle. A read of the half being written during
capture gives the old or the new word, and the order is free.

Port 1 reads only the half being fitted, and ``pix_correct`` writes only a
released half, so a port 0 write never meets a port 1 read of the same word
on the window buffers.

5.3 Feeder
----------

The feeder reads aligned half rows, one word from each bank, into a staging
register of 16 pixels, two half rows in pixel order. Half row r goes into
slot r mod 2. It is read in the first pass cycle that needs one of its
pixels, so its slot is never overwritten while the half row before it is
still in use, and at most one half row is read in any cycle. A pass
therefore takes exactly ceil(256 / ``LANES``) cycles, 52 at ``LANES`` = 5.
Lane k takes staging pixel (q mod 16) through a 16-to-1 selection.

6 PSF Table
===========

6.1 Addressing
--------------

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

6.2 Port 0
----------

Port 0 of the banks serves the AXI table port (word n at byte address
0x4000 + 4n). A write to the word that port 1 reads in the same cycle is held
(``table_hold``) for one cycle, because the macro's read result would be
undefined. Port 1 moves to another word of that bank in the next cycle, so a
write is never held twice in a row. Read data is valid two cycles after the
accepted cycle. A table word written during a fit gives that fit the old or
the new word, and the order is free.

7 Pipelines
===========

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

8 Cycle Budget
==============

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

9 Result Port
=============

9.1 Beats
---------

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

9.2 Queue
---------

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

9.3 Reset
---------

``core_rst_sync_n`` clears the schedule, the flags, the counts, the queue
pointers and the port registers, so ``res_valid`` is low and ``res_data`` is
0 from the assertion of ``core_rst_n`` until a frame has been fitted after
its release. No transfer is accepted during a core reset. A queued frame and
a fit in progress are lost. The estimates, the staging register and the
queue entries have no reset, because each is written before it is read.

10 Verification
===============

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
