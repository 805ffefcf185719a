===============================
R4: Mutant Check Cannot Start
===============================

The sign-off mutant check first runs every bench run with no mutant on, on its own reading of the RTL.
That run fails at commit 08a4ad7, although the same runs pass on the RTL in Verilator and in the simulator
(``bench`` passes 14 of 14 items).

::

   error run: with no mutant on, run test=workload of fgs_tb does not pass on the RTL as Yosys reads it:
   BENCH FAIL with 36 errors, after: [515319.830 ns] ERROR result beat 2 of frame 0 is
   004a000000000000, expected 004108a17900380b

Windows 1 to 3 come out with a zero estimate and the singular and lost flags, while window 0 is right.
The check reads the RTL with Yosys (``read_slang``, ``proc``, ``flatten`` and its ``opt`` passes), inserts
its selectors, and writes the word-level netlist with ``write_verilog`` after ``pmuxtree`` and
``bwmuxmap``. The same reading was repeated outside the check with the same commands and bisected by
what is mapped to gates before it is written. The results are given below.

.. list-table::
   :header-rows: 1

   * - Reading written
     - Workload
   * - Per unit, mapped to gates (track_ctrl, axi_regs, result_out, win_buffer, psf_table, pix_correct, win_capture,
       nls_solver, normal_acc), each alone in the RTL
     - pass
   * - Whole design, memories and all cells mapped to gates
     - pass
   * - Whole design flattened with the check's ``opt`` passes, mapped to gates
     - pass
   * - The check's word-level netlist
     - fail
   * - Word-level netlist with only the ``$shiftx`` cells mapped to gates
     - pass
   * - Word-level netlist with memories, ``$demux``, ``$bmux``, ``$aldff`` or the shifts mapped
     - fail

The failure thus rests on how some ``$shiftx`` cells are written and then simulated, not on the RTL.

Cause
-----

Mapping the cells one group at a time narrowed it to three, the writes of the register block's per-window
start values (``start_xy[32*window +: 32] <= merged`` and the two 24-bit fields). Yosys turns each such write
into a mask and a data select whose base is ``-32*window``, and writes the select as
``merged[$signed(base) +: 128]``. The standard defines a partly out-of-range select, in which the bits
inside the vector are read and the rest are X. The simulator of the check instead wraps a negative base
modulo the vector width, so the data lands at bits [31:0] for every window. The mask is right, and windows 1
to 3 were loaded with zero start values, which gave the zero estimates. This module reproduces it on its own:

::

   module negbase(input [31:0] a, input [1:0] w, output [127:0] y);
     wire [33:0] b = - { w, 5'h00 };
     assign y = a[$signed(b) +: 128];
   endmodule

With ``a = 32'hdeadbeef`` and ``w = 1``, a four-state simulator gives ``deadbeef`` at bits [63:32] and X
elsewhere, while the check's simulator gives ``deadbeef`` at bits [31:0] for every ``w``.

Fix
---

The start values are now held as word arrays indexed by window, as the origins already were, and packed
onto the unchanged ports by a generate loop (commit ``c818db4``). A sequential equivalence proof of the old
and new register block (946 points) and the front-end unit bench passed. The check's netlist then has no
negative select base, every run passes with no mutant on, and the check scores the draw. It caught 21 of 30
mutants (70%, against 85%) and 19 of 20 control mutants. The nine survivors are listed in ``signoff/pending``
and get stronger testbench checks.
