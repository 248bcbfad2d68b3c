Numerics
========

The reference model in ``model/fno_ref.py`` follows this page exactly, and the
RTL must match it bit for bit. Every rounding point is listed here. Nothing
else rounds, and every value written to a buffer saturates to the width of
that buffer.

Notation
--------

- ``rne(x, s)`` is ``x / 2**s`` rounded to the nearest integer, ties to even.
  For ``s = 0`` it is ``x``. It is computed on the exact integer, so
  ``q = x >> s`` (arithmetic), ``r = x - (q << s)``, and ``q + 1`` is taken when
  ``r > 2**(s-1)``, or when ``r == 2**(s-1)`` and ``q`` is odd.
- ``satN(x)`` clamps ``x`` to ``[-2**(N-1), 2**(N-1) - 1]``.
- A complex value is a pair of signed integers (real, imaginary). Real is the
  lower half of every stored word.

FFT core
--------

The core is a 32-point radix-2 decimation-in-frequency transform on 18-bit
complex samples. Samples enter in natural order and leave in bit-reversed
order: output position ``p`` (0 to 31) carries bin ``bitrev5(p)``.

Stage ``s`` (0 to 4) has half-span ``H = 16 >> s``. For each block of ``2H``
samples and each ``i`` in ``0 .. H-1``, with ``a = x[i]`` and ``c = x[i+H]``:

1. ``u = a + c`` and ``v = a - c``, exact (19 bits).
2. If bit ``s`` of the pass's shift mask is set, ``u = rne(u, 1)`` and
   ``v = rne(v, 1)``.
3. ``u = sat18(u)`` and ``v = sat18(v)``.
4. ``v`` is multiplied by the twiddle ``W[k]`` with ``k = i << s``:
   ``pr = vr*wr - vi*wi`` and ``pi = vr*wi + vi*wr`` (exact), then
   ``v = (sat18(rne(pr, 14)), sat18(rne(pi, 14)))``.
   The last stage (``H = 1``) has ``k = 0`` and skips this step, which gives
   the same result because ``W[0] = 16384``.
5. ``x[i] = u`` and ``x[i+H] = v``.

Twiddles are 16-bit, scaled by 2**14: ``wr[k] = round(16384 cos(2 pi k / 32))``
and ``wi[k] = round(-16384 sin(2 pi k / 32))`` for the forward core, with
``wi`` negated for the inverse core. The rounding of the table is to nearest;
no entry is a tie. The sixteen real parts for ``k = 0 .. 15`` are 16384, 16069,
15137, 13623, 11585, 9102, 6270, 3196, 0, -3196, -6270, -9102, -11585, -13623,
-15137, -16069, and ``-sin`` gives 0, -3196, -6270, -9102, -11585, -13623,
-15137, -16069, -16384, -16069, -15137, -13623, -11585, -9102, -6270, -3196.

Core input is ``v16 << 2`` for a 16-bit value ``v16``. A core output goes
back to 16 bits as ``sat16(rne(x, 2))`` unless a pass says otherwise.

Forward row pass
----------------

Rows ``2r`` and ``2r+1`` of a plane (pixels ``a[n]`` and ``b[n]``, INT8) are
packed as one complex row ``z[n] = (a[n] << 10) + j (b[n] << 10)``, which is
``v16 << 2`` with ``v16 = pixel << 8``. The core transforms ``z`` with the
forward row shift mask into ``Z[k]``. With ``k2 = (32 - k) mod 32``, bins 0 to
7 of both rows are split out:

- ``A[k] = (sat16(rne(Zr[k] + Zr[k2], 3)), sat16(rne(Zi[k] - Zi[k2], 3)))``
- ``B[k] = (sat16(rne(Zi[k] + Zi[k2], 3)), sat16(rne(Zr[k2] - Zr[k], 3)))``

``A[k]`` is the row-bin value of row ``2r`` and ``B[k]`` that of row ``2r+1``.

Forward column pass
-------------------

