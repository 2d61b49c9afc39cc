==========
Arithmetic
==========

1 Design
========

The engine factors the regularized matrix A = G + sI as A = L D L^H by
Gaussian elimination without row exchanges, forms R = L^-1, and returns the
lower half of A^-1 = R^H D^-1 R. The triangular inverse is built during the
elimination itself. Each working row holds its pivot-row part (columns at and
right of the diagonal) and its part of R (columns left of the diagonal), and
every elimination step updates both parts with the same multiplier, so that
when row i becomes the pivot its left part is row i of R. This removes a
separate inversion phase with its chain of dependent diagonals. The product
then sums conj(T_mx) R_my over the rows m at or below x, with T = D^-1 R,
each column over its own rows and the adder tree over the columns.

Every value is a complex mantissa of 17-bit two's complement I and Q with an
exponent, value = mantissa * 2^exponent in input LSB units. Every
accumulation is an exact integer sum of terms that have each been aligned to a
reference exponent fixed before the sum, so the result does not depend on the
order in which the columns and the adder tree add the terms. The reference
model is ``model/minv_model.py``, and the RTL matches it bit for bit.

2 Number formats
================

The formats of the stored and moving values are listed below.

=======================  ===================  ===============================================
Value                    Mantissa             Exponent
=======================  ===================  ===============================================
loaded element a_ij      17-bit I, Q          0
working row, pivot part  17-bit I, Q          0
working row, R part      17-bit I, Q          e_R(i), per row
pivot d_k                17-bit real          0
reciprocal r_k           16-bit, [2^15,2^16)  rho_k, from the reciprocal core
scaled pivot row W_kj    17-bit I, Q          rho_k + 16 (j > k), e_R(k) + rho_k + 16 (j < k)
squared magnitude q_k    16-bit, [2^15,2^16)  e_q, from its leading one
column term              36-bit I, Q          reference of the sum
column accumulator       40-bit I, Q          reference of the sum
adder tree sum           43-bit I, Q          reference of the sum
product element P_xy     17-bit I, Q          e_P(x), per row
output element           16-bit I, Q          inv_exp - 15, per row
=======================  ===================  ===============================================

3 Elimination
=============

3.1 Load
--------

Off-diagonal elements are the 16-bit inputs sign-extended to 17 bits. The
diagonal real part is g + S, saturated to 2^16 - 1, where
S = (SIGMA + 2^15) >> 16 (0 to 2^16) is the integer regularization, and its
imaginary part is 0.

Because g is at most 2^15 - 1, no diagonal saturates while S is at most 2^15,
which holds for SIGMA up to 0x80007FFF. For larger S the engine sees only the
loaded value, so a diagonal that equals 2^16 - 1 is counted as saturated
(section 5). This includes the single input g = 2^16 - 1 - S that lands on
full scale exactly.

3.2 Pivot and reciprocal
------------------------

Step k (k = 0 to 14) takes the current row k as its pivot row. The reciprocal
of its diagonal is formed by the reciprocal core with pivot exponent 0, which
also applies the clamp. A pivot at or below zero, or below the larger of s and
one LSB, is replaced by that threshold and counts as a clamp (section 5). Here
s is taken with its mantissa truncated to 16 significant bits, for the compare
and for the value. For example, SIGMA = 0x80008000 (s = 32,768.5) does not
clamp a pivot of 32,768, and SIGMA = 0x00028000 clamps a pivot of 2 to 2.5.
The reciprocal of d_15 is formed after step 14 for the product.

The pivot, or the threshold, is normalized to x in [2^15, 2^16), so that its
value is x * 2^(E - 16). The seed is y0 = floor((2^32 + D) / 2D) with
D = 2^15 + 128i + 64, where i is x[14:7], and one Newton-Raphson step gives

   y1 = (y0 (2^17 - floor(x y0 / 2^15)) + 2^15) >> 16

The reciprocal r is y1 with rho = -15 - E. When y1 reaches 2^16, r is y1
halved and rho is raised by one.

The scaled row is W_kj = round(P_kj * r, 16) for every column j other than k,
where P_k is the pivot row as stored and r the reciprocal mantissa, rounded
half up and saturated to 17 bits. At j = k the scaled row holds r itself with
exponent rho_k.

3.3 Update
----------

Every row i > k is updated at the columns j <= k (its R part) and j >= i (its
pivot-row part) as

   a_ij <- round(((a_ij << 8) - align(conj(P_ki) W_kj, s_ij)) , 8)

where the product is exact, align() shifts it to the reference exponent of
the result minus 8 (left shifts fill with zeros, right shifts round toward
minus infinity) and saturates it to 36 bits, and round() adds 2^7, shifts
right by 8 and saturates to 17 bits. At j = k the old value is taken as 0,
which starts column k of R. The diagonal keeps a zero imaginary part.

The shift s_ij is the term exponent less the reference, as listed below.

