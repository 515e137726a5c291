Coded stream
============

Each plane is coded on its own. This note gives the transform, the coder
and the packing exactly, so that the reference model, the decoder, the RTL
and the testbench agree bit for bit. All arithmetic is on integers,
``floor`` rounds toward minus infinity and ``>>`` is an arithmetic shift.

Plane geometry
--------------

The sensor frame is ``W`` columns by ``H`` rows of 12-bit unsigned pixels,
with ``W`` a multiple of 64 from 64 to 4096 and ``H`` a multiple of 16 from
16 to 4096. Plane 0 (R) takes the even columns of the even rows, plane 1
(Gr) the odd columns of the even rows, plane 2 (Gb) the even columns of the
odd rows and plane 3 (B) the odd columns of the odd rows. A plane is
``W/2`` samples by ``H/2`` lines.

The partition sees the same geometry through two configuration inputs:
``cfg_cols = W/4`` (level 1 columns, 16 to 1024) and ``cfg_lines = H/2``
(plane lines, 8 to 2048).

Wavelet
-------

Three levels of the reversible 5/3 lifting are applied. Each level runs a
horizontal step on every line, then a vertical step on every column of the
horizontal result.

Horizontal step on a line ``x[0 .. 2M-1]``, giving ``M`` low and ``M`` high
columns::

    H[n] = x[2n+1] - floor((x[2n] + x[2n+2]) / 2)      x[2M] = x[2M-2]
    L[n] = x[2n]   + floor((H[n-1] + H[n] + 2) / 4)     H[-1] = H[0]

Vertical step on the low columns, over lines ``X[0 .. N-1]`` with ``N``
even, in the usual phase (low on even lines)::

    LH[k] = X[2k+1] - floor((X[2k] + X[2k+2]) / 2)     X[N] = X[N-2]
    LL[k] = X[2k]   + floor((LH[k-1] + LH[k] + 2) / 4)  LH[-1] = LH[0]

Vertical step on the high columns, in the opposite phase (high on even
lines)::

    HH[k] = X[2k]   - floor((X[2k-1] + X[2k+1]) / 2)   X[-1] = X[1]
    HL[k] = X[2k+1] + floor((HH[k] + HH[k+1] + 2) / 4)  HH[N/2] = HH[N/2-1]

The high columns run one line out of phase so that their results appear on
odd lines while the low columns' results appear on even lines. This halves
the peak coefficient rate of a plane line, and it is still a reversible 5/3
transform, which the decoder inverts step by step.

Level 1 works on the plane lines (``M = cfg_cols``, ``N = cfg_lines``).
Level 2 works on the LL band of level 1 and level 3 on the LL band of level
2. A band of level ``l`` has ``cfg_cols >> (l-1)`` columns and
``cfg_lines >> l`` lines.

Packed column state
~~~~~~~~~~~~~~~~~~~

A column keeps one 32-bit word between lines, in two signed 16-bit fields
(``a`` in bits 15:0, ``b`` in bits 31:16). For a low column:

* After an even line ``X[2k]``: ``a = X[2k]``, ``b = v = 4 X[2k] + LH[k-1] + 2``
  (on line 0, ``b = 4 X[0] + 2``).
* After an odd line ``X[2k+1]``: ``a = t = 2 X[2k+1] - X[2k]``, ``b = v``
  unchanged. On the last line ``a = LH[N/2-1] = X[N-1] - X[N-2]``.
* On the next even line ``X[2k+2]``: ``LH[k] = (t - X[2k+2] + 1) >> 1`` and
  ``LL[k] = (v + LH[k]) >> 2``, where line 2 adds ``LH[0]`` once more to
  stand in for ``LH[-1]``.

A high column uses the same two forms with the roles of even and odd lines
swapped:

* After line 0: ``a = X[0]`` and ``b = 0`` (``b`` is not read until line 1
  writes it).
* On line 1: ``HH[0] = X[0] - X[1]``.
* After an odd line ``X[2k+1]``: ``a = X[2k+1]``, ``b = 4 X[2k+1] + HH[k] + 2``.
* After an even line ``X[2k]`` (k > 0): ``a = t = 2 X[2k] - X[2k-1]``, ``b``
  unchanged.
* On an odd line ``X[2k+1]`` (k > 0): ``HH[k] = (t - X[2k+1] + 1) >> 1`` and
  ``HL[k-1] = (b + HH[k]) >> 2``.
* In the flush after the last line: ``d = b - 4 a - 2`` (which equals
  ``HH[N/2-1]``, already coded) and ``HL[N/2-1] = (b + d) >> 2``.

In the flush a low column gives ``LH[N/2-1] = a`` and
``LL[N/2-1] = (b + a) >> 2``, where ``a`` is added twice if ``N = 2``.

