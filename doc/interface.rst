=======================
Periclase-TRQ interface
=======================

Periclase-TRQ (module ``trq``) takes the transform-unit (TU) records of HEVC intra
pictures from an entropy decoder, requantizes their levels to a coarser quantizer
with drift compensation, and passes them to an entropy encoder. Records enter on a
128-bit valid/ready stream clocked by the decoder's ``in_clk`` and leave on a
128-bit valid/ready stream clocked by the core clock ``clk``. Configuration arrives
in band on the input stream. The arithmetic behind the output levels is defined in
the Periclase-TRQ specification, section Drift model.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 12 8 42

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget outside the block (mode ``func``)
   * - ``clk``
     - in
     - 1
     -
     - south
     - period 0.833 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - low for at least 10 ns
   * - ``in_clk``
     - in
     - 1
     -
     - west
     - period 1.250 ns
   * - ``in_rst_n``
     - in
     - 1
     - async
     - west
     - low for at least 10 ns
   * - ``in_valid``, ``in_first``, ``in_last``
     - in
     - 1 each
     - ``in_clk``
     - west
     - input delay 500 ps
   * - ``in_data``
     - in
     - 128
     - ``in_clk``
     - west
     - input delay 500 ps
   * - ``in_ready``
     - out
     - 1
     - ``in_clk``
     - west
     - output delay 550 ps
   * - ``out_valid``, ``out_first``, ``out_last``
     - out
     - 1 each
     - ``clk``
     - east
     - output delay 450 ps
   * - ``out_data``
     - out
     - 128
     - ``clk``
     - east
     - output delay 450 ps
   * - ``out_ready``
     - in
     - 1
     - ``clk``
     - east
     - input delay 400 ps
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - ``clk``
     - south
     - 40% of the period
   * - ``scan_in``
     - in
     - 16
     - ``clk`` or ``in_clk``
     - south
     - 40% of the period
   * - ``scan_out``
     - out
     - 16
     - ``clk`` or ``in_clk``
     - south
     - 40% of the period

Budgets count from the mean clock arrival at the block's registers. Inputs are
driven by ``BUFx2_ASAP7_75t_R`` and outputs are loaded with 5 fF. Every output but
``in_ready`` comes straight from a flop. ``in_ready`` is a flop gated by the two
``in_clk`` reset synchronizers (see Clocks and resets). ``out_ready`` drives the load
enable of the output register directly.

In mode ``func`` the ports ``test_mode`` and ``scan_en`` are held at 0. In mode
``shift`` both are held at 1 and both clocks run at 10 ns. ``scan_out`` is tied to
0 in the RTL because the 16 chains are stitched during layout. Each chain lies in
one clock domain, and the layout's scan report states which ``scan_in`` and
``scan_out`` bits belong to ``in_clk``. The scan flops of the kit have an inverted
output only, so a chain of L flops returns its input inverted when L is odd.

Handshake
=========

A beat is transferred at a rising edge of the stream's clock when valid and ready
are both high just before that edge. The signals ``*_first``, ``*_last`` and
``*_data`` are sampled only at such an edge.

On the input side the decoder may raise or lower ``in_valid`` at any time, and the
block may lower ``in_ready`` at any time without a transfer (FIFO full or reset).
The block raises ``in_ready`` without waiting for ``in_valid``.

On the output side, once ``out_valid`` is high it stays high, and ``out_first``,
``out_last`` and ``out_data`` stay unchanged, until the beat is transferred. The only
exception is a reset by ``rst_n``, which can lower ``out_valid`` without a transfer
(see Resets). ``out_ready`` may change in every cycle. The block never waits for
``out_ready`` before raising ``out_valid``, so the encoder may wait for ``out_valid``
before raising ``out_ready``. While ``out_ready`` is low no output beat is lost or
repeated. The pipeline stalls behind the output, the input FIFO fills, and
``in_ready`` falls.

Records
=======

A record is the sequence of beats from one with ``first`` set through the next one
with ``last`` set. A beat with both set is a record of one beat. Bit 0 is the least
significant bit of ``in_data`` and ``out_data``. The record type is bits [3:0] of
the first beat. Fields marked ignored may hold any value on input. On output every
bit not listed is 0. Signed fields are two's complement.

.. list-table:: Record types
   :header-rows: 1
   :widths: 10 30 30 30

   * - Type
     - Record
     - Length in beats
     - Output
   * - 1
     - configuration
     - 1
     - none
   * - 2
     - picture start
     - 1
     - one picture-start record
   * - 3
     - TU
     - 1 + N*N/8
     - one TU record
   * - 0, 4 to 15
     - unknown
     - any
     - none, discarded