=======================  ===================  ==========
Element                  Term exponent        Reference
=======================  ===================  ==========
pivot part, j >= i       rho_k + 16           -8
R part, j < k            e_R(k) + rho_k + 16  e_R(i) - 8
R part, j = k            rho_k                e_R(i) - 8
next pivot, i = j = k+1  e_q + rho_k          -8
=======================  ===================  ==========

The next pivot d_(k+1) is formed as a_ii - q_k r_k, where q_k = abs(P_(k,k+1))^2
is normalized to 16 bits by its leading one (e_q = bit length - 16, bits below
truncated). The squared magnitude is ready before the reciprocal, so this
update closes the pivot loop in 16 cycles.

3.4 Exponents of R
------------------

The exponent of the R part of row i is fixed at the load, before the first
step, from the bound abs(R_ij) <= sqrt(a_ii / s). The bound holds for every
intermediate value of the row, because every eigenvalue of A is at least s and
the diagonal of the remaining matrix only shrinks. With p the position of the
leading one of the loaded a_ii and t = floor(log2 S), taken from the integer
that the load adds (t = 0 when S = 0),

   e_R(i) = max(1, ceil((p + 1 - t) / 2)) - 15

so that R mantissas stay below 2^15 with one bit of headroom. Taking t from S
rather than from SIGMA keeps 2^t at or below the regularization actually in A,
so t lies between 0 and 16. With S = 0 the bound assumes an eigenvalue of at
least one LSB. An input whose smallest eigenvalue is below 2^t breaks the
bound, and the values beyond it saturate and are flagged (section 5).

4 Product
=========

4.1 Cache fill
--------------

For target row x, each column forms T_mx = round(R_mx * r_m, 16) for its rows
m > x (exponent e_R(m) + rho_m + 16), and takes T_xx = r_x (exponent rho_x),
into a double-buffered cache.

4.2 Sums
--------

Each element (x, y), y <= x, is the exact sum over m >= x of
align(conj(T_mx) R_my, shift) with R_xx = 2^15 at exponent -15. The reference
exponent is -t - 32 for every element of the matrix. The terms are aligned and
saturated to 36 bits as in the elimination, summed by each column over its
own rows, and summed over the columns by the adder tree without loss.

The clamp keeps every pivot above 2^(t-1), so rho <= -15 - t, and with e_R
between -14 and -7 the left shifts are at most 2 e_R(m) + rho_m + 48 + t <= 19 in the
product and e_R(k) + rho_k + 24 - e_R(i) <= 16 in the elimination. The
column's aligner covers left shifts up to 19 and right shifts of any length.

4.3 Row exponent
----------------

The diagonal element of each row is computed first. With D the position of
the leading one of its sum and M the largest D of rows 0 to x, the row is
rounded with

   n(x) = max(0, ceil((D + M + 2) / 2) - 15),    e_P(x) = -t - 32 + n(x)

because abs(X_xy) <= sqrt(X_xx X_yy). Every element of the row is rounded half
up by n(x) bits and saturated to 17 bits, and the diagonal keeps a zero
imaginary part.

5 Clamps and saturation
=======================

Every event below adds to CLAMP_COUNT, sets STATUS.CLAMP and raises
``inv_err`` on every beat of the matrix.

==================================================  ==========================
Event                                               CLAMP_COUNT increment
==================================================  ==========================
pivot clamped by the reciprocal core (section 3.2)  1 for each pivot
loaded diagonal at 2^16 - 1 with S above 2^15       1 for each diagonal
saturation in the elimination or the product        1 for the matrix
==================================================  ==========================

A saturation is any of the following, however many times it occurs in the
matrix:

* an update result of the elimination (pivot part or R part, or the next
  pivot) outside 17 bits after rounding, the forced-zero imaginary part of a
  diagonal excepted,
* an aligned term of the elimination, the cache fill or the product outside
  36 bits,
* a cache entry T_mx outside 17 bits after rounding,
* a product element P_xy outside 17 bits after rounding at n(x), the
  imaginary part of the diagonal excepted.

The saturated value is still used, so the result of such a matrix is not
accurate. The rounding of output elements to 16 bits (section 6) can reach
2^15 at the largest element and saturate by one LSB, which is not counted.

6 Output scale
==============

Output row i holds P_iy for y <= i and conj(P_yi) for y > i. Its exponent
inv_exp is the largest of bit_length(max(abs(I), abs(Q))) + e_P over the
nonzero elements of the row, so that every element is below 2^inv_exp. A row
of zeros has inv_exp = -128. Each element is shifted by inv_exp - 15 - e_P,
rounded half up and saturated to 16 bits. The value of an output element is

   inv_mantissa * 2^(inv_exp - 15)

in units of 1/(input LSB).

The values of e_P(x), and with them the reference -t - 32, are held for each
row from the product of the matrix to the end of its output pass. A SIGMA
write or an AXI reset during the output pass changes only the next matrix.

7 Accuracy
==========

7.1 Measured error
------------------

The model was compared with ``numpy.linalg.inv`` in double precision on the
same integer Gram matrices, 100 random channel matrices per condition, with
the command below.

.. code-block:: sh

   python3 model/accuracy.py --count 100