For each row bin ``kx`` (0 to 7) the 32 row-bin values of the column, rows 0
to 31, are the input (``v16`` = the stored row-bin value). The core
transforms them with the forward column shift mask. Wavenumbers ``ky = 0 .. 7``
(bins 0 to 7) and ``ky = -8 .. -1`` (bins 24 to 31) are kept, each as
``sat16(rne(x, 2))``.

The mode index is ``m = 16 kx + q``, with ``q = ky`` for ``ky >= 0`` and
``q = ky + 16`` for ``ky < 0``. A plane has 128 modes.

Mixing
------

For output channel ``o`` and mode ``m``, over input channels ``c = 0 .. 31``:
``acc = sum X[c][m] * W[o][c][m]``, with ``X`` 16-bit and ``W`` INT8 complex,
exact. Each product part fits 25 bits and the sum 32 bits, so no step rounds.
The mixed mode is ``Y[o][m] = (sat16(rne(accr, mix_shift)), sat16(rne(acci,
mix_shift)))``.

Inverse column pass
-------------------

For each ``kx`` the core input is 32 values, rows ``ky`` of the column:
``Y[o][16 kx + q]`` at input position ``q`` for ``q = 0 .. 7``, at position
``q + 16`` for ``q = 8 .. 15``, and zero at positions 8 to 23. The inverse core
transforms it with the inverse column shift mask. All 32 outputs (rows ``y``)
are kept as ``C[y][kx] = sat16(rne(x, 2))``.

Inverse row pass
----------------

Rows ``2r`` and ``2r+1`` are rebuilt together from their eight bins
``Ca[k] = C[2r][k]`` and ``Cb[k] = C[2r+1][k]``. The imaginary part of bin 0 of
each row is set to zero first, because a real row has a real mean and the
tile keeps only one of each pair of conjugate bins. The 32 core inputs, as
``v16`` values, are then:

- ``n = 0``: ``(Re Ca[0], Re Cb[0])``
- ``n = 1 .. 7``: ``(Re Ca[n] - Im Cb[n], Im Ca[n] + Re Cb[n])``
- ``n = 25 .. 31``, with ``k = 32 - n``: ``(Re Ca[k] + Im Cb[k], Re Cb[k] - Im Ca[k])``
- every other ``n``: zero

Each part is computed exactly and taken to 16 bits with ``sat16``. The inverse
core transforms them with the inverse row shift mask. The real part of output
bin ``n`` is pixel ``n`` of row ``2r`` and the imaginary part that of row
``2r+1``, 18 bits each.

Output
------

Each pixel ``x`` (18 bits) gives ``out = sat8(rne(x, out_shift) + res)``, with
``res`` the INT8 residual pixel at the same place.

Check against floating point
----------------------------

``model/check_float.py`` runs the fixed-point model against a floating-point
chain of numpy transforms: ``rfft`` along rows, ``fft`` along columns, the
same mixing, ``ifft`` along columns and ``irfft`` along rows with the same
zero padding. With the fewest shift bits that keep every stored value
from saturating (the defaults below) and the scale factors of the
fixed-point chain divided out, the two agree within the rounding noise of
the fixed-point chain, which the check estimates from each rounding point.

Default shift settings
----------------------

These register values suit uniformly random pixels and residuals in -32 to
31 with weight parts in -16 to 15. They are not the reset values, which are
zero. Each pass shifts in its first stages, which keeps the sums inside the
core small and costs little precision, because the core input has at least
two zero low bits.

=============  ========  =============================================
Register       Value     Fields
=============  ========  =============================================
``FWD_SHIFT``  0x0307    row mask 0x07, column mask 0x03
``INV_SHIFT``  0x0303    column mask 0x03, row mask 0x03
``OUT_SHIFT``  0x0906    mixer shift 6, output shift 9
=============  ========  =============================================

With such data no stored value saturates, the largest values reach about
half of their range, and about 0.4% of the output pixels saturate. Taking
any one shift away makes some stored value saturate.
