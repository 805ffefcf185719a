..
   =============================================================================
   fit_arithmetic.rst  Bit-level definition of the PSF fit
   =============================================================================

==============
Fit Arithmetic
==============

1 Design
========

Each pass over a 16 x 16 window evaluates the PSF model at the window's
current estimate, forms the Gauss-Newton normal equations for flux,
position and background, and solves them for one update of the estimate.
The lanes (``jac_lane``) compute one pixel's Jacobian row and its products,
``normal_acc`` sums them over the pass, and ``nls_solver`` scales the sums,
factors the 4 x 4 system as LDL^T and updates the estimate.

Every value below is a two's complement integer. ``a >>> n`` is an
arithmetic right shift, so it rounds toward minus infinity (floor), and a
negative ``n`` means a left shift by ``-n``. ``sat(v, n)`` clamps ``v`` to
the signed n-bit range, and ``clamp(v, lo, hi)`` to ``[lo, hi]``. No other
rounding or saturation takes place. The reference model (``model/fit.py``)
implements exactly this definition.

2 Operands
==========

The estimate of a window is held in the following fields.

======== ======= ========== ==================================
Field    Bits    Format     Meaning
======== ======= ========== ==================================
F        24      Q.6        peak amplitude in counts
X        16      Q.10       column of the star, in pixels
Y        16      Q.10       row of the star, in pixels
B        24      Q.6        background in counts
======== ======= ========== ==================================

The packed estimate is ``{8'b0, B, Y, X, F}`` (88 bits, F in bits
[23:0]). Pixel ``i`` of a window row lies at coordinate ``i``.

A PSF word holds three fields.

======== ======= ========== =============================================
Field    Bits    Format     Meaning
======== ======= ========== =============================================
P        [31:20] unsigned   PSF value, ``p = P / 4096``
DX       [19:10] signed     derivative by the star column, ``DX / 256`` per pixel
DY       [9:0]   signed     derivative by the star row, ``DY / 256`` per pixel
======== ======= ========== =============================================

3 PSF Addressing
================

Window pixel (i, j) reads sample (u, v) of the 64 x 64 table, word
``v * 64 + u``, where

::

   u = 32 + 4*i - (X >>> 8)
   v = 32 + 4*j - (Y >>> 8)

The sample is in range when ``0 <= u <= 63`` and ``0 <= v <= 63``. Out of
range, the word is taken as 0, so P, DX and DY are all 0 while the pixel
still counts in the sums. The sample fractions are common to the whole pass:
``fx = X & 255`` and ``fy = Y & 255``.

4 Lane
======

A lane takes one pixel value ``c`` (16 bits, unsigned), its valid bit, the
PSF word, ``fx``, ``fy``, F and B, and computes the following values.

::

   pi = P + ((fx*DX + fy*DY) >>> 6)        14 bits signed
   Fl = F >>> 6                            18 bits signed
   Bl = B >>> 6                            18 bits signed
   J0 = pi
   J1 = sat((Fl*DX) >>> 8, 18)
   J2 = sat((Fl*DY) >>> 8, 18)
   m  = ((Fl*pi) >>> 12) + Bl
   r  = sat(c - m, 18)

The 14 terms are ``J0*J0, J0*J1, J0*J2, J0, J1*J1, J1*J2, J1, J2*J2, J2,
1, J0*r, J1*r, J2*r, r``, in the order of the sums in section 4.5. A pixel
whose valid bit is 0 gives 14 zero terms. Every product is exact, and its
operands are at most 18 bits wide.

The terms are the Jacobian of the model ``m = F*p + B`` scaled by 4096 in
the flux column, so the flux unknown of the system is ``dF / 4096`` in
counts. The other unknowns are in pixels and counts.

5 Sums
======

``normal_acc`` adds each term over the valid pixels of a pass into a 48-bit
signed sum. The sums are packed as ``{b3, b2, b1, b0, A33, A23, A22, A13,
A12, A11, A03, A02, A01, A00}`` with A00 in bits [47:0]. ``Aij`` is the
sum of ``Ji*Jj`` (with J3 = 1) and ``bi`` the sum of ``Ji*r``, so A33 is
the count of valid pixels. The largest term magnitude is 2^34 (J1*J1 and
J1*r), so 256 pixels stay below 2^42 and no sum can wrap.

