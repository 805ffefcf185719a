..
   =============================================================================
   frontend.rst  Pixel capture, correction, AXI and clocking
   =============================================================================

=========
Front End
=========

1 Interfaces to the Core Units
==============================

``pix_correct`` writes one corrected half row at a time into ``win_buffer``.
All four banks are written in the same cycle at one word address, together
with the half row's valid count. The signals below are driven by
``pix_correct`` and are valid in the cycle in which ``wr_en`` is high.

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
the window buffers waits at most one cycle behind it. The count array is
indexed by ``wr_addr`` and never by a separate address.

Frames are handed to ``track_ctrl`` with a strobe. Both buffer halves are free
after reset, and capture starts in half 0. After ``frame_ready`` the front end
writes the next frame into the other half as soon as that half is free. A
half is free again when ``release_en`` names it, and ``win_buffer`` clears
its counts on the same strobe.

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

``frame_ready`` follows the last ``wr_en`` of the frame, and it is never
raised again before the half that it names has been released.

After a pixel reset alone, the half row counts of the half that was being
written are zeroed by ``pix_correct`` itself. It writes the 128 words of
that half with zero data and zero counts (128 core cycles), so a later frame
in the same half never sees counts of the discarded frame. AXI reads of the
window buffers wait during that time.

Each table reached over AXI has a port of the same form, driven in the core
clock domain: ``psf_table`` (``table_*``), ``pix_correct`` for the maps
(``map_*``) and ``win_buffer`` for read-back (``axi_*``).

================ ====== =======================================================
Signal           Bits   Meaning
================ ====== =======================================================
``*_en``         1      request, held until accepted
``*_we``         1      write (not on the window buffers)
``*_wmask``      4      byte enables of a write
``*_index``      12     word index: PSF word n; map word with bit 9 set for
                 10     the flat map; window buffer word q
``*_wdata``      32     write data
``*_hold``       1      the request is not accepted in this cycle
``*_rdata``      32     read data, two cycles after the accepting cycle
================ ====== =======================================================