Configuration record
--------------------

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Meaning
   * - [3:0]
     - type
     - 1
   * - [10:4]
     - ``qp_delta_y``
     - signed QP change for luma, -64 to 63
   * - [17:11]
     - ``qp_delta_cb``
     - signed QP change for Cb
   * - [24:18]
     - ``qp_delta_cr``
     - signed QP change for Cr
   * - [25]
     - ``low_rounding``
     - rounding offset of the requantizer: 0 for 171/512 (one third), 1 for 85/512
       (one sixth); added in release 1.1
   * - [127:26]
     -
     - ignored

A configuration record applies to every TU record whose header is accepted after it,
and to the output of every picture-start record accepted after it. TUs already
accepted keep the configuration that was in force at their header. ``low_rounding``
acts on TUs with ``pass`` = 0 only, and it does not appear in any output record.

Release 1.0 ignored bit [25]. A stream that keeps it at 0 gives exactly the output of
release 1.0, but a decoder that leaves other values in the ignored bits of a
configuration record changes the output from release 1.1 on.

Picture-start record
--------------------

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Meaning
   * - [3:0]
     - type
     - 2
   * - [15:4]
     - ``width``
     - picture width in luma samples, a multiple of 8 from 8 to 3840
   * - [27:16]
     - ``height``
     - picture height in luma samples, a multiple of 8 from 8 to 4088 (the field
       has 12 bits)
   * - [43:28]
     - ``picture_id``
     - carried to the output
   * - [127:44]
     -
     - ignored

The chroma planes are 4:2:0, so their width and height are half the luma ones. A
picture start ends the previous picture. The block passes it on as a picture-start
record of one beat:

.. list-table:: Output picture-start record
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Value
   * - [3:0]
     - type
     - 2
   * - [15:4]
     - ``width``
     - as received
   * - [27:16]
     - ``height``
     - as received
   * - [43:28]
     - ``picture_id``
     - as received
   * - [50:44]
     - ``qp_delta_y``
     - from the configuration in force when the picture start was accepted
   * - [57:51]
     - ``qp_delta_cb``
     - likewise
   * - [64:58]
     - ``qp_delta_cr``
     - likewise
   * - [127:65]
     -
     - 0

TU record
---------

A TU record is a header beat followed by N*N/8 level beats, where N = 1 << log2_size.

.. list-table:: TU header beat
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - [3:0]
     - type
     - 3
   * - [5:4]
     - ``plane``
     - 0 Y, 1 Cb, 2 Cr
   * - [8:6]
     - ``log2_size``
     - 2 to 5 (N = 4 to 32)
   * - [20:9]
     - ``x``
     - left column of the TU, in samples of its plane
   * - [32:21]
     - ``y``
     - top row of the TU, in samples of its plane
   * - [38:33]
     - ``mode``
     - intra mode: 0 planar, 1 DC, 2 to 34 angular
   * - [44:39]
     - ``qp``
     - the TU's QP for its plane, 0 to 51, chroma mapping already applied
   * - [45]
     - ``pass``
     - transform skip or lossless bypass: the levels are kept
   * - [46]
     - ``strong``
     - strong intra smoothing chosen by the decoder, used for luma 32x32 only
   * - [62:47]
     - ``avail_left``
     - bit i: reference samples p[-1][4i] to p[-1][4i+3] are available
   * - [78:63]
     - ``avail_above``
     - bit i: reference samples p[4i][-1] to p[4i+3][-1] are available
   * - [79]
     - ``avail_corner``
     - reference sample p[-1][-1] is available
   * - [127:80]
     -
     - ignored