6 Solver
========

6.1 Scaling
-----------

Each unknown k gets its own exponent from its diagonal sum, and the right
hand side gets one exponent of its own. Here ``nb(v)`` is the bit length of
``v`` for ``v >= 0`` and of ``-v - 1`` otherwise, so that ``v`` lies in
``[-2^nb, 2^nb)``.

::

   s[k]   = (nb(A[k][k]) - 21) >>> 1                  -11 .. 13
   a[i][j] = A[i][j] >>> (s[i] + s[j])                24 bits, Q22
   t      = max over k of (nb(b[k]) - s[k]) - 16
   c[k]   = b[k] >>> (s[k] + t)                       17 bits, Q16

The diagonal mantissas ``a[k][k]`` lie in ``[2^20, 2^22)`` unless the sum is
0. Because ``|A[i][j]|^2 <= A[i][i] * A[j][j]`` holds exactly for the
integer sums, every ``a[i][j]`` lies in ``[-2^22, 2^22)``, so no saturation
is needed. Every ``c[k]`` lies in ``[-2^16, 2^16)``. The real system is
``C x = c`` with ``C = a / 2^22`` and ``c`` read as Q16.

6.2 Formats
-----------

The solver works on 24-bit signed words in three formats.

=================== ========= ===========================================
Quantity            Format    Notes
=================== ========= ===========================================
a, w, D             Q22       matrix entries, partial sums and pivots
L                   Q17       unit lower triangle below the diagonal
c, z, y, x          Q16       right-hand side and solution, in place
reciprocal ``R``    mantissa  ``1/D = R * 2^-h`` with ``R`` in [2^22, 2^23)
=================== ========= ===========================================

Every result of the solver passes through one of two operations:

::

   scale(p, q, n) = sat((p*q) >>> n, 24)
   msub(v, l, q)  = sat(v - ((l*q) >>> 17), 24)

6.3 Reciprocal and Pivot Threshold
----------------------------------

A pivot ``D`` below ``2^10`` (``2^-12`` of the scaled diagonal, zero and
negative values included) marks the system singular. Otherwise

::

   h  = bit length of D                         11 .. 23
   Dn = D << (23 - h)                           [2^22, 2^23)
   R  = min(2^23 - 1, floor(2^45 / Dn))

The clamp acts only at ``Dn = 2^22``.

6.4 Factorization
-----------------

``w`` starts as the lower triangle of ``a`` (``w[i][j] = a[j][i]`` for
``i >= j``). For each column ``j`` from 0 to 3:

1. ``w[j][j] = msub(w[j][j], L[j][k], w[j][k])`` for k = 0 .. j-1, in that
   order. The result is the pivot ``D[j]``.
2. If ``D[j] < 2^10`` the system is singular and the solve stops.
3. ``R[j], h[j]`` from section 4.6.3.
4. For each ``i`` from j+1 to 3, ``w[i][j] = msub(w[i][j], L[i][k],
   w[j][k])`` for k = 0 .. j-1 in that order, then
   ``L[i][j] = scale(w[i][j], R[j], h[j] + 5)``.

Only the order of the updates into each destination is fixed, so the
hardware may interleave destinations freely.

6.5 Solve
---------

::

   z[i] = msub(z[i], L[i][k], z[k])      z = c; i = 1..3, k = 0..i-1 ascending
   x[i] = scale(z[i], R[i], h[i])        i = 0..3
   x[i] = msub(x[i], L[k][i], x[k])      i = 2..0, k = 3..i+1 descending

6.6 Update
----------

The solution in estimate units is ``x[k]`` shifted by its own exponent,
and it is clamped before it is added.

::

   e = (t - s[0] - 4,  t - s[1] - 12,  t - s[2] - 12,  t - s[3] - 16)
   d[k] = clamp(x[k] >>> -e[k], -2^25, 2^25 - 1)
   dX = clamp(d[1], -1024, 1024)
   dY = clamp(d[2], -1024, 1024)
   F' = sat(F + d[0], 24)
   X' = sat(X + dX, 16)
   Y' = sat(Y + dY, 16)
   B' = sat(B + d[3], 24)

