Lane arithmetic
===============

Every value in the lane datapath is an integer with a stated number of
fractional bits. A format ``Qm.f`` is a two's-complement number with ``f``
fractional bits when it is called signed, and an unsigned one otherwise. The
reference model and the RTL compute exactly the integers given here, so the
29 result words are bit-exact between them. Intermediate widths are not
specified: every product and sum below is exact, and the only loss of
precision is at the rounding and saturation steps that are written out.

Notation
--------

``rnd(v, s)`` is ``(v + 2^(s-1)) >>> s`` for ``s > 0`` and ``v`` for ``s = 0``,
where ``>>>`` is an arithmetic shift (floor division by ``2^s``).

``sat(v, lo, hi)`` clamps ``v`` to ``[lo, hi]``. A saturation that changes the
value raises the flag named beside it.

Inputs
------

Point word (``point_data``, 64 bits):

========= ====== ======== =================================================
Field     Bits   Format   Meaning
========= ====== ======== =================================================
kx        15:0   s Q2.13  keyframe ray x, ``(u_k - cx_k) / fx_k``
ky        31:16  s Q2.13  keyframe ray y
rho       47:32  u Q3.13  inverse depth in the keyframe, 1/m
iref      57:48  u 10.0   reference intensity
pw        63:58  u 6.0    point weight
========= ====== ======== =================================================

Pixel word (32 bits, four to a fill beat, the lowest column in bits 31:0):

========= ====== ======== =================================================
Field     Bits   Format   Meaning
========= ====== ======== =================================================
inten     9:0    u 10.0   intensity
gx        20:10  s 11.0   horizontal gradient, levels per pixel
gy        31:21  s 11.0   vertical gradient, levels per pixel
========= ====== ======== =================================================

Pose and parameters (register file, 16 bits each):

=========== ========== ===================================================
Name        Format     Meaning
=========== ========== ===================================================
r00 .. r22  s Q2.14    rotation, row-major
t0 .. t2    s Q3.12    translation, m
fx, fy      u Q10.6    focal lengths, pixels
cx, cy      s Q9.6     principal point relative to the tile's pixel (0, 0)
huber       u Q12.4    Huber threshold, intensity levels
min_depth   u Q4.12    minimum scaled depth
j_shift     u 4.0      right shift applied to the Jacobian (bits 3:0)
=========== ========== ===================================================

Projection
----------

For each row ``j`` of the rotation (``j = 0, 1, 2``)::

    acc_j = r_j0 * kx + r_j1 * ky + (r_j2 << 13) + ((rho * t_j) << 2)
    q_j   = rnd(acc_j, 10)                                  s Q8.17

``q = rho * X'`` is the transformed point scaled by the inverse depth, so
``q_z`` is the scaled depth. ``|acc_j| < 2^34`` and ``|q_j| < 2^24`` for every
input, so no step overflows.

Perspective
-----------

Depth test, which comes first::

    zmin    = max(min_depth, 256)          (256 is 1/16 in Q4.12)
    deep    = q_z > (zmin << 5)
    z       = deep ? q_z : 2^17

The reciprocal therefore sees only ``2^13 < z < 2^24``. It is a table lookup
and one Newton-Raphson step on the normalized depth::

    n       = index of the most significant one of z            13 .. 23
    m       = (z << (24 - n)) >> 9                             u Q1.15, 2^15 <= m < 2^16
    i       = (m >> 8) & 127
    T(i)    = floor((2^25 + 257 + 2*i) / (2 * (257 + 2*i)))     u Q0.16
    e       = (2^32 - m * T(i)) >> 16                           u Q1.15
    r       = (T(i) * e) >> 15                                  u Q1.16, about 2^16 / m

``T(i)`` is ``2^24 / (257 + 2i)`` rounded to nearest, the reciprocal of the
midpoint of the table interval. The relative error of ``r`` is below
6.2 x 10^-5 (6.17 x 10^-5 at m = 63,202). Projected coordinates and inverse
depth::

    xn      = rnd(q_x * r, n + 4)     sat to s16, flag ox       s Q3.12
    yn      = rnd(q_y * r, n + 4)     sat to s16, flag oy       s Q3.12
    iz      = rnd(rho * r, n)         sat to 65535, flag oz     u Q4.12

``xn`` and ``yn`` are ``X'/Z'`` and ``Y'/Z'``, and ``iz`` is ``1/Z'``.
Pixel coordinates in the tile::

    u       = rnd(fx * xn + (cx << 12), 14)   sat to s16, flag ou    s Q11.4
    v       = rnd(fy * yn + (cy << 12), 14)   sat to s16, flag ov    s Q11.4
    col     = u >>> 4,   ax = u & 15
    row     = v >>> 4,   ay = v & 15
    lrow    = row - 15 * lane_id

