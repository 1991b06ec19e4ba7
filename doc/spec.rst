===========================
Periclase-TRQ specification
===========================

Periclase-TRQ requantizes the intra pictures of an HEVC stream to a coarser
quantizer without letting the change drift through intra prediction. It sits in a
cloud transcoder between an entropy decoder and an entropy encoder, one block per
4K60 4:2:0 stream, eight blocks per chip. Transform-unit (TU) records enter on a
128-bit stream at 800 MHz, are requantized, and leave on a 128-bit stream at the
1.2 GHz core clock (an 833 ps period; releases 1.0 to 2.0 ran it at 1.0 GHz). The block is implemented flat on ASAP7 as one level named
``trq`` (top module ``trq``) with eight SRAM macros. The specification's limits give
100,000 cells as the planned size at synthesis, corrected from the first synthesis at
W = 4 (the requirements estimated about 50,000 placed cells, and the unit estimates
below add up to 53,000). The size check allows 1.5 times the planned size, and no
design choice is bounded by 100,000 itself. Release 3.2 as built has 105,409 cells at
synthesis and 119,087 placed (signoff-20).
What is seen at the ports is specified in the Periclase-TRQ interface.

Drift model
===========

Linearity
---------

The decoder rebuilds a TU from its prediction and its dequantized levels L at
qp_in. A decoder of the requantized stream rebuilds the same TU from the new levels
L' at qp_out and from its own prediction, which is formed from neighbours that
already differ. Let E
be the rebuilt error, the original reconstruction minus the requantized one. Intra
prediction is linear apart from rounding and clipping, so the difference of the two
predictions is the prediction P of the neighbours' E with the TU's own mode. The
TU's error is then::

  E = P + T'(dequant(L, qp_in)) - T'(dequant(L', qp_out))
    = T'(dequant(L, qp_in) + T(P) - dequant(L', qp_out))

where T is the forward transform of the TU's size and kind and T' its inverse. The
block therefore quantizes C = dequant(L, qp_in) + T(P) to give L', so that the
requantized stream's reconstruction comes as close to the original one as its
quantizer allows. It keeps E = T'(C - dequant(L', qp_out)), clipped to 10 bits, as the
reference for later TUs. Only E's bottom row and right column are kept, because
later TUs predict only from those.

The block's arithmetic is fixed bit for bit by steps 1 to 6 below, and the reference
model follows them exactly. Bit depth B is 8. Every shift of a signed value is
arithmetic (a floor), sat16 clips to [-32768, 32767], and clip(a, b, v) clips v to
[a, b].

Step 1, reference samples
-------------------------

For a TU of size N at (x0, y0) in its plane, the references are p[-1][-1],
p[-1][y] for y = 0 to 2N-1 and p[x][-1] for x = 0 to 2N-1, read from the neighbours'
E at picture coordinates (x0 + x, y0 + y). A reference is available when the record's
availability bit for its 4-sample segment (or ``avail_corner``) is set and every
sample of that segment lies inside the picture. Unavailable references are
substituted in the order of H.265 (8.4.4.2.2):

1. If no reference is available, all are 0.
2. Otherwise, if p[-1][2N-1] is unavailable, the search runs from p[-1][2N-1] up to
   p[-1][-1], then from p[0][-1] to p[2N-1][-1], and the first available value is
   copied into p[-1][2N-1].
3. For y = 2N-2 down to -1, an unavailable p[-1][y] takes p[-1][y+1].
4. For x = 0 to 2N-1, an unavailable p[x][-1] takes p[x-1][-1].

Step 2, filtering
-----------------

Only luma (plane 0) is filtered, as in H.265 (8.4.4.2.3). filterFlag is 0 for DC or
N = 4. Otherwise minDistVerHor = min(abs(mode - 26), abs(mode - 10)), and filterFlag
is set when it exceeds 7 for N = 8, 1 for N = 16 and 0 for N = 32.

When filterFlag is set, ``strong`` is 1 and N = 32, the bilinear filter is used::

  pF[-1][-1] = p[-1][-1]
  pF[-1][y]  = ((63 - y) * p[-1][-1] + (y + 1) * p[-1][63] + 32) >> 6,  y = 0..62
  pF[-1][63] = p[-1][63]
  pF[x][-1]  = ((63 - x) * p[-1][-1] + (x + 1) * p[63][-1] + 32) >> 6,  x = 0..62
  pF[63][-1] = p[63][-1]

Otherwise, when filterFlag is set, the [1 2 1] filter is used::

  pF[-1][-1]   = (p[-1][0] + 2 * p[-1][-1] + p[0][-1] + 2) >> 2
  pF[-1][y]    = (p[-1][y+1] + 2 * p[-1][y] + p[-1][y-1] + 2) >> 2,  y = 0..2N-2
  pF[-1][2N-1] = p[-1][2N-1]
  pF[x][-1]    = (p[x+1][-1] + 2 * p[x][-1] + p[x-1][-1] + 2) >> 2,  x = 0..2N-2
  pF[2N-1][-1] = p[2N-1][-1]

Step 3, prediction
------------------

P (N x N) is formed from the filtered references by the planar, DC and angular
processes of H.265 (8.4.4.2.5 and 8.4.4.2.6) with cIdx = plane and
disableIntraBoundaryFilter = 0, with these changes:

* DC: dcVal = (sum + N) >> (log2N + 1) on the signed sum. The DC edge filter for
  luma with N < 32 is applied as written, since it has no clip.
* Modes 10 and 26, luma, N < 32: the edge filter is applied without Clip1Y. For
  mode 26 the sample in column 0 and row y is p[0][-1] + ((p[-1][y] - p[-1][-1]) >> 1),
  and mode 10 is filtered likewise along row 0.
* Every sample of P is then clipped to [-512, 511].

Step 4, forward transform
-------------------------

The matrix M is the H.265 32x32 transMatrix, with rows subsampled for 4, 8 and 16
points as H.265 (8.6.4.2) defines (M_N[u][k] = M_32[u * 32 / N][k]). Luma 4x4 uses
the DST-VII matrix in both directions::

  { 29,  55,  74,  84 }
  { 74,  74,   0, -74 }
  { 84, -29, -74,  55 }
  { 55, -84,  74, -29 }

Rows are transformed first, then columns. P[row][k] is the sample in row ``row`` and
column k::

  shift1 = log2N + B - 9 = log2N - 1
  T1[row][u] = sat16((sum_k M[u][k] * P[row][k] + (1 << (shift1 - 1))) >> shift1)
  shift2 = log2N + 6
  F[v][u] = sat16((sum_k M[v][k] * T1[k][u] + (1 << (shift2 - 1))) >> shift2)

Step 5, requantization
----------------------

Each coefficient (v, u) is requantized with its input level L (0 when the TU is
bad). qp_out = clip(0, 51, qp_in + qp_delta[plane]), and the rounding offset is 171
when ``low_rounding`` is 0 and 85 when it is 1, both with the configuration in force
when the TU's header was accepted (``low_rounding`` is added in release 1.1; release
1.0 always uses 171)::

  levelScale = {40, 45, 51, 57, 64, 72}
  quantScale = {26214, 23302, 20560, 18396, 16384, 14564}
  bdShift = log2N + 3
  dequant(L, qp) = sat16(((L * 16 * levelScale[qp % 6] << (qp / 6))
                          + (1 << (bdShift - 1))) >> bdShift)
  C = sat16(dequant(L, qp_in) + F)

