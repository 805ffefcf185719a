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

The failure thus rests on how the 17 ``$shiftx`` cells (indexed part selects with a variable base) are
written and then simulated, not on the RTL. Recoding the selects of ``result_out`` as array reads did not
change the outcome. The item stays open with a ``tool:`` reason in ``signoff/pending``. In its place
stand the planted faults of the unit benches (each unit bench failed on deliberately broken copies of its
unit) and of the testbench (six broken RTL copies, each caught by the run meant to catch it). Those are
not the sign-off draw of 50 mutants.
