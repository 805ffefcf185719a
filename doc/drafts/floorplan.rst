Floorplan, Constraints and Placement
====================================

1 Outline
---------

The die is 3,167.5 x 2,120 um (6.72 mm2, 1.49:1), with the core 10 um inside
it. The height follows from the PSF block, four macro rows with their channels
and keep-outs (2,056 um), centred in a core of 2,100 um. The width is the sum
of four columns, of which only the lane column is free. It was set at the
first synthesis at ``LANES`` = 4 so that the standard cells, with scan flops in
place of plain ones, fill 56% of the placeable core.

The columns are listed below from west to east.

============== ========== =====================================================
Column         Width (um) Make-up
============== ========== =====================================================
front end      496.5      60 west channel (40 keep-out, 20 read-flop strip),
                          416.5 turned map, 20 flop strip
window buffers 519.8      20 keep-out, 479.8 macro, 20 keep-out
lane column    635.0      free; the north pins sit over its centre
PSF block      1,496.2    20 keep-out, 683.1 macro, 60 channel, 683.1 macro,
                          20 keep-out, 30 east strip for pass-through stage 2
============== ========== =====================================================

Utilization is standard-cell area over the placeable core, which is the row
area outside keep-outs less the soft placement blockages over the channels.
At the first synthesis (1,106,446 um2 of cells with scan flops) the
placeable core is 1,977,512 um2, so the starting utilization is 56.0%.

2 Macros
--------

Each macro side that carries more than ten signal pins keeps 40 um free of
rows, and every other side 20 um, except the read edge (``dout1``), which
faces a flop strip. A strip between a write edge's keep-out and the core
edge is soft-blocked and holds that port's read flops. Every macro's top edge
lies 0.8 um above a multiple of 6.9 um.

The orientations below put each read edge towards its flop strip.

============================ =========== ================= ======================
Macros                       Orientation Read edge faces   Write edge faces
============================ =========== ================= ======================
``dark_map``, ``flat_map``   R270        east, 20 um strip west channel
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
B, the corridor and the channel between the PSF columns are soft-blocked.

Read flops, with any enable multiplexer in front of them, are put beside
their pins and held there through global placement: in the flop strip on a
read edge, and just past the keep-out on a write edge. Neighbouring bits take
rows in turn.

3 Pins
------

Bit k of ``pix_in_`` and of ``pix_out_`` sit at the same height, centred on
channel B, at a 0.68 um pitch on met3. ``pix_clk`` and ``pix_rst_n`` are 60 um
below them on the west edge. The north pins (``core_clk``, ``core_rst_n``,
``axi_aclk``, ``res_*``, ``s_axi_*``) and the south pins (``scan_*``) are centred
over the lane column on met2 at a 1.38 um pitch.

4 Power Grid
------------

The grid has met1 rails, met4 straps (1.6 um, 27.14 um pitch) between the
macros and met5 straps (1.6 um, 27.2 um pitch) across the die, which run out
to the west and east die edges for the feed points. The upright macros join
the met5 straps at their met4 bars. The turned maps' met4 bars run parallel
to met5, so the core straps are kept 3 um clear of each map and a 1.74 um
met5 strap is drawn over each of its four bars, from the west die edge to
the map's east side, with vias to the bar and to the core's met4 straps.

5 Constraints
-------------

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

6 Scan
------

Every flop is swapped for its scan twin at the floorplan. After global
placement the flops of each clock are cut into chains of equal length by x
order (14 on ``core_clk``, 2 on ``pix_clk``), each chain runs back and forth
over 40 um bands, and a ``dlxtn`` lockup latch on the launching clock stands
wherever a chain passes to another clock net of the tree. No chain ends on a
first synchronizer stage.
