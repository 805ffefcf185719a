..
   =============================================================================
   model.rst  Reference model and generated test cases
   =============================================================================

===============
Reference Model
===============

1 Design
========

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

2 Behaviour Modelled
====================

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

3 Behaviour Left Out
====================

The model does not predict FIFO overflow, so its overflow flags are 0, and
the cases leave the FIFO far from full. It does not model the result queue
either. With the testbench's back-pressure within the bounds of the test
cases no frame is dropped, and a test that holds ``res_ready`` low works
out the dropped frames from ``res.hex`` itself.

Resets during traffic are not modelled. ``STATUS.fit_busy`` is given only
while no fit is pending or running (then 0), and ``STATUS.pix_reset_seen``
only after software has cleared it. A partial write to a table word that was
never loaded, and a frame in which ``FRAME_SIZE`` places every window
outside, are refused as undefined.

4 Test Cases
============

4.1 Scenes
----------

Stars are Gaussian with a sigma of 1 pixel, and their flux is the peak
amplitude in counts, as in the fit. Each pixel gets the sky level and the
stars, then shot noise with a variance equal to the signal plus 9 (a read
noise of 3 counts), and is then made raw as ``signal * 16384 / G + D``
with its window's map entries. The dark map is about 180 +- 12 counts with
twelve hot entries (400 to 1,200) and three dead ones (65,535, so the
pixel corrects to 0). The flat gain is 1.0 +- 3 %. The PSF table is the
same Gaussian, sampled four times per pixel, with its derivatives by the
star position. Every case uses its own fixed seed.

4.2 Ordering
------------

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

4.3 Table Loads
---------------

The ``tables`` case loads the whole PSF table and both maps. The other cases
load only the table words that the design reads, found by playing each case
once with the whole tables. They are every PSF sample in range for any pixel
of any pass, masked pixels included, and the four words of each map behind
every captured half row. The case is then played again with those words
alone and written only when the results are the same. The table loads
otherwise take most of a run. A fit that reads an unloaded word for an
unmasked pixel gets whatever the memory holds and fails the case.

4.4 Figures Checked
-------------------

A case checks every result beat bit for bit (estimate, flags, iterations,
valid count and frame number), the data and response of every AXI read, and
the response of every write. The workload's measured frame gives
``track_cycles`` at ``LANES`` = 4 and 5, which must not exceed 2,300 core
cycles.