The dequantization needs an intermediate of at least 48 bits. When ``pass`` is 0::

  qbits = 21 + qp_out / 6 - log2N
  lev = (abs(C) * quantScale[qp_out % 6] + (offset << (qbits - 9))) >> qbits
  L' = sat16(C < 0 ? -lev : lev)
  D = sat16(C - dequant(L', qp_out))

and the output QP is qp_out. When ``pass`` is 1, L' = L, D = F and the output QP is
qp_in. C and dequant(L', qp_out) never have opposite signs, so the clip of D never
acts and the requantizer does not build it.

Step 6, inverse transform
-------------------------

Columns are transformed first, then rows, as in H.265 (8.6.4.2)::

  G[k][u] = sat16((sum_v M[v][k] * D[v][u] + 64) >> 7)
  R[row][k] = (sum_u M[u][k] * G[row][u] + (1 << 11)) >> 12
  E = clip(-512, 511, R)

Deviations from H.265
---------------------

Steps that depend on sample values rather than on errors cannot be reproduced from
errors. The block departs from H.265 in these points only:

* When no reference is available, the substitute is 0 and not 1 << (B - 1). Both
  decoders fill with the same constant, so the error of such references is 0.
* Strong intra smoothing of luma 32x32 is decided by the record's ``strong`` bit,
  which the decoder sets from the original samples, in place of the sample-value
  threshold test.
* The edge filters of modes 10 and 26 are applied without Clip1Y, and the DC value
  and DC edge filter work on signed values.
* Every sample of P is clipped to [-512, 511], which stands in for Clip1 and for
  the final clip of the reconstruction to the sample range.
* Every intermediate coefficient (T1, F, dequant, C, L', D, G) saturates to 16 bits.
* Bit depth is 8 only.

Transform skip and bypass
-------------------------

A TU with ``pass`` set (transform skip or lossless bypass) keeps its levels and its
QP. Its rebuilt error is the transformed and inverse-transformed prediction of the
error, E = T'(T(P)), which is P apart from the transforms' rounding. The record
passes through the same pipeline as any other TU, so such TUs keep the chain of
references intact.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 15 16 39 16 14

   * - Unit
     - Module
     - Function
     - Memories
     - Cells (est.)
   * - Input crossing
     - ``trq_in_fifo``
     - 4-entry asynchronous FIFO of 130-bit entries (data, ``in_first``,
       ``in_last``), Gray pointers, reset sequencing
     - none
     - 2,500
   * - Unpack
     - ``trq_unpack``
     - record parsing and checks, configuration, level ring writes, TU dispatch,
       output order queue
     - levels
     - 2,000
   * - Control
     - ``trq_ctrl``
     - CTU position, dependency scoreboard, TU issue
     - none
     - 1,500
   * - Neighbour store
     - ``trq_nbr``
     - above-row copy from and write-back to the line SRAMs, reference reads, edge
       writes
     - line x4, neighbour
     - 2,500
   * - Predictor
     - ``trq_pred``
     - substitution, filtering, planar, DC and 33 angular modes on errors
     - none
     - 5,000
   * - Forward transform
     - ``trq_fwd_xform``
     - 4- to 32-point DCT and 4-point DST, rows then columns
     - forward transpose
     - 15,000
   * - Requantizer
     - ``trq_requant``
     - two lanes of dequantize, add, quantize, dequantize
     - none
     - 4,500
   * - Inverse transform
     - ``trq_inv_xform``
     - inverse transform of D, columns then rows
     - inverse transpose
     - 15,000
   * - Reconstruction
     - ``trq_recon``
     - 10-bit clip, edge capture, bypass and write-back
     - none
     - 1,000
   * - Output packing
     - ``trq_pack``
     - output records, output register and skid buffer
     - none
     - 1,500
   * - SRAM hold buffers
     - all
     - hold fixing on about 630 SRAM inputs
     - none
     - 3,000

The units are instantiated in ``trq`` as ``u_in_fifo``, ``u_unpack``, ``u_ctrl``,
``u_nbr``, ``u_pred``, ``u_fwd``, ``u_requant``, ``u_inv``, ``u_recon`` and ``u_pack``.
Every cell that is not inferred is behind a wrapper: ``trq_sram_256x128`` and
``trq_sram_256x64`` around the kit's ``fakeram_256x128`` and ``fakeram_256x64``,
``trq_clock_gate`` around ``ICGx1_ASAP7_75t_L`` (its test enable on ``scan_en``),
``trq_sync`` for data crossings and ``trq_reset_sync`` for resets.

The parameter ``TRANSFORM_WIDTH`` (W, samples per cycle of each 1-D transform
engine) is set on ``trq``, ``trq_fwd_xform``, ``trq_inv_xform`` and ``trq_pred``. It
is 4 by default and may be 4 to 6, and the rates below hold across that range. The
transpose word holds 4 samples and the requantizer has 2 lanes, so a W above 4 could
speed up only the register-held 4x4 passes. The RTL therefore builds both engines and
the predictor for 4 samples per cycle whatever the value. W is raised only where a
wider engine shortens a measured figure, and the design is built at W = 4.

Pipeline
========

Stages and streams
------------------

The TU pipeline has five stages: prediction, forward transform, requantization,
inverse transform and reconstruction. Each stage works on one TU at a time and
starts on the first beat of a TU, without waiting for its last (cut-through). The
two transforms are the exception, because each shares its engine between the second
pass of one TU and the first pass of the next.

Every stream between units is a valid/ready handshake with a transfer on valid and
ready. ``X_first`` and ``X_last`` mark a TU's first and last beat, and the
descriptor ``X_desc`` (``trq_pkg::tu_desc_t``) is valid with every beat and constant
over a TU.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Stream
     - From, to
     - Beat and order
   * - ``disp_*``
     - unpack, control
     - one beat per TU, descriptor only
   * - ``ord_*``
     - unpack, pack
     - one entry per output record in arrival order: is_picture and the
       picture-start beat
   * - ``pred_*``
     - predictor, forward
     - 4 samples of 10 bits ([9:0] leftmost), P in raster order, N/4 beats per row
   * - ``coef_*``
     - forward, requantizer
     - 2 coefficients of 16 bits ([15:0] first), F in column-major order
   * - ``lvl_rd_*``
     - requantizer, unpack
     - level-ring read: request and address, data ([63:0]) the cycle after the grant
   * - ``tuok_*``
     - unpack, requantizer
     - one entry per dispatched TU in order, data is the bad bit
   * - ``lvl_*``
     - requantizer, pack
     - 2 levels L' of 16 bits in column-major order, with ``tu_bad`` on every beat
   * - ``dres_*``
     - requantizer, inverse
     - 2 values of D of 16 bits in column-major order
   * - ``res_*``
     - inverse, reconstruction
     - 4 values of R of 16 bits (before the clip) in raster order

The issue of a TU from control to the neighbour store and the predictor, and the
edge capture and write-back from reconstruction to the neighbour store and control,
are defined with the neighbour store's RTL.

The descriptor holds plane, log2_size, x, y, mode, qp_in, qp_out, pass,
strong_smooth, the availability bits already masked by the picture bounds, the luma
picture width and height, new_picture (set on the first TU after a picture start)
and a 4-bit tag (the TU's sequence number modulo 16). No unit after unpack reads
qp_in, the picture size or the tag, so unpack drives those fields as 0, and the
unpack unit test expects 0 there. Release 1.1 adds
low_rounding, copied at the header from the configuration register beside the QP
deltas, as the first (most significant) member, so that the registers of release
1.0 keep their bit names. The predictor and the transforms pass on only the fields
that later units read and drive the others as 0. The predictor and the forward
transform keep plane, log2_size, x from bit 2, y bits 2 to 5, qp_out, pass and
low_rounding, and the inverse transform keeps the same fields without qp_out, pass
and low_rounding. The requantizer registers low_rounding beside ``qbits[0]``, and
its rounding offset (a 26-bit unsigned term, (171 or 85) << (qbits - 9)) is chosen
from that register in the stage that multiplies, where it enters the product's
carry-save sum as one more row.

Unpack dispatches a TU to control as soon as its header has passed the record
checks, and assigns the TU its span of N*N/4 words in the level ring. Prediction and
the forward transform can therefore run while the levels are still arriving. The
levels are written into the ring as their beats arrive, and the completion entry on ``tuok_*`` is pushed when the
record is complete or known to be bad. The requantizer waits for that entry before
it reads the TU's levels, and takes every level as 0 when the bad bit is set. Pack
drops the beats of a bad TU.

A bad TU's record can end before all its level beats, so part of its span in the
ring keeps the words of an earlier lap, or no value at all after power-up. The
requantizer still reads the whole span, and the bad bit sets the TU's scale to 0
in the same stage, so every product of those words is 0 whatever they hold. In a
four-state simulation the product of an unknown word and a scale of 0 is unknown,
and it reaches the bad TU's residual, the neighbour store and the prediction of
later TUs. The testbench's run ``test=malformed`` then shows unknown output bits
for seeds 2, 10, 11 and 12. Started from random two-state values, the same runs
pass, so the unknown bits come from the simulation and not from the design.

Predictor
---------

The predictor works on one TU at a time, and takes the next one from control once
the last beat of P has entered its output pipeline. It holds the TU's references in a
line of 129 registers of 10 bits, with p[-1][y] at position 63 - y, p[-1][-1] at
position 64 and p[x][-1] at position 65 + x. Every write reaches a position through
one of two buses of 16 lanes, one for each side of the corner, in which lane j
carries position 16b + j of block b. A position therefore has no multiplexer of its
own.

A TU passes through the phases below in this order and skips those it does not need.

.. list-table::
   :header-rows: 1
   :widths: 18 58 24

   * - Phase
     - Work
     - Cycles
   * - Load
     - The words of the references marked available are read from the neighbour
       SRAM, one request a cycle, the corner first, then the left segments from the
       top and the above segments from the left. The predictor sees every write to
       the neighbour SRAM and every read of its own in the cycle after, and takes
       each needed word from there, so a word written while the TU loads needs no
       request. A word with writes owed in the scoreboard is not requested, and is
       taken from the last write owed to it. The corner of a TU on a CTU's top row,
       other than the CTU's first TU, is taken from the predictor's top-row corners
       in the first load cycle. When no reference is missing, the DC sum of an 8x8
       or larger TU is formed from the loaded words.
     - one for each word, as the port grants
   * - Substitution, 4x4
     - Substitution of every 4x4 TU, together with the projected references of a
       negative angle, so that every 4x4 TU takes the same number of cycles from
       its last reference to its first beat.
     - 1
   * - Block pass, 8x8 and larger
     - Substitution and the [1 2 1] filter, 16 positions a cycle. A filtered TU
       passes every block of 16 positions that holds its 4N + 1 references. A TU
       that is not filtered passes only the blocks that hold a missing reference.
     - 3 (8x8), 5 (16x16) or 8 (32x32) when filtered
   * - Strong smoothing
     - The bilinear filter of luma 32x32, four samples of each side a cycle. Each
       step's samples are registered and written to the line in the next cycle, so
       the last step lands in the first cycle of the next phase, before the
       window stage reads the line.
     - 16
   * - Projection, 8x8 and larger
     - The projected references of a negative angle other than -32, which the
       prediction reads beyond the corner, one sample a cycle.
     - -((N x angle) >> 5) - 1
   * - DC sum, 8x8 and larger
     - The sum of the 2N references, four a cycle, when a reference was missing.
     - N/2
   * - Prediction
     - P, four samples a cycle in raster order, through four stages (indices,
       window read, products, shift and clip).
     - N x N / 4

The predictor waits for its pipeline to empty after the projection and the DC sum,
because both run through its window stages. The DC value of a 4x4 TU is summed
directly from the line. The DC sum of larger TUs is held in carry-save form and
resolved in the cycle after each addition, so that a word from the neighbour SRAM
reaches its register through full adders only.

The index stage takes the beat's column x0, its row y and the products of the angle
with y + 1 and with x0 + 1 + j from registers that are stepped with every beat, so
it holds no multiplier. The block pass takes its block, the availability of the
block's entries and the positions that it filters from registers that are loaded in
the cycle before. The window stage also decides each lane's weights, shift and
operands, so that the product stage starts from registers.

The product stage forms every lane as w1 x s1 + w2 x s2 + base + extra + rounding,
with weights of 5 bits and no difference ahead of the products. The angular modes
take (32 - iFact) x ref[x + iIdx + 1] + iFact x ref[x + iIdx + 2] + 16 as in H.265,
with 31 and 1 as the weights at iFact = 0, where the window gives the same sample
twice. Planar lane j of column x = x0 + j is computed as (N-1-y) x p[x][-1] +
(N-1-x) x p[-1][y] + R + j x p[N][-1], where the row term R = (x0 + 1) x p[N][-1] +
(y + 1) x p[-1][N] + N is shared by the four lanes of a beat and formed in the
window stage. The edge filters of modes 10 and 26
subtract the corner as its complement plus 1. The sums equal those of H.265, so the
results are those of Step 3.

Transforms
----------

Each transform has one engine of four lanes in two lane pairs, the low pair and the
high pair. A lane multiplies its taps by 8-bit coefficients, adds each group of four
products in the stage that multiplies, and adds the groups in the next stage, so it
makes one output a cycle. In the forward transform the operands that an issue
chooses from the vector registers are registered for the engine one cycle later,
together with the coefficients looked up from the issue, so the choice and the adder
tree take a cycle each. The inverse transform chooses its operands in the cycle that
multiplies. The rounding, shift and sat16 of Step 4 or Step 6 follow
the lane sum. With both passes issuing, the engine gives 2 samples a cycle to the
second pass of TU k and 2 to the first pass of TU k+1.

In the forward transform, the gather holds element k of a vector at position k below
N/2 and at 16 + N-1-k from N/2 on, so that positions k and 16 + k hold a mirrored
pair. The odd lane has 16 taps on the differences x[k] - x[N-1-k] and makes the odd
outputs. The even half e[k] = x[k] + x[N-1-k] is split once more, so the even lane
has 8 taps, on e[k] + e[N/2-1-k] for outputs 4m and on e[k] - e[N/2-1-k] for outputs
4m + 2. A lane pair thus makes outputs 2p and 2p + 1 in one cycle. The second pass
(columns of T1) runs on the low pair only, at 2 coefficients a cycle, which is the
requantizer's rate. The first pass (rows of P) runs on the high pair in cycles in
which the second pass issues, and on both pairs, at 4 samples a cycle, in the others.
The high pair serves the first pass alone, so its operands have 12 bits on the even
lane and 11 bits on the odd lane.

In the inverse transform, the gather holds the even elements of a vector at position
k/2 and the odd ones at 16 + (k-1)/2. The odd lane has 16 taps on the odd elements
and makes O. The even elements are split once more, as in the forward transform, so
the even lane has 8 taps. Step h of a pass reads the elements 4k for an even h and
4k + 2 for an odd h, and its even sum (EE or EO) serves two output pairs. Steps 2c
and 2c + 1 form set c, which holds output pairs c and N/2 - 1 - c. Pair c takes
E = EE - EO and pair N/2 - 1 - c takes E = EE + EO, and each pair q makes
out[q] = E + O and out[N-1-q] = E - O. The rounding goes on EE only. Two steps issue
together only from an even step, so both halves of a set come in one cycle or on one
lane pair in turn, and in the second case the even step waits in a hold register.
When both passes issue, the second pass (rows of G) takes the low pair and the first
pass (columns of D) the high pair. A lone pass takes both pairs and makes 4 samples a
cycle. The second pass writes each set into one of three row buffers of 32 samples.
The beats of a row's first quarter leave as their sets come in, and the rest after
the row's last set. With two buffers a lone second pass stalled on each drain.

First-pass results go to the transpose memory as 4-sample words, through a write
queue of 5 words in the forward transform and 8 in the inverse. In the inverse each
set reserves one word, and a group of four sets gives four words (two for 8x8) that
leave one a cycle. The forward
transform's second pass fills a queue of 6 beats ahead of its output register, and
each transform holds the descriptors of up to 4 TUs. A pass issues only when the
queue behind it has room for every result already in flight, and the inverse starts
a second-pass row only when a row buffer is free.

4x4 TUs do not use the transpose memory, since the chain budget has no room for a
memory round trip. In block mode each group of four taps makes a whole 4-point
output, and a 4x4 TU starts only when no other TU is in the engine.

In the forward transform the first pass of a 4x4 block runs on both lane pairs as
soon as row 2 is in, with rows 0 and 1 on the odd lanes and row 2 on the even lanes.
Row 3 follows on the even lanes in the cycle in which its beat arrives, read around
the gather. The intermediate block goes straight into the second-pass operand
registers, and the columns take four steps on the low lane pair. The first column
step issues while row 3 is still in the engine, and its choice takes row 3's partial
sums as they are formed. The first two F
beats can be loaded into the output register straight from the engine.

In the inverse transform a 4x4 block is gathered twice, at positions 0 and 16, so
that the even and the odd lanes both see it. Columns 0 to 2 run as soon as they are
in, and column 3 in the cycle in which its beat arrives, read around the gather. The
even lanes take columns 0 and 1 early and 2 and 3 late. The rows then take two steps,
the second for the even lanes' rows 2 and 3, one cycle after the first. Each group
of four taps makes one output. The first-pass results are loaded back into those
registers as soon as their partial sums are formed, so the second-pass operand
registers load only from the transpose memory. The first R beat can be loaded into
the output register straight from the engine.

.. list-table:: 4x4 luma latency in the transforms' unit tests (no stalls, continuous run of commit f859be6)
   :header-rows: 1
   :widths: 20 30 30 20

   * - Transform
     - From
     - To
     - Cycles
   * - forward
     - last P beat
     - first F beat
     - 6
   * - forward
     - first P beat
     - last F beat
     - 16
   * - inverse
     - last D beat
     - first R beat
     - 5
   * - inverse
     - last D beat
     - last R beat
     - 8

The unit tests fail when the forward takes more than 6 cycles from the last P beat to
the first F beat, or the inverse more than 8 from the last D beat to the last R beat.

Output
------

Pack's output register loads when ``out_ready`` is high or ``out_valid`` is low, and
``out_ready`` drives that load enable directly. Behind the register, a copy of
``out_ready`` registered at the previous edge stalls the logic, and a two-entry skid
buffer holds the beat that this late stall lets through. Registering ``out_ready``
before the output register would break the handshake, because a beat would be
repeated or lost when ``out_ready`` toggles. The direct path has 0.833 - 0.400 -
0.030 = 0.403 ns for a gate and a buffered select over 131 flops.

Dependency scoreboard
---------------------

Control issues TUs to the predictor in order and counts the writes still owed to each
neighbour SRAM word that edges are written to: each 4-sample segment of the above and
left frontiers of each plane, and each diagonal word. When a TU has loaded its
references, control raises by one the count of every word that the TU's bottom row,
right column and 4x4 bottom-right samples will write, and only then issues the next
TU. A count that is full (3) holds the next issue back. A count falls in the cycle
after the write reaches the neighbour SRAM, when the predictor sees it on the port.

The predictor requests only words whose count is 0, and takes a word that is owed
from the write that brings its count from 1 to 0. Several TUs in flight may owe the
same word, for example when a TU that reads nothing is issued before its
predecessor's bottom row is written, and they write it in issue order, so every
earlier write carries an edge that a later one replaces.

The counts are raised after the load and not at dispatch from unpack, to avoid a
deadlock. A later TU in z-scan order writes its bottom row into the same frontier
columns that an earlier TU reads as its above-right references, so a count raised at
dispatch would make the earlier TU wait for a TU that is queued behind it. Raised
after the load, the counts that a TU sees are those of TUs issued before it.

Dependency follows segments, not shared edges, because a TU also reads its
above-right and below-left references from TUs that it does not touch. For example,
an 8x8 TU at (0, 8) reads samples (12..15, 7) from a 4x4 TU at (12, 4). TUs that read
nothing pending overlap in the pipeline, which lets chroma TUs fill the gaps of a
chain of dependent luma TUs. The first TU of a CTU is not issued before the copy of
that CTU's above row into its frontier is complete.

Memories
========

Every memory is a single-port macro behind its wrapper, with one access per cycle.
Read data appears in the cycle after the access, 218 ps after the macro's clock pin
(240 ps with the 10% derate of the typical-only model). Once the clock arrivals,
the setup uncertainty and the flop's setup are counted, that leaves about 0.46 ns of
logic at SS before the next flop. No read data is used except in the cycle after a
read with ``ce`` set. Every signal pin is on M4 along the macro's long west side
(84 µm for the 256x128 and 42 µm for the 256x64).

.. list-table::
   :header-rows: 1
   :widths: 24 10 44 22

   * - Instance
     - Macro
     - Contents
     - Word
   * - ``u_nbr/u_line_y0``, ``u_nbr/u_line_y1``
     - 256x128
     - luma error row beneath the CTU row above, even and odd 8-sample groups
     - 8 samples of 10 bits
   * - ``u_nbr/u_line_cb``, ``u_nbr/u_line_cr``
     - 256x128
     - the same row for Cb and Cr
     - 8 samples of 10 bits
   * - ``u_nbr/u_nbr_ram``
     - 256x64
     - two above frontiers, the left frontier and the diagonal words, all planes
     - 4 samples of 10 bits
   * - ``u_unpack/u_level_ram``
     - 256x64
     - levels in flight, a ring of 1,024
     - 4 levels of 16 bits
   * - ``u_fwd/u_tpose_ram``
     - 256x64
     - forward intermediate T1, one 32x32 block
     - 2x2 tile of 16-bit samples
   * - ``u_inv/u_tpose_ram``
     - 256x64
     - inverse intermediate G, one 32x32 block
     - 2x2 tile of 16-bit samples

Word maps
---------

In every word, sample or level k of the word is at bits [10k+9:10k] (errors) or
[16k+15:16k] (levels and coefficients), and k = 0 is the lowest coordinate or index.
Bits above those used are written 0, and their wrapper inputs are tied off, so only
about 630 SRAM inputs need hold buffers: 4 x (80 + 10) for the line SRAMs,
40 + 10 for the neighbour SRAM and 3 x (64 + 10) for the others.

Line SRAMs. The 8-sample group g = x >> 3 of luma column x is in ``u_line_y0`` when g
is even and in ``u_line_y1`` when it is odd, at address g >> 1. Chroma column x is in
``u_line_cb`` or ``u_line_cr`` at address x >> 3. A 3,840-sample line takes 480 luma
words (240 in each) and 240 words of each chroma plane. For the CTU row at y0, each
column holds E at row y0 - 1 until the CTU of that row that covers the column has
been written back, and E at row y0 + 63 (chroma y0/2 + 31) after.

Neighbour SRAM.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Addresses
     - Region
     - Contents
   * - 0 to 31
     - luma above
     - 16 words (64 samples from column x0) of frontier 0, then of frontier 1
   * - 32 to 63
     - chroma above
     - 8 Cb words of frontier 0, then of frontier 1, then the same for Cr
   * - 64 to 95
     - left frontier
     - 16 luma words (64 rows), 8 Cb words, 8 Cr words, top to bottom
   * - 96 to 159
     - diagonal words
     - 32 luma, 16 Cb and 16 Cr words, sample in [9:0]
   * - 160 to 191
     - luma above right
     - 16 words of frontier 0, then of frontier 1, of which the copy writes the
       first 8
   * - 192 to 223
     - chroma above right
     - 8 Cb words of frontier 0, then of frontier 1, then the same for Cr
   * - 224 to 230
     - frontier corners
     - luma, Cb and Cr corner words of frontier 0 at 224 to 226 and of frontier 1
       at 228 to 230, sample in [9:0]
   * - 227, 231 to 255
     - unused
     -

An above frontier holds, for each column of its CTU and of the CTU to its right, the
lowest row of E rebuilt so far in that column, starting from the copied row above the
CTU. The left frontier holds, for each row of the CTU row, the rightmost sample rebuilt
so far. A TU's bottom row and right column overwrite the frontier samples that later
TUs need as corners, so reconstruction also writes the bottom-right sample of each
4x4 block on the TU's right column and bottom row to the block's diagonal word. The
word of the block at (x, y) is (x/4 - y/4) modulo 32 for luma and modulo 16 for
chroma, with x in the picture and y in the CTU, and the TU whose corner that sample
is reads it.

The first TU of a CTU reads its frontier's corner word, which the copy writes. Every
other TU on the CTU's top row takes its corner, E at (x0 - 1, y0 - 1) on the row above
the CTU, from the predictor's top-row corners, which hold sample 3 of every above
word that the copy writes into a frontier (15 luma and 7 of each chroma plane for
each frontier). The TUs to its left may have left that sample unread, may have been
left out or discarded, or may have been lost with a flush, and none of that reaches
the corner.

Level ring. The ring is written and read in order. A TU's span starts at the write
position when it is dispatched (its base), and its word j (j = 0 to N*N/4 - 1) is at
address (base + j) mod 256 and holds levels 4j to 4j+3 in column-major order. Each
level beat fills two words. Unpack writes a word only after the requantizer has read
its previous contents, and the input stalls meanwhile. A TU is dispatched without
waiting for its whole span to be free, because a 32x32 TU fills the ring, and a
dispatch that waited for an empty ring would hold back-to-back 32x32 TUs to about
1.33 samples per cycle. The words that a bad TU leaves unwritten are freed as the
requantizer passes over them.

Transpose memories. A word holds a 2x2 tile, and a 32x32 intermediate takes all 256
words. The tile and its placement are described under In-place transposition.

Arbiters and priorities
-----------------------

Each memory has one arbiter. The priorities of the level ring and the transpose
memories, the neighbour store and the line SRAMs are as in the RTL frozen at commit
e07ba18, and keep the order rules in the last column.

.. list-table::
   :header-rows: 1
   :widths: 20 30 22 28

   * - Memory
     - Requests
     - Priority
     - Order rules
   * - level ring
     - requantizer read, unpack write
     - read first
     - at the peak rate of 2 levels per cycle the port is busy every cycle, a write
       for every 4 levels in and a read for every 4 levels out
   * - transpose (each)
     - second-pass read of TU k, first-pass write of TU k+1
     - alternating when both request
     - a word is written only when the busy bit of its address is clear, that is
       after the word held there has been read
   * - neighbour SRAM
     - predictor reference read, edge write, above-row copy write, write-back read
     - edge write first, then reference read, then the line engine (copy write or
       write-back read)
     - see Above frontiers
   * - line SRAMs
     - above-row copy read, write-back write
     - none needed, since the line engine runs one copy or one write-back at a time,
       as the control starts it
     - see Above frontiers

Above frontiers
---------------

CTU n uses above frontier n mod 2. Both frontiers are needed, because with one the
copy for CTU n+1 would land on the samples that hold CTU n's bottom row, and CTU n's
edge writes still in flight would land on CTU n+1's copy. The order is:

1. Before CTU n+1 is issued, its above row is copied from the line SRAMs into
   frontier (n+1) mod 2: the corner, 64 above and 64 above-right luma samples, and
   the corner, 32 above and 32 above-right samples of each chroma plane. The copy
   into a frontier starts only after CTU n-1's write-back has read that frontier.
2. CTU n's bottom row (64 luma samples, 32 of each chroma plane) is written back from
   frontier n mod 2 to the line SRAMs after the last edge write of its TUs, and
   never before the copy for CTU n+1 has read the old corner sample at column
   x0 + 63 of CTU n.

A CTU is ended by the first TU record of another CTU or by a picture start. For the
first CTU row of a picture the above row lies outside the picture and is never read,
so the copy may be skipped.

The copy for the CTU to the right of CTU n in the same row does not wait for that
CTU's first TU. It starts as soon as frontier (n+1) mod 2 is free, that is once CTU n-1
has been written back, and takes the neighbour SRAM's port only in cycles that no
edge write or reference read uses. If the next TU belongs to another CTU or to a new
picture, the copy is made again when that TU arrives. The first CTU of a row
therefore still waits for its copy, which costs about 25 cycles of transform rate
for each CTU row.

In-place transposition
----------------------

The requantizer takes 2 coefficients per cycle, so a 2-D transform keeps up with it
only if the second pass of TU k overlaps the first pass of TU k+1. Each transpose
memory is therefore used in place.

The first pass delivers 4-sample words, each holding four consecutive samples of one
first-pass vector (a row of T1 in the forward transform, a column of G in the
inverse), and word index n runs vector by vector. A memory word holds a 2x2 tile,
which is two samples of each of the vectors 2i and 2i+1 in the columns 2j and 2j+1.
Bits [31:0] hold vector 2i and bits [63:32] vector 2i+1, each with column 2j in its
lower 16 bits. The tile index is the row pair i above the column pair j, with
log2N - 1 bits each, so a 32x32 block takes all 256 words, a 16x16 block 64 and an
8x8 block 16.

Tiles are formed in eight row-pair slots, one for each word position along a vector.
An even vector's word waits in its slot. The odd vector's word at the same position
then completes two tiles. The left tile (the lower column pair) is written at once,
and the right tile stays in the slot until the next even word needs the slot and
writes it, so every word costs one write. The right tiles that the last row pair of a
block leaves behind are written whenever the write stage has nothing else to write.
An odd word whose tiles would land on the address of such a leftover tile waits until
that tile is written, because the address reads as free until then. Apart from that,
the next block does not wait for the leftover tiles.

The second pass reads one column pair at a time. Its N/2 words, one for each row
pair, hold two samples of each of two second-pass vectors. They fill one of two
register banks of 32 positions of two samples, from which the engine takes the two
vectors in turn while the other bank fills. Element r of a second-pass vector lands
at the bank position that the first-pass gather gives element r (see Transforms).

The address of a tile is its index, XORed with an offset and then permuted bit by
bit. Every block is read in the order of its index with the two halves swapped, that
is column pair by column pair, and row pair by row pair within each. A 32x32 block is
placed over the read order of the last 32x32 block (the frame, which is the index
itself after reset), so its tile n goes to the address of that block's n-th read,
and its own read order becomes the next frame. Blocks of 8x8 and 16x16 take aligned
windows of 16 and 64 positions of the frame in turn and lay out their tiles in write
order, so a block that follows a 32x32 block finds its first addresses among the
first read. A window that would pass the end of the frame starts again at position 0.
A 32x32 block that follows smaller ones starts at offset 128 (tile n at frame
position n XOR 128) when their windows end within the first 128 positions of the
frame, and at offset 0 otherwise. Its second half then falls on the windows of the
smaller blocks, which gives their reads time to free them.

The address of the word at the head of the write queue is held in a register. It is
worked out a cycle ahead for the next head, both for a pop and for none, so that the
check against leftover tiles and the write stage start from a register. The queue
entries hold each word's tile fields (row pair, slot and parity) rather than its
index for the same reason.

Every address has a busy bit, set when a word is written and cleared when it is
read. A write waits while its address is busy and a read waits until its address is
busy, so a word is never overwritten before it has been read, and the reads of a
block follow its writes word by word. Up to four blocks can be held at once.

The port takes one access per cycle. When a write and a read are both waiting, the
arbiter alternates between them. A fixed read priority would hold the first-pass
writes off for the N/2 cycles that fill a bank and starve the engine.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 14 48

   * - Clock
     - Port
     - ``func``
     - ``shift``
     - Logic
   * - ``clk``
     - ``clk``
     - 0.833 ns
     - 10 ns
     - everything but the FIFO write side
   * - ``in_clk``
     - ``in_clk``
     - 1.250 ns
     - 10 ns
     - FIFO storage, write pointer, ``in_ready``

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Use
   * - ``func``
     - 0
     - 0
     - normal operation
   * - ``shift``
     - 1
     - 1
     - scan shift at 100 MHz on both clocks

The clocks are asynchronous in both modes. Setup uncertainty is 30 ps and hold
uncertainty 8 ps on every clock. The Gray pointers and the reset crossings are held
to a maximum delay of 0.833 ns, one period of the faster clock, so that a synchronizer
never samples two steps of a pointer at once.

Clock gating
------------

Every gated clock comes from ``trq_clock_gate``, the wrapper of the kit's
``ICGx1_ASAP7_75t_L``. Its latch is open while the clock is low, so the enable must be
settled before the rising edge at the gate and must hold until that edge has passed.
The test enable is ``scan_en``, so every gated clock runs while the chains shift.
Gates stand on wide register banks with a common load condition, on single entries of
small queues, and from release 2.0 on the clock of every SRAM macro. A gate whose
registers reset has ``rst`` in its enable, so that the reset reaches them at its first
edge.

The macro model charges its clock pin at every edge, whether or not ``ce`` is set.
Each SRAM wrapper therefore gates the macro's clock with the macro's own ``ce``, and
the macro keeps ``ce`` on its ``ce_in`` pin, so an enabled edge does what it did
before. Read data stays on ``rd_out`` while the clock is stopped, and the design still
uses it only in the cycle after the read. The table gives each macro's enabled cycles
in the sustained workload (``test=workload``, 96,277 cycles), counted at the macro
pins in the RTL simulation of run power-base and not counted again on the RTL of
release 3.0.

.. list-table::
   :header-rows: 1
   :widths: 30 40 15 15

   * - Macro
     - Enable
     - Enabled cycles
     - Share
   * - ``u_nbr/u_line_y0``, ``y1``, ``cb``, ``cr``
     - ``line_ce``, the line engine's copy read or write-back write
     - 128 to 164
     - 0.1 to 0.2%
   * - ``u_nbr/u_nbr_ram``
     - edge write, reference read or line engine access
     - 17,566
     - 18.2%
   * - ``u_unpack/u_level_ram``
     - requantizer read or level write
     - 46,080
     - 47.9%
   * - ``u_fwd/u_tpose_ram``, ``u_inv/u_tpose_ram``
     - second-pass read or first-pass write
     - 38,208 each
     - 39.7%

The macros' inputs are not held between accesses. The model charges 0.013 pJ for
each input transition, and in release 1.1's power run (run signoff-12, not read again
on the release 3.0 layout) the macros' own switching and
the cells that drive their inputs together drew less than 0.3 mW, so a hold register
on each input would draw more than it saves.

Release 2.0 also gates these register banks, which were clocked at every edge.

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Registers
     - Flops
     - Enable of each gate
   * - transpose busy map (``u_tpose.free``), both transforms
     - 2 x 256
     - one gate for each group of 16 addresses: ``rst``, or an access
       (``ram_ce``) whose address bits [7:4] name the group
   * - scoreboard counts (``u_ctrl.count_low_n``, ``count_high_n``)
     - 320
     - ``rst``, or ``set_valid``, or a neighbour write seen by control
       (``act_valid`` and ``act_write``), a superset of every change
   * - control's held TU (``u_ctrl.held``)
     - 74
     - a dispatch taken (``disp_valid`` and ``disp_ready``)
   * - inverse 4x4 output block (``u_inv``)
     - 256
     - the first row step (12 samples) and the second row step (4 samples), one gate each
   * - forward descriptor queue (``u_fwd.desc_queue``)
     - 4 x 27
     - one gate per entry: a push to that entry
   * - predictor's top-row corners (``u_pred.g_copy_frontier``)
     - 58 x 10
     - one gate per word: a copy write to the above word that holds its sample
   * - line engine words (``u_nbr``)
     - 80, 80, 80
     - a write-back read arriving, a line read in flight, a word consumed

Each enable comes from flops through a few gates, since the gate's clock arrives
earlier than its registers' by the gate's own delay. The gate of each macro is placed
beside the macro's clock pin, so that its output net is short and its enable runs
beside the ``ce`` net that it copies. The clock tree balances each gated macro clock
pin against the flops that launch the macro's inputs and capture its read data.

Resets
------

Every functional flop resets synchronously, because the kit's scan flops have no
asynchronous reset. Each domain resets from its own synchronized copies of both
resets, made by ``trq_reset_sync``, four instances in all. The two in the ``clk``
domain are 2-flop synchronizers of plain flops that sample the low-active input as
data, so their outputs change at clock edges on both assertion and release, and no
``clk`` flop sees its reset change between edges. The two in the ``in_clk`` domain
(parameter ``ASSERT_ASYNC``) are built of ``DFFASRHQNx1_ASAP7_75t_L``, the kit's flop
with asynchronous set and reset, with the raw reset on the asynchronous pins of both
stages. Their outputs fall within gate delays of the port and rise at the second
``in_clk`` edge after release. When ``test_mode`` is 1 the outputs of the two ``clk``
synchronizers follow their ports. That bypass is built of kit cells (``INVx1`` and
``AO22x1``), as the asynchronous synchronizers are. Left to synthesis, the choice was
merged into the reset logic behind it with a consensus term, which gave ``rst_n`` a
path into the core flops that ``test_mode`` = 0 does not block. The ``in_clk`` synchronizers have no such bypass,
because the port already reaches their flops, and a bypass would add a path from the
reset ports to ``in_ready`` that synthesis times in every mode.

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - Signal
     - Domain
     - Definition and use
   * - ``core_rst``
     - ``clk``
     - not sync_clk(``rst_n``), which resets every ``clk`` control flop
       (configuration, picture state, valid flags, pointers, counts, output).
       Data registers that are read only under a valid flag or a pointer have no
       reset, among them the pipeline data, the held TU in control, the
       descriptor queue, the top-row corners, the 4x4 output blocks and the line
       engine's words.
   * - ``in_side_rst``
     - ``clk``
     - not sync_clk(``in_rst_n``), which tells unpack that the input side was reset
   * - ``rd_rst``
     - ``clk``
     - a flop loaded with ``core_rst`` or ``in_side_rst``, which resets the FIFO
       read side and stops its reads
   * - ``wr_core_rst_n``, ``wr_in_rst_n``
     - ``in_clk``
     - sync_in(``rst_n``) and sync_in(``in_rst_n``), asserted asynchronously
   * - ``rd_rst_in_clk``
     - ``in_clk``
     - ``rd_rst`` through ``trq_sync``, which clears the write pointer
   * - ``wr_ready``
     - ``in_clk``
     - a flop loaded with (both ``in_clk`` copies high) and (not ``rd_rst_in_clk``)
       and (FIFO not full after this edge)
   * - ``in_ready``
     - ``in_clk``
     - ``wr_ready`` and ``wr_core_rst_n`` and ``wr_in_rst_n``

``in_ready`` therefore falls within gate delays of the assertion of either reset, and
no beat is accepted at any ``in_clk`` edge while either reset is asserted. A beat
offered at an edge inside the setup window of the assertion may be taken or not, and
is then handled as one taken just before the reset. The write side keeps its state in the Gray write pointer alone.
The binary pointer is decoded from it, and a push toggles one Gray bit, so a push
that the reset takes away near an edge leaves the pointer at either the old or the
new count. The storage is loaded on ``in_valid`` and ``wr_ready``, which the reset
does not reach between edges, and a word loaded without a push lies in a free entry.
The write pointer is cleared only by ``rd_rst_in_clk``, which comes after the read
side has entered reset.

The read side enters reset at the third or fourth ``clk`` edge after the assertion.
A pointer that a reset sets to zero reaches the other side through two synchronizer
flops. The write side is in reset from the assertion and the read side from
``rd_rst``, before either pointer can step back to zero, so neither running side sees
a pointer step that is not a Gray step. The read side must not read in any cycle in
which ``rd_rst`` is high, because its margin over the arrival of the reset write
pointer is about one ``clk`` cycle.

On release, the read side leaves reset first. The write side stays in reset until
``rd_rst`` has fallen and crossed through ``trq_sync``, so it is in reset for the
whole time the read side is, plus two ``in_clk`` cycles. Both pointers are zero before
either side leaves reset, and a reset of either domain alone flushes the FIFO from
both sides. ``in_ready`` rises within 10 ns of the release.

Each reset must be held low for at least 10 ns (8 ``in_clk`` cycles). That lets each
``clk`` synchronizer sample the low level at several edges even when its first flop
goes metastable, and lets both pointers reach zero. Both clocks run during reset.

``in_first`` is carried through the FIFO with each beat, so unpack can find the next
record after any reset without counting beats. After ``in_rst_n`` alone, unpack marks
a TU in progress as bad, discards beats until one with ``in_first`` set, and the
pipeline carries on with the configuration and picture state kept. A TU header that
unpack takes in the cycle in which the flush starts is bad too, because the rest of
its record is lost with the FIFO. After ``rst_n``
(alone or with ``in_rst_n``), the configuration is lost. Unpack discards beats until
one with ``in_first`` set, decodes configuration records while discarding TU and
picture-start records, accepts a picture start only after a complete configuration,
and discards TU records until that picture start. An output record in progress is
cut, and ``out_first`` on the first beat of every output record lets the encoder
discard it. Reset values are ``out_valid`` = 0 and ``in_ready`` = 0.

Synchronizers
-------------

Every crossing ends in a synchronizer of two flops: the write pointer's three Gray
bits into ``clk``, the read pointer's three Gray bits and ``rd_rst`` into ``in_clk``,
and the four reset synchronizers, eleven bits in all. A chip carries eight blocks,
so 88 synchronizer bits. Their mean time between failures (MTBF) is held to a bar of
at most one expected synchronizer failure in a fleet of one million chips over ten
years of continuous service at SS. The chip must then reach an MTBF of 1.0e7 years.
Each bit takes an equal share of that failure rate, so a synchronizer of b bits must
reach 8.8e8/b years.

The MTBF of a bit is exp(t_r/τ) / (T_w · f_clk · f_data). The resolution time t_r is
the setup slack at SS of the path from the first flop to the second, with the
clock uncertainty and derates of the constraints, read on the routed layout. The
time constant τ and the window T_w of the first flop's cell come from a circuit
simulation of the kit's extracted netlist with its BSIM-CMG models, in which the
data edge is swept against the clock edge through the metastable point and the
clock-to-output delay is fitted against the logarithm of the offset. T_w counts
edges on both sides of the metastable point. A Gray pointer bit changes at 1/2, 1/4
or 1/4 of the beat rate, which is 140.0 million beats a second for a 4K60 stream of
4x4 TUs (three beats for 16 samples). Resets are taken as one a second on each port,
far more than a transcoder resets, and a reset synchronizer that samples its input
counts both edges.

Scan
----

Every flop is a scan flop except the eight flops of the four reset synchronizers.
``test_mode`` bypasses the two in the ``clk`` domain, and the two in the ``in_clk``
domain take the ports on their asynchronous pins. The flops of ``trq_sync`` are scan flops. There are 16
chains, stitched by placement after the first global placement. Once the clock tree
is built, the flops of each chain are ordered again so that those of one leaf net of
the tree follow each other, in the order in which the chain first met that leaf. A
shift hop then crosses between leaves only at the edge of a group, and only those
hops need hold buffers. No chain crosses a clock domain. The chains are split between the domains in proportion to their flop
counts, at least one for ``in_clk``, and the chain lengths within a domain differ by
at most one flop. The ``in_clk`` domain holds about 530 flops (the FIFO's 4 x 130
storage flops and its pointers). In release 3.2 the ``clk`` domain has 23,903 scan
flops in 15 chains of 1,593 or 1,594, and the ``in_clk`` domain 532 in one chain
(run signoff-20). The kit's scan flop has only an inverted output, so each chain inverts once
per flop. Clock gates are ``trq_clock_gate`` with SE on ``scan_en`` (section Clock
gating), so every gated clock runs during shift. The SRAM macros are then clocked at
every shift cycle with whatever ``ce``, ``we`` and address the chain contents give, so
their contents are undefined after shift, as in earlier releases, and their read data
reaches no flop that is shifting, since every scan flop takes ``scan_in`` then.

Rates and latency
=================

A 4K60 4:2:0 stream carries 3840 x 2160 x 1.5 x 60 = 746 million samples per second,
0.622 samples per cycle of the 1.2 GHz clock. The peak rate through the pipeline is 2
samples per cycle. The testbench measures four figures at the ports.

On 4x4-only content the rate is set by the loop of dependent 4x4 luma TUs, K_EDGE +
K_PRED cycles for each TU (see below), and not by the pipeline's peak. At 1.0 GHz its
0.637 samples per cycle fell short of the stream (0.64 Gsamples/s, run signoff-14),
which is why the core clock runs at 1.2 GHz (0.76 Gsamples/s, run signoff-20). No cycle may be added to that loop: one
more would bring the rate to 0.637 x 37 / 38 = 0.620, below the limit.

A rate counts the samples of the output TU records over the ``clk`` cycles from the
transfer of the first input beat to that of the last output beat.

.. list-table::
   :header-rows: 1
   :widths: 32 48 20

   * - Figure
     - Content
     - Limit
   * - ``FIGURE mixed_rate``
     - samples per core cycle, 4x4 TUs at most a tenth of the luma area
     - at least 0.8
   * - ``FIGURE small_rate``
     - samples per core cycle, 4x4 TUs only
     - at least 0.625
   * - ``FIGURE chain_latency_cycles``
     - 4x4 luma chain, see below
     - at most 48
   * - ``FIGURE transform_rate``
     - samples per core cycle through both transforms, independent 32x32 luma and
       16x16 chroma TUs that fill their CTUs
     - at least 1.9

Dependent luma TUs form a chain in which each reads the previous one's edge, so the
latency of one TU sets the rate on real content. The chain latency counts ``clk``
cycles from the first ``clk`` edge after the ``in_clk`` edge that transfers the TU
record's last beat, until the TU's rebuilt edge is readable by the next TU's
predictor. The edge counts as readable in the cycle in which a TU waiting for it can
issue its first reference read.

.. list-table:: 4x4 luma chain budget (W = 4, no contention)
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cycles
   * - FIFO crossing and dispatch
     - 6
   * - Neighbour read or bypass
     - 3
   * - Prediction, first row to last
     - 4
   * - Forward transform, rows, register transpose, columns
     - 11
   * - Requantizer, 16 coefficients on two lanes
     - 11
   * - Inverse transform, cut through from the first column
     - 8
   * - Clip and edge capture into the bypass
     - 2
   * - Total (limit 48, margin 3)
     - 45

The testbench sees only the ports, so it derives the chain figure from two constants
of the RTL:

.. list-table::
   :header-rows: 1
   :widths: 15 65 20

   * - Constant
     - Definition
     - Value
   * - K_EDGE
     - cycles from a 4x4 luma TU's first output beat (``out_ready`` held high) to its
       edge being readable
     - 17
   * - K_PRED
     - cycles from the first reference read of a TU whose references were pending to
       its first output beat
     - 20

The chain figure is the cycles from the last input beat to the first output beat,
plus K_EDGE. A second run checks the constants. In a chain of 4x4 luma TUs, each
reading the previous one's edge, with the input ahead and ``out_ready`` held high,
consecutive first output beats are K_EDGE + K_PRED cycles apart.

Both values were measured in simulation of the RTL, with probes on the first output
beat and on the first edge write of each TU of the chain run. They follow the
pipeline, so they are measured again whenever a unit of the chain changes, and are
fixed with the RTL at its freeze.

Floorplan
=========

Outline
-------

The outline is a rectangle fixed at RTL freeze (commit ed4f866). It was sized for 52% utilization from the frozen netlist of run route-9, where
utilization is the placed area over the core less the keep-out. The derivation uses
the synthesized netlist, which has no taps yet::

  macros = 4 x 16.72 x 84 + 4 x 16.72 x 42 = 8,426.9 µm²
  cells  = 15,596.5 µm²  (97,937 cells at synthesis, W = 4)
  core less keep-out = (8,426.9 + 15,596.5) / 0.52 = 46,199 µm²

The aspect ratio is 1.40, the top of the allowed range, because at 1.2 the vertical
routing layers filled while the horizontal ones were two thirds full (run groute-1,
in the run record First clock tree and global route). The core has a margin of 1.08 µm on every side,
and the keep-out is a square of a fifth of the die height H at the south-west corner
of the die, so H/5 - 1.08 µm of it lies on the core::

  (1.40 H - 2.16) x (H - 2.16) - (H/5 - 1.08)² = 46,199 µm²,  H = 186.06 µm
  core = 4,784 sites x 682 rows (rounded up) = 258.336 µm x 184.140 µm
  die  = 260.496 µm x 186.300 µm (aspect 1.398)
  keep-out = 37.26 µm square on the die, 36.18 µm square (1,309.0 µm²) on the core
  core less keep-out = 47,570.0 - 1,309.0 = 46,261.0 µm²

The flow's settings hold the core size in sites and rows. The floorplan stage still
derives the outline that 52% would give for the netlist it reads and prints it
beside the fixed one, so a later netlist shows how far it has moved (4,891 sites x
697 rows for the netlist of release 3.2 in run grade-6). The die area is a goal in
the specification's limits (``die_area_um2``, 48,530 to 48,531 µm²). The one-site
padding rule adds to the placement density but not to the utilization.

Release 3.2 is the netlist of the RTL at commit 1d3c9b8 in this outline, with
105,417 cells at synthesis and 16,681.0 µm² of cells at the floorplan (run grade-6).
Two figures of utilization are reported, and they differ only in the area they
divide by. The project's script (``make utilization``) divides by the core less the
keep-out, as the derivation does. Sign-off's ``utilisation_pct`` divides the same
placed area by the whole core, keep-out included. Neither counts fill or decap cells.

.. list-table:: Utilization of release 3.2 (runs grade-6 and signoff-20)
   :header-rows: 1
   :widths: 34 42 24

   * - Measure
     - Area counted
     - Utilization
   * - floorplan stage, synthesized netlist (grade-6)
     - cells 16,681.0 and macros 8,426.9 µm² over 46,261.0 µm²
     - 54.3%
   * - utilization script, final layout (signoff-20)
     - cells 20,125.7, taps 178.0 and macros 8,426.9 µm² over 46,261.0 µm²
     - 62.11%
   * - sign-off, final layout (signoff-20)
     - the same placed area over the whole core, 47,570.0 µm²
     - 60.40%

Keep-out and pins
-----------------

The keep-out sits at the south-west corner. It has no rows, no cells and no block
signal wires on M1 to M7. Only the M8 and M9 grid crosses it.

.. list-table:: Pins as placed (run grade-6)
   :header-rows: 1
   :widths: 12 58 30

   * - Edge
     - Ports
     - Placed
   * - west
     - ``in_clk``, ``in_rst_n``, ``in_valid``, ``in_first``, ``in_last``,
       ``in_data``, ``in_ready`` (134 pins)
     - y = 79.3 to 92.1 µm, above the keep-out and level with the FIFO and
       unpack
   * - east
     - ``out_valid``, ``out_first``, ``out_last``, ``out_data``, ``out_ready``
       (132 pins)
     - y = 38.5 to 52.7 µm, beside output packing
   * - south
     - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
       (36 pins)
     - x = 38.4 to 259.3 µm, east of the keep-out, with ``clk`` at x = 135.2 µm

Macro placement
---------------

Data flows from west to east and loops back through the neighbour store. The input
FIFO and unpack sit on the west edge above the keep-out. The four line SRAMs stand
along the north edge, flush with the core, as two face-to-face pairs:
``u_line_y0`` (MY), a channel, ``u_line_y1`` (R0), then ``u_line_cb`` (MY), a
channel, ``u_line_cr`` (R0). The pairs stand back to back. The copy logic and the
SRAM hold buffers sit in the two channels, which are 22.59 µm and 23.02 µm wide
(run grade-6) against the 4.56 µm that the hold buffers need. The neighbour SRAM sits south of the
line SRAMs near the centre, with the predictor and reconstruction around it. The
forward transform lies north-east of the centre with its transpose SRAM in the
north-east corner, the requantizer east of the centre with the level SRAM in the
south-east corner, and the inverse transform south of the centre with its transpose
SRAM on the south edge. Output packing sits on the east edge. The two east SRAMs
stand at the edge, because placed in front of the forward transform they walled it
into a strip 52 µm wide and global routing overflowed there (run groute-1, in the run
record First clock tree and global route).

Each macro's pins are M4 shapes on its west edge, so a macro is placed R0 when its
logic lies to the west and MY when its logic lies to the east. It is never rotated,
because rotation would put the M4 pins on a horizontal edge. Every macro origin lies
on the placement grid, a whole number of sites (0.054 µm) and rows (0.27 µm) from the
core's corner, and on the M5 and M4 track pitch of 0.048 µm, so that every M4 pin
lies on a track that the router reaches. Both grids together give steps of 0.432 µm
in x and 2.16 µm in y. The two pairs stand about a halo apart (0.99 µm after the
snap to these grids, run grade-6), because the M4 obstructions of two macros that touch break the
M4 spacing rule. The floorplan script finds every macro and port by query and
places them by these rules.

The table is read from the final layout of run grade-6 by
``scripts/macro_table.tcl`` (``make macro-table``). The origin
is the lower-left corner of the placed macro. The logic faced is the unit of the
registers that the macro's signal pins reach through gates and buffers, with the
number of such registers (at most three units are listed).

.. list-table:: Macros as placed (run grade-6)
   :header-rows: 1
   :widths: 27 12 18 9 9 25

   * - Instance
     - Macro
     - Origin (µm)
     - Orient
     - Pins
     - Logic faced (registers)
   * - ``u_nbr.u_line_y0.u_macro``
     - 256x128
     - 53.568, 99.360
     - MY
     - east
     - neighbour store copy logic in the west channel (``u_nbr``, 185)
   * - ``u_nbr.u_line_y1.u_macro``
     - 256x128
     - 92.880, 99.360
     - R0
     - west
     - the same channel (``u_nbr``, 185)
   * - ``u_nbr.u_line_cb.u_macro``
     - 256x128
     - 110.592, 99.360
     - MY
     - east
     - neighbour store copy logic in the east channel (``u_nbr``, 185)
   * - ``u_nbr.u_line_cr.u_macro``
     - 256x128
     - 150.336, 99.360
     - R0
     - west
     - the same channel (``u_nbr``, 183)
   * - ``u_nbr.u_nbr_ram.u_macro``
     - 256x64
     - 113.616, 36.720
     - R0
     - west
     - predictor (``u_pred``, 694), neighbour store control (``u_nbr``, 126),
       reconstruction (``u_recon``, 80)
   * - ``u_fwd.u_tpose_ram.u_macro``
     - 256x64
     - 242.352, 142.560
     - R0
     - west
     - forward transpose (``u_fwd.u_tpose``, 2,129)
   * - ``u_unpack.u_level_ram.u_macro``
     - 256x64
     - 242.352, 2.160
     - R0
     - west
     - unpack level writes (``u_unpack``, 149), requantizer reads
       (``u_requant``, 73)
   * - ``u_inv.u_tpose_ram.u_macro``
     - 256x64
     - 152.928, 2.160
     - R0
     - west
     - inverse transpose (``u_inv.u_tpose``, 2,070)

The 256x128 is 16.72 µm x 84 µm and the 256x64 is 16.72 µm x 42 µm. The line SRAMs
span x = 53.568 to 167.056 µm with their top edges at the core's top edge
(y = 183.36 µm, run grade-6).

Power grid
==========

Signals use M1 to M7 and power uses M8 and M9 only. The cell rails on M1 and M2
reach vertical M9 straps through via stacks. M8 straps lie only over the SRAMs,
between their M4 stripes, because an M8 strap over the cell rows would cut the other
net's rail stacks. There are no straps on M3 to M7, which are kept for signals,
because every fourth M7 track is reserved for chip routing and long buses already
drop to the lower layers. The block's power pins are the M9 straps, one pin shape on
each, over the whole core height.

Every M9 strap is centred in a free band between two reserved M7 tracks (centres at
0.144 µm + k x 0.256 µm), so its single column of via stacks stays off the reserved
tracks. Where a strap only partly covers an SRAM stripe or a rail end, the flow
removes the stack from the SRAM stripe, which its own pair feeds, or moves it along
the rail end to a band centre.

The SRAMs' supplies are horizontal M4 stripes, parallel to M8, which an M8 strap
meets only where it happens to lie over one. Each SRAM therefore has a VDD and VSS
pair of M9 straps wholly over it (0.5 µm inside its sides), found by query, with a
via stack on every M4 stripe. A core pair serves where one lies over the SRAM, and a
pair is added where none does. A rail piece that ends at an SRAM side is fed from
its far end only. Where a supply has no M9 strap within 10 µm of an SRAM side that
faces rows, a single edge strap of that supply is added beside the side, 1.0 µm past
the halo.

.. list-table:: Straps of the final layout (run grade-6)
   :header-rows: 1
   :widths: 18 12 10 60

   * - Straps
     - Direction
     - Width
     - Placement
   * - M1 and M2 rails
     - horizontal
     - 0.018 µm
     - on every row boundary, joined to the M9 straps above them by via stacks
   * - M9 core grid
     - vertical
     - 1.6 µm
     - VDD and VSS pairs at a 20.48 µm pitch, VSS 2.816 µm east of VDD, the first
       VDD at x = 1.168 µm (13 pairs, VDD at 1.168 to 246.928 µm)
   * - M9 SRAM pairs
     - vertical
     - 1.6 µm
     - VDD at x = 116.880 and 157.328 µm, each with VSS 2.816 µm east, added over
       ``u_line_cb`` and ``u_line_cr``
   * - M9 edge straps
     - vertical
     - 1.6 µm
     - VDD at x = 51.344, 72.592, 111.504, 131.216, 139.920, 172.176 and
       240.016 µm, VSS at x = 76.944, 135.568, 176.528 and 235.664 µm
   * - M8 over SRAMs
     - horizontal
     - 0.08 µm
     - over each SRAM only, at a 10.752 µm pitch (10.8 µm rounded to whole M4
       stripe pitches), between the M4 stripes, joined to every M9 strap they cross

The block has 22 VDD and 19 VSS straps (run grade-6). Each SRAM is served by the M9 straps that
lie wholly over it:

.. list-table:: M9 straps over each SRAM (x of the strap centre, µm, run grade-6)
   :header-rows: 1
   :widths: 34 33 33

   * - Instance
     - VDD
     - VSS
   * - ``u_nbr.u_line_y0.u_macro``
     - 62.608
     - 65.424
   * - ``u_nbr.u_line_y1.u_macro``
     - 103.568
     - 106.384
   * - ``u_nbr.u_line_cb.u_macro``
     - 111.504 (edge), 116.880, 124.048
     - 119.696, 126.864
   * - ``u_nbr.u_line_cr.u_macro``
     - 157.328, 165.008
     - 160.144
   * - ``u_nbr.u_nbr_ram.u_macro``
     - 116.880, 124.048
     - 119.696, 126.864
   * - ``u_fwd.u_tpose_ram.u_macro``
     - 246.928
     - 249.744
   * - ``u_unpack.u_level_ram.u_macro``
     - 246.928
     - 249.744
   * - ``u_inv.u_tpose_ram.u_macro``
     - 157.328, 165.008
     - 160.144, 167.824

Power and static drop
---------------------

The static drop on each rail must stay within 3% of 0.7 V, which is 21 mV. Power is
taken at TT with the activity of the testbench's workload and ``clk`` at 833 ps. In
run signoff-20 it is 57.98 mW, of which the macros draw 29.84 mW, the registers
11.61 mW, the combinational cells 8.98 mW and the clock network 7.55 mW.
Leakage is 1.37 mW of the total. The macro figure holds the requirements' 3 mW
for each 256x128 and 2 mW for each 256x64 at 1.0 GHz, scaled to 3.6 mW and 2.4 mW at
1.2 GHz (24 mW in all), which sign-off adds to the macros' Liberty power of 5.84 mW
whatever their activity. The Liberty figures rest on the SRAMs' typical-only model,
so they and the drop are estimates.

The logic's share of the drop follows from the 20.48 µm pitch. The logic draws
57.98 - 29.84 = 28.1 mW (run signoff-20) over the core less the keep-out and the macros
(37,834 µm²), which is 1.06 µA/µm² at 0.7 V. Each VDD strap feeds a band of
20.48 µm::

  M9 strap, 1.6 µm at 0.4 ohm per square, fed every 50 µm along it:
    21.7 µA/µm x (50 µm)² x 0.25 ohm/µm / 8 = 1.7 mV
  cell rails (M1 and M2 in parallel, 0.0279 ohm/µm), 20.48 µm between stacks: below 0.01 mV
  via stack V2 to V8 (0.081 ohm), 10 µA a stack: below 0.01 mV

Feeds every 50 µm stand for the chip's bumps. Each SRAM's current enters through its
own M9 pair and the via stacks on its M4 stripes, so the macros' share of the drop
stays over the macros. Sign-off feeds the grid along the whole length of every M9
pin, so its figure leaves out the M9 term above, which the chip top must carry in its
own share of the budget.

.. list-table:: Static drop at TT, workload power (run signoff-20)
   :header-rows: 1
   :widths: 10 16 16 16 42

   * - Rail
     - Worst
     - Average
     - Of 0.7 V
     - Worst place
   * - VDD
     - 9.10 mV
     - 0.902 mV
     - 1.30%
     - a ``clk`` leaf buffer, x = 91.4 µm, y = 84.5 µm
   * - VSS
     - 10.28 mV
     - 0.968 mV
     - 1.47%
     - a ``clk`` leaf buffer, x = 51.9 µm, y = 125.8 µm

Clock tree
==========

The ``clk`` tree is built from its pin at the south edge, with LVT buffers only
(``BUFx4``, ``BUFx8``, ``BUFx12f`` and ``BUFx16f``, 2,004 buffers in both clock trees of run grade-6),
so the tree adds nothing to the SLVT share, and a skew bound of 40 ps. The SRAMs are sinks of the
register tree, so their clock arrives with the flops' and not ahead of it. Its
trunk, from the root to the last buffer level before the flops, is routed on M5 and
M6, with shapes below M5 only in the via stacks and in the pin access of its own
cells. ``in_clk`` has a small tree of its own at the west edge, over the FIFO's
write side, and reaches no SRAM.

The router applies its clock layer range only to clock nets that reach no register
clock pin, and it counts a clock gate's clock pin as one. The nets from the last
buffers of the ``clk`` tree into the clock gates would therefore route as leaves, on
any signal layer. The flow lists every clock net that feeds a buffer, an inverter or
a clock gate (1,049 nets in run grade-6) and gives each of them M5 and M6 by name
before global routing.

The insertion delay is the arrival of the rising edge at a sink's clock pin, counted
from the clock port, and the skew is the largest minus the smallest arrival in a
group. ``scripts/clock_tree_report.tcl`` (``make clock-report``) measures them on the
final layout of run signoff-20 with its extracted parasitics, one corner per session,
under the functional constraints. Late arrivals carry the constraints' 1.05 derate
and early arrivals the 0.95 derate. Times are in ps.

.. list-table:: Insertion delay and skew (run signoff-20)
   :header-rows: 1
   :widths: 9 9 8 8 22 8 22 8

   * - Clock
     - Sinks
     - Count
     - Corner
     - Late min, mean, max
     - Late skew
     - Early min, mean, max
     - Early skew
   * - ``clk``
     - flops
     - 23,907
     - SS
     - 284.6, 301.3, 321.3
     - 36.7
     - 238.1, 252.7, 268.7
     - 30.6
   * - ``clk``
     - SRAMs
     - 8
     - SS
     - 300.8, 306.2, 314.3
     - 13.5
     - 253.7, 257.5, 264.0
     - 10.3
   * - ``in_clk``
     - flops
     - 536
     - SS
     - 198.9, 200.9, 203.9
     - 5.1
     - 164.5, 166.4, 173.6
     - 9.1
   * - ``clk``
     - flops
     - 23,907
     - FF
     - 172.4, 183.0, 199.5
     - 27.0
     - 146.7, 155.6, 168.7
     - 22.0
   * - ``clk``
     - SRAMs
     - 8
     - FF
     - 178.4, 187.3, 198.6
     - 20.2
     - 152.4, 159.4, 168.8
     - 16.4
   * - ``in_clk``
     - flops
     - 536
     - FF
     - 124.8, 126.8, 131.2
     - 6.4
     - 104.5, 106.2, 112.2
     - 7.7

The SRAM clock pins lie inside the spread of the flops at both corners, except the
early arrival at FF of the line SRAM ``u_line_cr``, 0.1 ps after the latest flop's.
The line SRAM ``u_line_cr`` and the level SRAM ``u_level_ram`` are clocked last
(314.3 ps and 309.0 ps late at SS), and the other six within 300.8 ps to 308.6 ps.
The skew of a group is wider than the skew between the launching and capturing
registers of a timed path, which sign-off reports as 33.1 ps in run signoff-20. Every register clock pin of the design is a sink of one
of the two clocks (23,907 and 536 make the 24,443 registers).

The report fails, with a line starting with ``FAIL``, when a clock is not defined,
when a register clock pin has no propagated clock arrival, when an SRAM's clock pin
has no ``clk`` arrival, when an expected group (``clk`` at flops and SRAMs,
``in_clk`` at flops) is empty, or when an arrival cannot be read. The spoiled case
``tests/cases/clock/sram_clock_cut.tcl`` cuts the clock pin of
``u_unpack.u_level_ram`` from its net, and the report stops with
``FAIL 1 register clock pins have no propagated clock arrival``.

Margins
=======

Sign-off times mode ``func`` (``clk`` at 0.833 ns and ``in_clk`` at 1.25 ns, with
``scan_en`` and ``test_mode`` held low) and mode ``shift`` (both clocks at 10 ns,
with both held high) at SS, TT and FF, on extracted parasitics. Setup uncertainty is
30 ps and hold uncertainty 8 ps on every clock, cells and wires are derated by 5%
early and late, and the SRAMs by 10%. Setup is signed off at SS and hold at SS and
FF. The slacks below are from run signoff-20 and are counted after the uncertainty.

.. list-table:: Worst setup and hold slack (run signoff-20)
   :header-rows: 1
   :widths: 8 8 10 32 10 32

   * - Mode
     - Corner
     - Setup
     - Worst setup end
     - Hold
     - Worst hold end
   * - func
     - SS
     - +10.3 ps
     - inverse transform register to register, second-pass operand
       (``u_inv.g_v2_entry[4].odd_inverted``) to adder tree partial sum
       (``u_inv.u_engine``)
     - +21.1 ps
     - scan chain shift, QN to SI from a second-pass operand flop of the inverse
       transform (``u_inv.g_v2_entry[13].odd_inverted``) to a flop of its read
       bank (``u_inv.u_tpose.g_bank[0]``)
   * - func
     - TT
     - +95.6 ps
     - input port ``in_rst_n`` to the asynchronous reset of the write side's reset
       synchronizer (``u_wr_in_rst_sync``), a recovery check under the 0.833 ns
       max-delay bound of the reset ports
     - +12.2 ps
     - scan chain shift, QN to SI between two coefficient flops of the forward
       transform (``u_fwd.g_table[1].even_coef``)
   * - func
     - FF
     - +139.5 ps
     - input port ``in_rst_n`` to ``u_wr_in_rst_sync``, as at TT
     - +6.6 ps
     - scan chain shift, as at TT
   * - shift
     - SS
     - +187.1 ps
     - input FIFO entry to unpack register (``u_in_fifo.entry`` to
       ``u_unpack.end_y``), under the 0.833 ns max-delay bound of the FIFO crossing
     - +21.1 ps
     - scan chain shift, as in ``func``
   * - shift
     - TT
     - +374.9 ps
     - input FIFO entry to unpack register, as at SS
     - +12.2 ps
     - scan chain shift, as in ``func``
   * - shift
     - FF
     - +474.1 ps
     - input FIFO entry to unpack register, as at SS
     - +6.6 ps
     - scan chain shift, as in ``func``

Only the SS setup slack in ``func`` is a register-to-register path at the clock. At
TT and FF, and in ``shift`` with its 10 ns period, the worst setup ends are paths
under the 0.833 ns max-delay bounds of the reset ports and the FIFO crossing. The
worst hold end is a scan chain hop at every corner and in both modes, because the SI
pin is timed whatever ``scan_en`` holds. It is a hop into the inverse transform's
read bank at SS and a hop between coefficient flops of the forward transform at TT
and FF. At FF a line SRAM's write data input (``u_nbr.u_line_cb``, ``wd_in[16]``)
has +7.5 ps, and its hold time rests on the typical-only view. Hold at FF is +6.6 ps
on top of the 8 ps hold uncertainty, so that end has 14.6 ps before the uncertainty
is taken.

Product rules
=============

The product's yield-review rules tighten the kit. They are applied at build time by
a script on a run-time copy of the kit's settings, never on the installed kit.

1. Every fourth M7 track is reserved for chip routing.
2. Clock trunks, from the root to the last buffer level before the flops, use M5 and
   M6 only.
3. Flops, clock gates and cells with five or more signal pins get one site of padding
   on each side.

A script on the routed database counts the violations of each rule, and every count
must be zero. The chip top receives that script with the GDS, LEF, Liberty,
netlist, SPEF and SDC.

Vt use
======

Cells are LVT by default. SLVT is used only where timing needs it, in at most 32% of
the cells, and the project's script reports the mix with the hand-off. In release
3.2, 13,810 of the 119,087 cells of the final layout (11.60%) are SLVT, by
``make vt-mix`` in run signoff-20. After each setup repair the flow returns SLVT
cells with slack to spare to LVT.

Sign-off
========

The block is signed off as one level, ``trq``, with the configuration
``signoff/trq.toml``, which includes the specification's limits in
``signoff/trq.limits.toml``. Its modes are ``func`` and ``shift``. Setup is timed at SS
(0.63 V, 100 C, 5% OCV), hold at SS and FF, and power and IR drop at TT. The SRAMs
have a typical view only, derated by 10%, so figures that rest on them are estimates.
The goals are the four figures of Rates and latency, the die area and a workload
power of at most 60.0 mW at TT. The project's own scripts cover the scan shift
through every chain, a short four-state simulation in which no control output is
unknown after reset, the three product rules, the Vt mix and the floorplan and scan
targets.

The figures of release 3.2 in this specification come from two runs of the same
layout. Run grade-6 took the RTL of commit 1d3c9b8 through the flow of release 3.1,
and run signoff-20 is the whole sign-off of that layout, ``make signoff`` in a working
checkout at commit 21689b9, which ended in SIGNOFF PASS with every project check
passing.
