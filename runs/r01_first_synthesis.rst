=====================================
R1 and R2: First Synthesis and LANES
=====================================

The full RTL was synthesized at the slow corner (``ss_100C_1v60`` with the SRAM Liberty) at both legal
values of ``LANES``, with registers kept and before scan insertion. The counts decide ``LANES``, since
the specification sets it to the value nearer the planned 85,000 cells (plan section 8).

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Registers
     - Standard-cell area
     - Distance from 85,000
   * - 4
     - 92,912
     - 16,242
     - 1.004 mm2
     - 7,912
   * - 5
     - 105,228
     - 17,024
     - 1.104 mm2
     - 20,228

``LANES`` is set to 4. The count is 9% over the plan. The datapath was estimated unit by unit at the same
corner at about 10,100 cells a lane (12% over the planned 9,000), 6,100 for the accumulators and
9,000 for each solver (19% under the planned 11,000). The front end came to about 21,000 cells against
the planned 17,000. Nothing was added or removed to approach the plan, and the planned size in the
specification is corrected to the measured count.

The synthesis timing estimate missed the clock by 1.99 ns at ``LANES`` = 4 on a solver path, with ideal
clocks and wire-load estimates. Placement (R3) is the first judged figure.
