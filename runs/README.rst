==================
fgs_tracker Runs
==================

1 Runs Table
============

Every run that decided something is listed below, with the commit of the inputs that it used. Setup slack
is the worst ``core_clk`` slack at ``ss_100C_1v60`` with the long-life derates, hold is the worst hold
slack at ``ff_n40C_1v95``, and area is the standard-cell area. A dash means that the stage did not
produce the figure.

.. list-table::
   :header-rows: 1
   :widths: 5 25 10 10 9 9 9 9 7 14

   * - Run
     - Purpose
     - Commit
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - R1
     - First synthesis, ``LANES`` = 4
     - 04a79e0
     - synthesis
     - -1.99 (estimate)
     - -
     - -
     - -
     - -
     - 92,912 cells, 1.004 mm2
   * - R2
     - First synthesis, ``LANES`` = 5
     - 04a79e0
     - synthesis
     - -1.64 (estimate)
     - -
     - -
     - -
     - -
     - 105,228 cells, 1.104 mm2
   * - R3
     - First placement, ``LANES`` = 4
     - a498f50
     - placement
     - -0.200
     - -1.591
     - -
     - not run
     - not run
     - 1.106 mm2 with scan flops
   * - R4
     - Mutant check start
     - 08a4ad7
     - RTL
     - -
     - -
     - -
     - -
     - -
     - -
   * - R5
     - First whole sign-off
     - 08a4ad7
     - detailed route
     - -0.693
     - -32.05
     - 0.038
     - 0
     - 0
     - 1.292 mm2
   * - R6
     - Mutant survivors
     - 3878177
     - RTL
     - -
     - -
     - -
     - -
     - -
     - -
   * - R7
     - Routing and routed closure, runs B1 to B12
     - 2483d47
     - ECO
     - +0.012
     - 0
     - 0.028
     - 5
     - 0
     - 1.329 mm2
   * - R8
     - Second whole sign-off, layout of B11
     - 2483d47
     - final
     - +0.012
     - 0
     - 0.028
     - 5
     - 0
     - 1.329 mm2
   * - R9
     - Whole sign-off of the final layout, run B13
     - 2f20774
     - final
     - +0.061
     - 0
     - 0.106
     - 0
     - 0
     - 1.311 mm2

   * - R10
     - npc.2 cause, layouts B14 and B16
     - 3cc7009
     - final
     - -
     - -
     - -
     - 0
     - 0
     - 1.319 mm2
   * - R11
     - Clock trunks drawn on corridors, layouts B14 to B18
     - 837c20f
     - final
     - +0.030
     - 0
     - 0.053
     - 0
     - 0
     - 1.319 mm2
   * - R12
     - Two clean builds compared, layouts B16 and B16b
     - 537cd2d
     - final
     - -0.001
     - -0.001
     - 0.050
     - 0
     - 0
     - 1.319 mm2

   * - R13
     - Release 1.0, clean build and whole sign-off, layout B18
     - 837c20f
     - final
     - +0.031
     - 0
     - 0.053
     - 0
     - 0
     - 1.319 mm2
   * - R14
     - Trunk stacks, joins and the ECO, layouts B19 to B25; whole flow of B25
     - 47f6e91
     - eco
     - -0.088
     - -0.088
     - 0.070
     - 0
     - 0
     - 1.325 mm2
   * - R15
     - Operand copies, macro bands and the ECO, layouts B26 to B29; whole flow of B29
     - fe43409
     - eco
     - +0.031
     - 0
     - 0.028
     - 0
     - 0
     - 1.324 mm2
   * - R16
     - Release 1.0, clean build and whole sign-off, layout B29 again
     - fe43409
     - final
     - +0.031
     - 0
     - 0.028
     - 0
     - 0
     - 1.324 mm2
   * - R17
     - Where the ``core_clk`` insertion delay goes, layout B29 measured stage by stage
     - a92ebe4
     - final
     - -
     - -
     - -
     - -
     - -
     - -
   * - R18
     - Drawn top of the ``core_clk`` tree, layout B30, whole sign-off
     - 77c6f55
     - final
     - +0.056
     - 0
     - 0.128
     - 0
     - 0
     - 1.345 mm2
   * - R19
     - Balancing at the tree stage, layouts B31 to B34
     - working files
     - route
     - -
     - -
     - -
     - 0
     - -
     - -
   * - R20
     - Balancing on the routed design, layouts B35 to B39
     - 00aa85b
     - balance
     - -
     - -
     - -
     - 0
     - -
     - -
   * - R21
     - Release 1.1, clean build and whole sign-off, layout B40
     - cfcd0a4
     - final
     - +0.035
     - 0
     - 0.134
     - 0
     - 0
     - 1.338 mm2
   * - R22
     - Taps in the channels and balancing both ways, layouts B41 to B53; figures of B44 from the flow's
       ECO stage
     - working files to 28414c4
     - eco
     - +0.080 (flow)
     - 0
     - 0.037 (flow)
     - 0
     - 0
     - 1.321 mm2
   * - R23
     - Release 1.2, clean build and whole sign-off, layout B53
     - 28414c4
     - final
     - +0.052
     - 0
     - 0.060
     - 0
     - 0
     - 1.323 mm2
   * - R24
     - Front-end budget, tree-stage padding and early leaves, layouts B57 to B65; figures of B62 from the
       flow's ECO stage
     - working files to e0146e0
     - eco
     - -0.083 (flow)
     - -0.150 (flow)
     - 0.109 (flow)
     - 0
     - 0
     - 1.331 mm2
   * - R25
     - Release 1.3, repaired capture slots and result port, clean build and whole sign-off, layout B67
     - 36a07d2
     - final
     - +0.005
     - 0
     - 0.033
     - 0
     - 0
     - 1.311 mm2
   * - R26
     - Release 1.4, clock-tree repairs on the same RTL, layouts B68 to B76, clean build and whole
       sign-off of layout B73
     - 3727e8d
     - final
     - +0.030
     - 0
     - 0.048
     - 0
     - 0
     - 1.315 mm2
   * - R27
     - Release 1.5, antenna, trunk slew and front-end density on the same RTL, layouts B77 to B81,
       clean build and whole sign-off of layout B81
     - 71cb01d
     - final
     - +0.056
     - 0
     - 0.033
     - 0
     - 0
     - 1.332 mm2
   * - R28
     - Release 1.6, clock-path slew on the long ribs on the same RTL and routed design, layout B82,
       clean build and whole sign-off of layout B82
     - dc9c29c
     - final
     - +0.048
     - 0
     - 0.061
     - 0
     - 0
     - 1.332 mm2

2 Records
=========

Each record gives the cause, the fix and the figures before and after.

.. toctree::

   r01_first_synthesis
   r02_first_placement
   r04_mutants
   r05_first_signoff
   r06_mutant_survivors
   r07_routed_closure
   r08_second_signoff
   r09_third_signoff
   r10_npc_abutment
   r11_trunk_routing
   r12_repeatability
   r13_release
   r14_trunk_joins
   r15_operand_copies
   r16_release
   r17_clock_latency
   r18_drawn_tree_top
   r19_tree_stage_balance
   r20_routed_balance
   r21_release
   r22_channel_taps
   r23_release
   r24_early_leaves
   r25_release
   r26_release
   r27_release
   r28_release