The reference model derives the range of every stored field from the
worst-case input. All fields fit 16 signed bits except ``b`` of the level 3
high columns, which needs a 17th bit, kept in 256 flip-flops beside the
512x32 buffer.

Coefficient order and frame end
-------------------------------

Within a band, coefficients are coded line by line, left to right. Bands
are independent, so words of different bands may interleave in any order.

The flush passes start when the top signals the end of the frame
(``px_eof``), after the frame's last sensor row, so that all four planes
flush together and never while planes 2 and 3 still receive their last
line. A flush pass reads every column of level 1 once and gives the last
LH1 and LL1 line (low columns) and the last HL1 line (high columns). The
last LL1 line is the last line of level 2, which is then flushed in the
same way, and level 3 after it. The flush passes read one column every
three cycles, which keeps lane 1 within one coefficient a cycle.

Bands
-----

=====  ============  =====  ===============  ====
tag    band          level  coder lane       W
=====  ============  =====  ===============  ====
0      LH1           1      lane 0           15
1      HL1           1      lane 1           15
2      HH1           1      lane 0           15
3      LH2           2      lane 1           16
4      HL2           2      lane 1           16
5      HH2           2      lane 1           16
6      LH3           3      lane 1           17
7      HL3           3      lane 1           17
8      HH3           3      lane 1           17
9      LL3           3      lane 1           17
15     end of frame
=====  ============  =====  ===============  ====

Tags 10 to 14 are not used. ``W`` is the escape width of the band's level.
Every coefficient of a level ``l`` band satisfies ``|c| < 2^(W-1)``, which
the reference model checks for the worst-case input.

Golomb-Rice coder
-----------------

Each band keeps a context: ``left`` (magnitude of the previous coefficient
on the same band line, 0 at a line start), ``run`` (a 3-bit run count), the
running sum of magnitudes of the current segment, and ``mean[s]`` for each
segment ``s`` of the line above (all 0 at the start of a frame).

A band line is cut into segments of ``S = 1024 / NUM_SEGMENTS``
coefficients (32 at the planned ``NUM_SEGMENTS = 32``), so column ``j``
lies in segment ``j >> log2(S)``. Levels 1, 2 and 3 have ``NUM_SEGMENTS``,
``NUM_SEGMENTS/2`` and ``NUM_SEGMENTS/4`` segments a band. A narrower frame
uses the first segments only, and a last segment may be short. At the end
of each segment, and at the end of the line, ``mean[s]`` is replaced by
``sum >> log2(S)`` and the sum is cleared. The new value is read only by
the next line, since column ``j`` reads ``mean[j >> log2(S)]`` before its
own segment ends.

For a coefficient ``c`` at column ``j`` the coder computes::

    m     = |c|
    u     = 2c          if c >= 0
          = -2c - 1     otherwise
    above = mean[j >> log2(S)]
    ctx   = (left + above + 1) >> 1
    k     = min(14, bitlength(ctx))          bitlength(0) = 0
    runmode = run > 0 or (left == 0 and above == 0)

The Golomb-Rice code ``GR(u, k)`` of a band with escape width ``W`` and
``QMAX = 18 - W`` is, with ``q = u >> k``:

* ``q < QMAX``: ``q`` zeros, a one, then the low ``k`` bits of ``u``,
  most significant first (``q + 1 + k`` bits, at most 17);
* otherwise the escape: ``QMAX`` zeros, then ``u`` in ``W`` bits (18 bits).

The coder then emits:

* outside run mode, ``GR(u, k)``;
* in run mode with ``c = 0``: ``run`` is incremented. When it reaches 8, a
  single one is emitted and ``run`` returns to 0. If ``j`` is the last
  column of the line and ``run`` is not 0, a zero and ``run`` in 3 bits are
  emitted and ``run`` returns to 0. A run that reaches 8 on the last column
  emits only the single one. Otherwise nothing is emitted.
* in run mode with ``c != 0``: a zero, ``run`` in 3 bits, then
  ``GR(u - 1, k)``, and ``run`` returns to 0. Such a code is at most 22
  bits.

After every coefficient ``left`` becomes ``m`` (0 after the last column of a
line) and ``m`` is added to the segment sum.

With the CONTROL register's ESCAPE bit set, every coefficient is coded as
the escape, 18 bits, and run mode is not used. The contexts still update.
This is the peak workload.

Packing
-------

Each band packs its code bits, first bit first, into 60-bit payloads. A
full payload leaves the partition as a 64-bit word with the tag in bits
63:60 and the first bit of the payload in bit 59. At the end of the frame
each band with bits left over emits them in a last word, padded with
zeros, behind its own last full word. The padded words keep tag order 0
to 9 among themselves, and full words of later bands may come between
them. The plane then emits the end-of-frame word ``{4'hF, 60'h0}``. The
decoder knows every band's size, so it ignores the padding.