The offsets follow from the units: the flux unknown is ``dF / 4096``
counts and F is Q.6 (+18), X and Y are Q.10 (+10), B is Q.6 (+6), and the
solution is ``x / 2^16`` scaled by ``2^(t + 6 - s[k])`` (section 4.6.1).

6.7 Outputs
-----------

The solver reports three flags with the new estimate.

============= ===========================================================
Output        Rule
============= ===========================================================
singular      a pivot fell below ``2^10``. The estimate is returned unchanged
outside       the returned F is 0 or less, or X or Y lies outside
              ``[0, 16384)`` (0 to 16 pixels)
small_step    not singular, ``|dX| < 16`` and ``|dY| < 16`` (1/64 pixel)
============= ===========================================================

The last-iteration input (``in_last_iter``) does not change the arithmetic,
and the solver does not read it.

7 Window Fit
============

A window is fitted in 8 iterations. Each pass computes the sums at the
current estimate, and the solver's result is written back unless it is
singular or outside. In that case the window is lost for the frame, its
estimate stays at the last written value, and the later results of its
passes are ignored. The window flags follow from that.

============= ===========================================================
Flag          Rule
============= ===========================================================
lost          a solve of the frame was singular or outside
singular      the solve that made the window lost was singular
converged     not lost, and small_step on the 8th iteration
iterations    number of estimates written back (0 to 8)
============= ===========================================================

8 Accuracy
==========

The model was run on 200 noise-free stars with a Gaussian PSF of sigma 1
pixel, 300 to 50,000 counts, positions from 1 to 15 pixels and starts up
to 1.5 pixels off with a flux of 1,000 counts. 198 fits converged, all
within 0.016 pixel of the true position. The other two started within half
a pixel of the window edge, stepped out of the window in the first
iteration and were flagged lost. The step is exact to about 1e-4 of its
largest scaled component on well-conditioned systems. Systems with a
condition number above about 1000 (a star mostly outside the valid
pixels) lose up to a few percent of the step, which slows convergence but
does not move its end point, because the sums themselves are exact.

The scaled flux column cannot see the six fraction bits of F and B, since
the lane uses ``F >>> 6`` and ``B >>> 6``. Those bits therefore wander
within one count between iterations, and only X and Y enter the converged
test.

9 Implementation
================

9.1 Lane
--------

``jac_lane`` has a fixed latency of 5 cycles (``LANE_LATENCY``). Inputs
taken in cycle 0 give terms in cycle 5, and a lane accepts a pixel every
cycle. The following table gives its stages.

======= ==============================================================
Stage   Work
======= ==============================================================
0       input registers, ``Fl`` and ``Bl`` taken from F and B
1       ``pi``, ``J1``, ``J2`` (18 x 10 products with saturation),
        ``c - Bl``
2       ``Fl * pi``
3       ``r``; J0, J1, J2 and r forced to 0 for a masked pixel
4       the nine products and the linear terms
======= ==============================================================

The port ``terms`` (504 bits) holds the 14 terms in sum order, each
sign-extended to 36 bits, term k in bits ``[36k+35:36k]``.

9.2 Accumulators
----------------

``normal_acc`` delays ``acc_first``, ``acc_last`` and ``acc_window`` by
``LANE_LATENCY``, adds the terms of all lanes and the running sum in one
cycle, and copies the total of a pass into a held register when the last
cycle of the pass arrives. ``sums_valid`` is asserted 6 cycles after the
cycle that carries ``acc_last`` at the lane inputs. The held sums stay
unchanged until the next pass ends, at least ``ceil(256 / LANES)`` cycles.

Each sum register is only as wide as the range of its sum over 256 pixels,
and the 48-bit port field is its sign extension. The widths are listed in
the following table.

============================== =====
Sums                           Bits
============================== =====
A00                            35
A01, A02, b0                   39
A03                            22
A11, A12, A22, b1, b2          44
A13, A23, b3                   26
A33                            10
============================== =====

9.3 Solver
----------