Note that a step of ``xn`` moves ``u`` by ``fx / 4096`` pixels, which is more
than the 1/16-pixel step of ``u`` when ``fx`` is above 256 pixels.

A point is valid when ``deep`` holds, no flag is raised, ``0 <= col <= 254``
and ``0 <= lrow <= 14``. Every other point is an outlier. An outlier adds
nothing to the sums but one to the outlier count.

Sampling
--------

The footprint is the four pixels at local rows ``lrow`` and ``lrow + 1`` and
columns ``col`` and ``col + 1``. A pixel at local row ``a`` and column ``c``
lives in bank ``2 * (a & 1) + (c & 1)``, at address ``((a >> 1) << 5) | (c >> 3)``,
in slot ``(c >> 1) & 3`` of the 128-bit word (slot ``k`` in bits
``32k + 31 : 32k``). The footprint therefore reads each bank exactly once.

With ``p00`` at ``(lrow, col)``, ``p01`` at ``(lrow, col + 1)``, ``p10`` at
``(lrow + 1, col)`` and ``p11`` at ``(lrow + 1, col + 1)``::

    w00 = (16 - ax) * (16 - ay)     w01 = ax * (16 - ay)
    w10 = (16 - ax) * ay            w11 = ax * ay
    is  = rnd(sum(inten_k * w_k), 4)                            u Q10.4
    gxs = rnd(sum(gx_k * w_k), 4)                               s Q11.4
    gys = rnd(sum(gy_k * w_k), 4)                               s Q11.4

The weights add up to 256, so ``|gxs|`` and ``|gys|`` are at most ``2^14``.

Residual and Huber weight
-------------------------

::

    res     = is - (iref << 4)                                  s Q11.4
    mag     = |res|
    inlier  = mag <= huber
    psi     = inlier ? res : (res < 0 ? -huber : huber)         s Q11.4
    wh      = inlier ? 256 : floor(256 * huber / mag)           u Q1.8
    sw      = pw * wh                                           at most 16,128
    pr      = pw * psi

``psi`` is the Huber influence of the residual and ``wh / 256`` the Huber
weight ``psi / res``. Note that ``huber`` larger than any residual makes every
valid point an inlier of the Huber function. The Huber inlier flag is not
counted; the count word counts valid points.

Jacobian
--------

The photometric Jacobian with respect to the pose increment (translation
first, then rotation)::

    xx = rnd(xn * xn, 12)      yy = rnd(yn * yn, 12)      xy = rnd(xn * yn, 12)
    ga = rnd(fx * gxs, 6)      gb = rnd(fy * gys, 6)                    s Q.4

    j0 = rnd(ga * iz, 12)
    j1 = rnd(gb * iz, 12)
    j2 = -rnd((rnd(ga * xn, 12) + rnd(gb * yn, 12)) * iz, 12)
    j3 = -(rnd(ga * xy, 12) + rnd(gb * (4096 + yy), 12))
    j4 = rnd(ga * (4096 + xx), 12) + rnd(gb * xy, 12)
    j5 = rnd(gb * xn, 12) - rnd(ga * yn, 12)

    Jk = sat(rnd(jk, j_shift), -32768, 32767)                s 16, k = 0 .. 5

Saturation of the Jacobian raises no flag. The host chooses ``j_shift`` so
that typical gradients stay inside 16 bits.

Accumulation
------------

For each valid point, with ``a <= b`` over 0 .. 5::

    H_ab   += (Ja * Jb * sw) >>> 8
    g_a    += Ja * pr
    energy += pr * res
    count  += 1

and for each outlier ``count += 2^24``. Every sum is a 48-bit two's-complement
register cleared when the lane starts. The largest Hessian term is
``2^30 * 63``, so a lane of 512 points stays below ``2^45`` and cannot
overflow. The sum of eight lanes can reach ``2^48``, so the reduction tree
is 51 bits wide and each result word is that total sign-extended to 64 bits.

The count word holds the valid points in bits 23:0 and the outliers from bit
24 up, so the two fields add across lanes without a carry between them.

Result words
------------

============ ===============================================================
Word         Content
============ ===============================================================
0 .. 20      H00 H01 H02 H03 H04 H05 H11 H12 H13 H14 H15 H22 H23 H24 H25
             H33 H34 H35 H44 H45 H55
21 .. 26     g0 .. g5
27           energy
28           count (valid points in 23:0, outliers in 47:24)
============ ===============================================================