Reference samples are numbered as in H.265 relative to the TU's top-left sample.
``avail_left`` covers the left and below-left column from top to bottom, and
``avail_above`` the above and above-right row from left to right. Only bits i < 2N/4
are used. The block also treats a 4-sample segment as unavailable when any of its
samples lies outside the picture (a negative coordinate, or one at or beyond the
plane's width or height).

.. list-table:: Level beat b (b = 0 to N*N/8 - 1)
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Content
   * - [16k+15:16k]
     - level with index 8b + k (k = 0 to 7), signed 16 bits

Levels are in column-major order. Index i = u*N + v is the level of horizontal
frequency u (column u) and vertical frequency v (row v). A 4x4 TU therefore has two
level beats, the first holding columns 0 and 1.

The output TU record has the same layout. Its header beat repeats the input header
with these changes: ``qp`` [44:39] holds the QP of the output levels (qp_out, or
the input QP when ``pass`` is 1), and bits [127:80] are 0. Bits [79:45] are copied
as received, without the masking by picture bounds. The level beats hold the output
levels L' in the same order. The output QP is::

  qp_out = min(51, max(0, qp + qp_delta))

with the ``qp_delta`` of the TU's plane from the configuration in force when the
header was accepted.

Output order
============

Picture-start and TU records leave in the order in which they arrived. Configuration
records, discarded records and bad TU records produce no output. Output records are
never interleaved. ``out_first`` is set on the first beat of every output record and
``out_last`` on its last beat.

Record checks
=============

Each record is checked at its first beat. A record that fails a check is discarded:
it has no effect and no output. Discarding runs through the beat with ``in_last``, or
ends before the next beat with ``in_first``, which starts a new record. Outside a
record every beat with ``in_first`` = 0 is discarded.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Condition at the first beat
     - Outcome
   * - type 0 or 4 to 15
     - discarded
   * - configuration or picture start without ``in_last`` on its first beat
     - discarded
   * - picture start with no configuration accepted since ``rst_n``
     - discarded
   * - TU with plane 3, log2_size outside 2 to 5, or mode above 34
     - discarded
   * - TU with x or y not a multiple of N, or any of its samples outside the picture
     - discarded
   * - TU with no picture start accepted since ``rst_n``
     - discarded

A TU record whose header passes but whose length is not 1 + N*N/8 beats is bad. This
happens when ``in_last`` comes too early, when it is missing on the expected last
beat, or when a beat with ``in_first`` arrives inside the record. A bad TU still goes
through the pipeline with every level taken as 0, and its rebuilt error is written
back as computed, because later TUs may reference it. It produces no output record.
Beats after the expected last beat are discarded through the beat with ``in_last``.
A beat with ``in_first`` inside the record ends the bad TU and starts a new record.

State
=====

The block has no registers visible from outside other than this record state.

.. list-table::
   :header-rows: 1
   :widths: 28 20 52

   * - State
     - After ``rst_n``
     - Changed by
   * - ``qp_delta_y``, ``qp_delta_cb``, ``qp_delta_cr``, ``low_rounding``
     - lost
     - an accepted configuration record
   * - configuration valid
     - 0
     - set by an accepted configuration record
   * - picture width, height, id
     - lost
     - an accepted picture-start record
   * - picture started
     - 0
     - set by an accepted picture-start record
   * - rebuilt error samples
     - lost
     - every accepted TU, bad ones included

A reset by ``in_rst_n`` alone changes none of this state.

Clocks and resets
=================

``clk`` has a period of 0.833 ns (1.2 GHz) and ``in_clk`` 1.250 ns (800 MHz). They are asynchronous to
each other, and both are timed with a 50% duty cycle. Both clocks must run while
either reset is asserted. Either clock may also run slower, ``clk`` at 1.0 ns among
them. ``in_ready`` then rises within 4 ``clk`` cycles plus 4 ``in_clk`` cycles of the
later release, which keeps it within 10 ns while ``in_clk`` runs at 1.25 ns and
``clk`` at 1.0 ns or faster.

``rst_n`` resets the core and ``in_rst_n`` the input side (the decoder's domain).
Both are active low. Each must be held low for at least 10 ns (8 ``in_clk``
cycles), and its assertion and release may be asynchronous to both clocks. After
power-up ``rst_n`` must be asserted before any record is sent. After mode shift, as
after power-up, ``rst_n`` must be asserted before any record is sent. Either reset
flushes the input FIFO from both sides.

``in_ready`` is 0 during reset. It falls within gate delays of the assertion of
either reset, so no beat is transferred at an ``in_clk`` edge while either reset is
asserted. When an assertion falls inside the setup window of an edge, the decoder and
the block may each see that edge's beat as transferred or not, and the beat is then
handled as one transferred just before the reset (see Cases). After the later of the two resets is released,
``in_ready`` rises within 10 ns, and a beat can be transferred at the next ``in_clk``
edge. The decoder must not count on an exact cycle.

``out_valid`` is 0 during reset by ``rst_n``. After ``rst_n`` is asserted,
``out_valid`` falls at the third or fourth rising ``clk`` edge after the assertion.
A beat transferred at or before that edge counts as transferred. A reset by
``in_rst_n`` alone does not touch the output.

After ``in_rst_n`` alone, the FIFO is flushed, a TU record in progress becomes bad,
and the block discards beats until one with ``in_first`` = 1. Configuration and
picture state are kept, and the TUs already accepted finish and leave normally.

After ``rst_n`` alone or both resets, the core is reset and the FIFO is flushed. The
configuration and picture state are lost. The block then discards beats until one
with ``in_first`` = 1, accepts configuration records, and discards picture-start and
TU records until a configuration record has been accepted. It then accepts a picture
start, and discards TU records until one has been accepted. An output record in
progress is cut, and the next output record starts with ``out_first``.

Cases
=====

This table gives the outcome wherever two events can meet on one resource. Where it
says the order is free, the testbench must accept either outcome.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Configuration record between two TU records
     - The earlier TU uses the old configuration and the later one the new.
   * - Configuration record (``in_first`` set) inside a TU record
     - The TU is bad and the configuration record is accepted.
   * - Configuration record while earlier TUs are still in the pipeline
     - Those TUs keep their own configuration. Only later headers see the new one.
   * - Picture start while TUs of the previous picture are in the pipeline
     - They finish with their own picture size. Output order is kept.
   * - ``out_ready`` low for any number of cycles, or toggling every cycle
     - Every output beat leaves once and in order. ``in_ready`` falls when the FIFO
       is full and rises when space frees.
   * - ``in_valid`` high while ``in_ready`` is low
     - No transfer.
   * - ``in_rst_n`` alone while idle
     - The FIFO is flushed. The next record starting with ``in_first`` is accepted
       whole.
   * - ``in_rst_n`` alone in the middle of a TU record
     - That TU is bad (no output), and its rebuilt error is written back with levels
       0. If its header is among the last 6 beats transferred, the TU may instead be
       lost with the flush, without a write-back. Beats after the reset are
       discarded until ``in_first``.
   * - ``in_rst_n`` alone, records whose beats were all transferred before
       ``in_ready`` fell
     - The order is free. Each such record is either processed as normal or lost
       with the FIFO flush. Only a record with a beat among the last 6 transferred
       can be lost. A lost TU whose header was accepted is bad.
   * - ``rst_n`` alone in the middle of an input record
     - Every record still in the FIFO or the pipeline is lost, and so is the
       configuration. Beats after the release are discarded until ``in_first``.
   * - ``rst_n`` alone in the middle of an output record
     - The record is cut. The next output record starts with ``out_first``.
   * - ``rst_n`` alone while the output is stalled by ``out_ready``
     - ``out_valid`` falls without a transfer. Pending output is lost.
   * - Both resets at once, or overlapping
     - As ``rst_n``.
   * - Transfer at the first ``in_clk`` edge after ``in_rst_n``
     - Accepted. A beat with ``in_first`` starts a record. A beat without it is
       discarded.
   * - Transfer at the first ``in_clk`` edge after ``rst_n``
     - Accepted. A configuration record is applied. A picture-start or TU record is
       discarded.
   * - Records after ``rst_n`` before a configuration record
     - Picture starts and TUs are discarded.
   * - Configuration after ``rst_n``, then TU records before a picture start
     - The TUs are discarded.
   * - Unknown type
     - Discarded through ``in_last`` or up to the next ``in_first``.
   * - Each malformed kind (see Record checks)
     - As stated there. A discarded record has no effect. A bad TU updates the
       rebuilt error only.
   * - Beats without ``in_first`` outside a record
     - Discarded.

Decoder obligations
===================

The block checks only what is listed under Record checks. The decoder must also
guarantee the following, and the result is undefined otherwise.

* TU records arrive in decoding order. CTUs (64x64 luma, 32x32 chroma) are in raster
  order within the picture, and within a CTU each plane's TUs are in z-scan order.
  The CTU of a TU at (x, y) is (x >> 6, y >> 6) for luma and (x >> 5, y >> 5) for
  chroma. A CTU may be left without TU records, but no later TU may then mark a
  sample of it available. TU records may also be left out of a CTU, under the same
  rule.
* An availability bit for a segment inside the picture is set only when every sample
  of the segment belongs to a TU of the same picture that was sent before and
  accepted (bad TUs count as accepted). Bits for segments outside the picture are
  masked by the block.
* Picture width and height are multiples of 8 within the ranges above. The block
  does not check them.
* The TU's ``qp`` is 0 to 51.
* The first TU record of a CTU other than the current one ends the current CTU, and
  a picture start ends the last CTU of the previous picture. The decoder sends no TU
  of an ended CTU.

Encoder obligations
===================

A record is complete when its beat with ``out_last`` has been transferred. The
encoder must discard a record that has not completed when a beat with ``out_first``
arrives, because ``rst_n`` can cut an output record at any beat. A cut record is
never resumed.
