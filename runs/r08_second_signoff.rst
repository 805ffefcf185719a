===================================
R8: Second Whole Sign-off (Run B11)
===================================

The layout of run B11 (record R7) was the first to pass the flow's own routed timing after the ECO. It was
built from the frozen RTL (``c818db4``) with the flow at commit ``2483d47``, before the read-flop strip was
widened, so its die is 3,227.5 x 2,120 um. One whole ``signoff run`` was made on a copy of it, with a copy
of the configuration whose east supply feed points sit on that die's edge. The verdict was SIGNOFF FAIL with
19 checks passed.

1 Results
=========

The table lists each check that did not pass and what followed.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Check
     - Report
     - Cause and fix
   * - crossings, electrical, slack, rtl, lvs
     - ``nothing fails under the pending row``
     - Every item of these checks passed, and the rows that listed them were removed. Setup slack was
       +0.012 ns at ``ss_100C_1v60`` and hold slack +0.028 ns. The RTL comparison passed after the
       recoded one-bit flags, with 2,631 of 50,821 points resting on random cycles. LVS passed with the
       SRAMs as black boxes.
   * - parasitics, power, ir
     - ``34 of 137325 loaded nets have no or partial parasitics``: ``scan_in[*]``, ``s_axi_wdata[12]`` and
       their ``*_port_buffer_net`` nets; ``net s_axi_wdata\[12\]_port_buffer not found``
     - The input port buffers took the port's name with its bus brackets, which the parasitics writer
       leaves unescaped, so the timer found no parasitics for them. The buffers are now named without
       brackets (``scan_in_0_port_buffer``).
   * - clocks
     - ``193.66 ps (at most 150), lane[3].u_jac_lane.py_4[25]$_DFF_P_/CLK; 2 of 16582 pins over`` at
       ``tt_025C_1v80``
     - Both pins were late capture clocks built from ``clkdlybuf4s50_2``, which the ECO no longer uses.
   * - drc
     - ``21 of 'npc.2 : min. npc spacing'`` at (1478.98, 104.92) um and 20 more
     - Open. The tie cells keep a site of padding on each side at every legalization, so the cause is
       still to be found.
   * - record
     - ``runs/signoff.csv has no row for fgs_tracker``
     - Recorded by the next whole run.

Mutants (26 of 30), gatesim (22 items), equiv, routing, antenna, grid, macros, placement and the
function checks passed. Paths through the SRAMs are estimates, because their timing views are typical
only. The next layout (run B13) came from the flow with both fixes and the widened strip.