The errors are the largest element error over the largest reference element,
per matrix and per row, as listed below.

=====================================  =========  ========  ========  ========  ========
Matrices                               Condition  Matrix    Matrix    Row       Row
                                       median     median    worst     median    worst
=====================================  =========  ========  ========  ========  ========
64 antennas, 16 users, s = 1 LSB       6.5        1.00e-02  1.95e-02  8.70e-03  2.55e-02
64 antennas, 16 users, s = 16 LSB      6.4        2.45e-03  4.17e-03  2.18e-03  6.26e-03
64 antennas, 16 users, s = 256 LSB     6.2        6.57e-04  1.10e-03  5.65e-04  1.60e-03
24 antennas, correlation 0.5, s = 16   234.5      3.38e-03  7.38e-03  3.67e-03  1.64e-02
64 antennas, 16 users, s = 1/16 LSB    6.5        9.90e-03  1.74e-02  8.60e-03  2.62e-02
=====================================  =========  ========  ========  ========  ========

The diagonal of the Gram matrices is scaled to 2^14. The error falls by about
a factor of four for every factor of sixteen in s, because the bound of
section 3.4 reserves about log2(sqrt(a_ii / s)) bits of each R mantissa for
headroom that a well-conditioned matrix never uses. Below half an LSB the
load adds nothing and t stays at 0, so s = 1/16 LSB is as accurate as
s = 1 LSB. With t taken from s itself, as before, the same matrices gave a
median of 3.67e-02 and a worst case of 6.36e-02.

7.2 Error limit
---------------

Every element of an inverse with ``inv_err`` at 0 lies within a limit of the
double-precision inverse of G + sI. The limit is a first-order bound built
from each rounding of sections 3 and 4, carried through the exact factors of
A. An error bound e on one operand of a product adds e times the magnitude of
the other operand, and products of two error bounds are neglected. A rounding
of both parts of a complex value counts with its magnitude, so half an LSB
on I and Q is sqrt(2)/2 LSB. The roundings are listed below.

==============================  ==============================================
Value                           Rounding error
==============================  ==============================================
loaded diagonal                 abs(s - S) on A, which adds abs(s - S)
                                (abs(X) abs(X))_xy to element (x, y)
working element, pivot part     half an LSB and 2^-8 LSB at each update,
                                exponent 0
working element, R part         the same at exponent e_R(i)
next pivot                      q_k truncated to 16 bits, 2^-15 of q_k
reciprocal r_k                  2^-15 of r_k, and the pivot's own error
                                over the pivot
scaled row W_kj                 half an LSB at its exponent
cache entry T_mx                half an LSB and 2^-8 LSB at
                                e_R(m) + rho_m + 16
product sum                     one LSB at -t - 32 for each aligned term,
                                half an LSB at e_P(x)
output element                  one LSB at inv_exp - 15 on I and Q
==============================  ==============================================

The reciprocal figure is the worst over all 32,768 normalized mantissas,
which is 2.954e-5, just below 2^-15. The output figure covers the rounding to
16 bits and the saturation of a value that rounds to 2^15. The limit does not
apply to a matrix with ``inv_err`` at 1.

The check below computes the limit for each element of the named case sets,
compares the stored vectors with ``numpy.linalg.inv`` and fails on any
element above its limit. It also fails when a vector differs from the model.

.. code-block:: sh

   python3 tests/review/error_limit.py workload basic edges tinysigma nosigma rbound rboundzero

On every matrix of these sets without ``inv_err`` the largest error is at
most 0.37 of its limit (edges, matrix 1).

7.3 Elements below the R resolution
-----------------------------------

The exponent of an R row is fixed from the bound of section 3.4 and not from
the row's values, so an element below half an LSB of that exponent is stored
as 0. The rbound set shows this. Its diagonal is 29,490 (0.9 of full scale),
the pair (0, 1) is 50 and s is 1 LSB, so e_R = -7 and R_10 = -50 / 29,491 =
-1.70e-3 lies below 2^-8. R_10 is stored as 0, and so is element (1, 0) of
the inverse, where double precision gives -5.749e-8. The results for the
element are listed below (inv_exp = -14 in every case).

==============  ==========  ==========  ==========  ==========  ==========
Pair (0, 1), s  Inverse     Double      Error       Error over  Limit
                                        (LSB)       row max     (LSB)
==============  ==========  ==========  ==========  ==========  ==========
50, 1 LSB       0           -5.749e-8   30.9        1.70e-3     106.1
10, 1 LSB       0           -1.150e-8   6.2         3.39e-4     106.1
200, 1 LSB      -2.645e-7   -2.300e-7   18.5        1.02e-3     106.1
50, 0           0           -5.749e-8   30.9        1.70e-3     106.1
==============  ==========  ==========  ==========  ==========  ==========

The error stays within the limit of section 7.2, because the limit carries
the same half LSB of R. The loss is therefore a precision property of the
fixed exponent and not an error of the engine. An exponent for each R row
taken from the data would keep these bits, but it is not built.