``nls_solver`` runs a fixed sequence of 93 cycles. ``start`` is taken only
while ``busy`` is low. ``in_est`` and ``in_window`` are read in the start
cycle, and ``in_sums`` must hold from the start cycle through the 14
cycles after it. ``busy`` is high from the cycle after ``start`` through
the cycle of ``done``, which is asserted for one cycle 93 cycles after
``start``. The estimate and the flags hold from ``done`` until the next
``start``. A new system can start 94 cycles after the previous one, so one
solver takes every second pass at either ``LANES``.

The solver contains a scaling unit (``sum_scaler``), a reciprocal unit
(``recip_unit``), a register file of twenty 24-bit words, one shared
multiplier and an update unit. The multiplier is pipelined in four cycles
(operand read, four 24 x 6 partial products, their sum, then shift,
subtraction and saturation), so a result can be read 4 cycles after its
operation issues. The reciprocal unit normalizes the pivot in one cycle
and retires two quotient bits in each of the next 11, so a reciprocal is
ready 12 cycles after its pivot. The phases are given in the following
table, with cycles counted from ``start``.

============ ============================================================
Cycles       Work
============ ============================================================
0            bit lengths of the diagonal sums
1 to 5       bit lengths of b0 to b3 and the exponent t
1 to 15      one sum scaled a cycle into the register file (A00 first)
3 to 14      reciprocal of pivot 0
15 to 28     column 0 of L, updates by column 0, y0
23 to 44     reciprocal of pivot 1, column 1 of L, its updates, y1
43 to 61     reciprocal of pivot 2, L32, its updates, y2
63 to 90     reciprocal of pivot 3, y3 and the back substitution
78 to 92     updates of B, Y, X and F, each in three cycles
92           flags
93           ``done``
============ ============================================================

The chain of four reciprocals and the dependent products between them sets
the latency. Every update of one register issues at least two cycles after
the previous one, because the base is read one cycle before the result is
written.

9.4 Resets
----------

``rst_n`` clears the control state asynchronously: the valid bits of the
lane pipeline, the delayed pass markers and ``sums_valid`` of the
accumulators, and the sequencer, decoded operations, pipeline valid bits
and output flags of the solver. The datapath registers (operands,
products, sums, register file, reciprocal and estimate) have no reset.
They are loaded before they are read, so after reset every output is
either cleared or qualified by a strobe.

9.5 Size
--------

The cell counts below come from synthesis of each unit alone at the slow
corner, with every register kept and timing met at 105 MHz with the
long-life derate (1.134). They include registers and exclude buffers that
layout adds.

=============================== ========= =========== ==========
Unit                            Cells     Registers   Instances
=============================== ========= =========== ==========
``jac_lane``                    10,068    720         LANES
``normal_acc`` (LANES = 4)      6,140     987         1
``normal_acc`` (LANES = 5)      6,726     987         1
``nls_solver`` with sub-units   8,953     1,169       2
=============================== ========= =========== ==========

The datapath comes to about 64,300 cells at ``LANES = 4`` and 75,000 at
``LANES = 5``. Repeated runs on the same source differ by about 1%. A lane
is about 12% above the 9,000 cells first planned, because it holds 14
products, and the two solvers are about 19% below their 22,000.

10 Verification
===============

The model is checked by ``tests/model/test_fit.py``. The unit benches in
``tests/unit`` read vectors that ``tests/unit/fit_vectors.py`` writes from
the model, and ``tests/unit/run_unit.sh`` builds and runs them at
``LANES`` 4 and 5. The following table lists them.

======================= =================================================
Bench                   Checks
======================= =================================================
``datapath_tb``         sums of 120 passes bit for bit (random stars and
                        masks, raw words, saturating extremes), window,
                        the drain latency of 6 and the held sums. Then
                        eight-iteration fits through lanes, accumulators
                        and solver against the model, for stars of 300,
                        50,000 and 5,000 counts, a star leaving the window
                        and a masked window
``nls_solver_tb``       2,000 systems bit for bit (estimate and flags),
                        among them the iterations of the 300 and 50,000
                        count fits, near-singular and singular systems and a
                        power-of-two pivot. The sums are changed after
                        their read window. Latency and start interval are
                        measured
======================= =================================================
