=============================================
R6: Testbench Checks for the Mutant Survivors
=============================================

After R4 the sign-off mutant check caught 21 of the 30 drawn mutants (70%, against 85%). Each of the nine
survivors was traced to the behaviour at the ports that it changes, and that behaviour was looked up in
the specification. Five of them change a behaviour that the specification fixes but the testbench did not
check, and four change none.

Cause
-----

Two port rules were checked too loosely. The pass-through monitor accepted any valid bit equal to the input
during the first edges after a pixel reset, so a reset synchronizer held in its scan bypass, which lets the
valid bit through two edges early, passed. The ``axi_aclk`` monitor checked the length of each phase but
not that the clock stops during a core reset, so a divider clear stuck inactive, which leaves the clock
running at 52.5 MHz through the reset, passed.

Three survivors lie in logic that no test case reached. A flux estimate at its 24-bit limit needs a star
fitted to more than 131,071 counts, and the bit length of the flux diagonal sum decides the scaling only
below 12 bits, while every case had a PSF table of peak 1, which gives F close to the star's peak and
diagonal sums of 26 bits. No case had window 0 outside the frame in x alone, which the clipped frame of
run ``edges`` gives only to window 3.

Fix
---

The pass-through check is now exact. ``pix_out_side[0]`` must stay low until the fourth ``pix_clk`` edge
after ``pix_rst_n`` rises, which the plan's two synchronizer edges and two stages give, and the documents
now state that count where they said "the second edge". ``axi_aclk`` may not rise later than three
``core_clk`` periods after ``core_rst_n`` falls while the reset lasts. A new case ``limits`` loads a
Gaussian PSF table of peak 25 of 4096, so that F comes to about 164 times a star's peak, and clips its
second frame to 72 columns, which puts window 0 outside in x alone. It runs as ``test=limits,seed=11``.

The first error of each of the five in the check's own runs is given below.

::

   3   test=limits      [432413.410 ns] ERROR result beat 4 of frame 0 is 00821879ff004330, expected 00807fffff0032aa
   7   test=limits      [484804.934 ns] ERROR results of frame 1 are late
   10  test=limits      [432356.266 ns] ERROR result beat 0 of frame 0 is 000053e8d4003257, expected 000053e8ba003257
   13  test=reset_pix   [348378.798 ns] ERROR pix_out valid high 2 pix_clk edges after the pixel reset
   14  test=reset_core  [345211.666 ns] ERROR axi_aclk still running 29.061 ns into a core reset

The whole check was run again on the same draw (``signoff run signoff/fgs_tracker.toml --only
bench,mutants``).

::

   PASS  bench        15 of 15 items passed, 46 s
   PASS  mutants      4 of 4 items passed, 408 s
   all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
   control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

The figures before and after are given below.

============================= ============ ============
Figure                        Before       After
============================= ============ ============
mutants caught, all draw      21 of 30     26 of 30
mutants caught, control draw  19 of 20     19 of 20
bench runs                    10           11
``track_cycles``              2,188        2,188
============================= ============ ============

Open
----

Mutants 8, 12, 21 and 23 of the draw still survive. None changes a behaviour that the specification fixes,
and the reason for each is given in the test plan (Top-Level Testbench, section 6). No proof was run on
them, and the check did not prove them equivalent within its time. The survivor of the control draw
(``pix_correct``, ``frame_overflow`` loaded in every cycle but the marker's) is read only in the cycle of
``frame_ready``, and the flags that it loads are held from the marker's pop until then, so it gives the
same value there.
