Takahe-TXS interface
====================

Takahe-TXS takes FEC labels for 32 dual-polarization symbols per cycle on a
256-bit link from the FEC encoder, maps them to QPSK or 16QAM levels slot by
slot, scales each slot by its format's power ratio, pre-equalizes every
symbol with per-slot taps and sends 1,024 bits of samples per cycle to the
interpolator. This document gives what is seen at the ports and in the
registers of both levels. Every figure that verification needs is given here
once.

Edges are rising edges of ``clk``. A link word is *sampled at edge t* when
``enc_valid`` is 1 at edge t. The outputs are registered, so a value "set at
edge t" is on the pin from edge t until edge t+1.

Top-level ports
---------------

=================== ===== ===== ==========================================
port                dir   width use
=================== ===== ===== ==========================================
``clk``             in    1     clock, 1.0 GHz in ``func``, 100 MHz in ``shift``
``rst_n``           in    1     reset, active low, asynchronous at the pin
``enc_valid``       in    1     a link word is present
``enc_type``        in    1     0 data word, 1 configuration word
``enc_data``        in    256   labels or configuration
``fmt_req_valid``   out   1     one slot request
``fmt_req_format``  out   1     format of the requested slot, 0 QPSK, 1 16QAM;
                                0 while ``fmt_req_valid`` is 0
``smp_valid``       out   1     a sample word is present
``smp_frame``       out   1     the sample word is the first word of a frame;
                                0 while ``smp_valid`` is 0
``smp_data``        out   1024  samples; all zero while ``smp_valid`` is 0
``scan_en``         in    1     scan shift enable, 0 in functional operation
``scan_in``         in    52    scan chain inputs
``scan_out``        out   52    scan chain outputs
=================== ===== ===== ==========================================

Chains 0 to 3 are the top's own. Chains 4+6k to 9+6k are those of partition
k. In the RTL ``scan_out[3:0]`` is tied to 0, and the chains are stitched in
the layout.

Data words
----------

A data word (``enc_type`` 0) carries the labels of 32 symbols, symbol s of
the word being symbol s on the line. The format of the word is the format of
the slot that it answers (see `Requests and slots`_).

In a 16QAM slot, symbol s takes ``enc_data[8s+7:8s]``: XI in bits 8s+1:8s,
XQ in 8s+3:8s+2, YI in 8s+5:8s+4 and YQ in 8s+7:8s+6. Each rail is a Gray
pair (b1 b0), b1 being the higher bit.

===== =====
b1 b0 level
===== =====
0 0   +3
0 1   +1
1 1   -1
1 0   -3
===== =====

In a QPSK slot, symbol s takes ``enc_data[4s+3:4s]``: XI in bit 4s, XQ in
4s+1, YI in 4s+2 and YQ in 4s+3. A bit of 0 is level +1 and 1 is level -1.
Bits 255 to 128 are ignored.

Mapping
~~~~~~~

A rail's sample is a 6-bit two's complement value::

    sample = sign(level) * ((|level| * scale + 4) >> 3)

where ``scale`` is the format's scale in use for the frame. The QPSK scale is
at most 251 and the 16QAM scale at most 82, so a sample lies in -31 to 31 and
the mapper never saturates. Levels of equal magnitude and opposite sign give
samples of equal magnitude.

Pre-equalizer
~~~~~~~~~~~~~

The direct filter has two taps (D=2), at offsets -1 and 0, and the cross
filter two taps at the same offsets, so symbol n needs only its neighbour
n-1. Symbol -1 of a word is symbol 31 of the previous accepted data word
when the two words are at most two stream cycles apart, that is, with at
most one cycle between them that carries no accepted data word (a
configuration word, a dropped data word or an idle cycle). Across a longer
gap the neighbour is zero. A neighbour across a reset is zero.

For symbol n and polarization P, with the taps of P::

    I_out[n] = sat8((hII[-1] I[n-1] + hII[0] I[n]
                    + hIQ[-1] Q[n-1] + hIQ[0] Q[n] + 4) >>> 3)
    Q_out[n] = sat8((hQQ[-1] Q[n-1] + hQQ[0] Q[n]
                    + hQI[-1] I[n-1] + hQI[0] I[n] + 4) >>> 3)

Taps are 7-bit two's complement. The output step is half the sample step,
so 16 is unity gain (a lone tap of 16 gives I_out = 2 I). ``>>>`` is an
arithmetic shift (toward minus infinity), and ``sat8`` clamps to -128 to 127.
An output is *clipped* when the shifted value lies outside -128 to 127. All
32 symbols of a word use the tap set of the word's slot.

Sample word
~~~~~~~~~~~

``smp_data[32s+31:32s]`` holds symbol s as XI in bits 7:0, XQ in 15:8, YI in
23:16 and YQ in 31:24, each 8-bit two's complement.

Configuration words
-------------------

A configuration word (``enc_type`` 1) is accepted whether or not a request
is outstanding. Bit 0 selects its kind. Bits not listed are ignored.

=========== ==================== ===========================================
kind        field                bits
=========== ==================== ===========================================
register    kind                 ``enc_data[0]`` = 0
register    address              ``enc_data[15:8]``
register    data                 ``enc_data[63:32]``
tap write   kind                 ``enc_data[0]`` = 1
tap write   slot address         ``enc_data[13:8]``
tap write   tap set              ``enc_data[143:32]`` (112 bits)
=========== ==================== ===========================================

Tap set
~~~~~~~

A tap set is 14(2D+4) = 112 bits. It holds polarization X in bits 55:0 and
Y in bits 111:56. Within a polarization, seven bits each, from the low end:
hII[-1], hII[0], hQQ[-1], hQQ[0], hIQ[-1], hIQ[0], hQI[-1], hQI[0]. For
example X hII[-1] is bits 6:0 and Y hQI[0] is bits 111:105.

A tap write stores the set at its slot address in all eight partitions. Tap
contents are not reset and are undefined until written.

Registers
~~~~~~~~~

A register write sampled at edge e takes effect at edge e+1. A write to an
address not listed is ignored. A field narrower than 32 bits takes the low
bits of the data, and the clamps below apply to those bits.

======= ==================== ===== ======= =====================================
address name                 width reset   use
======= ==================== ===== ======= =====================================
0x00    ``RUN``              1     0       request sequencer runs
0x01    ``PATTERN_LO``       32    0       shadow pattern bits 31:0
0x02    ``PATTERN_HI``       32    0       shadow pattern bits 63:32
0x03    ``LENGTH``           7     8       shadow frame length in slots
0x04    ``COMMIT``           --    --      any write commits the shadow set
0x10    ``SCALE_QPSK``       8     200     QPSK scale
0x11    ``SCALE_16QAM``      8     64      16QAM scale
0x12    ``MIN_QPSK``         8     64      lowest QPSK scale that a trim sets
0x13    ``MAX_QPSK``         8     251     highest QPSK scale that a trim sets
0x14    ``MIN_16QAM``        8     16      lowest 16QAM scale that a trim sets
0x15    ``MAX_16QAM``        8     82      highest 16QAM scale that a trim sets
0x16    ``CLIP_HIGH_QPSK``   15    32767   QPSK clip count above which the
                                           scale is lowered
0x17    ``CLIP_LOW_QPSK``    15    0       QPSK clip count below which the
                                           scale is raised
0x18    ``CLIP_HIGH_16QAM``  15    32767   16QAM high threshold
0x19    ``CLIP_LOW_16QAM``   15    0       16QAM low threshold
0x1A    ``TRIM_STEP``        8     1       scale change of one trim
0x1B    ``TRIM_ENABLE``      1     0       trims are made
======= ==================== ===== ======= =====================================

A written ``LENGTH`` below 8 is stored as 8 and one above 64 as 64. A written
scale, minimum or maximum above its format's ceiling (251 for QPSK, 82 for
16QAM) is stored as the ceiling. Pattern bit s gives the format of slot s, 0
QPSK and 1 16QAM.

Pattern and commit
~~~~~~~~~~~~~~~~~~

``PATTERN_LO``, ``PATTERN_HI`` and ``LENGTH`` are shadow registers. A write
to ``COMMIT`` copies all three into a pending set and marks it full; a later
commit replaces the pending set. The sequencer copies a full pending set
into the active pattern and length, and marks it empty, at the edge at which
it issues the request for slot 0 of a frame (at a wrap and at a start after
a stop). A frame therefore never mixes two patterns, and shadow writes after
a commit never reach the frame that the commit starts. A commit that takes
effect at the same edge as the sequencer's copy fills the pending set after
the copy, so it applies at the next frame start. At reset the active pattern
is all QPSK and the active length is 8.

Requests and slots
------------------

A frame is the active length in slots, and slot s has the format of active
pattern bit s. A slot is two data words. The sequencer issues one request a
slot by setting ``fmt_req_valid`` for one cycle with ``fmt_req_format``. It
issues at most one request a cycle.

The sequencer is idle or running, and idle after reset. At edge x it issues a
request when, just before x:

* the hold-off count is 0 (see `Reset`_),
* fewer than 20 requests are outstanding, and
* it is running, or it is idle and ``RUN`` is 1.

Whenever it issues slot 0, from idle or after a wrap, it first loads a full
pending set, and slot 0 takes its format from the loaded pattern. When it
issues the last slot of a frame (slot length-1) while ``RUN`` is 1 just
before that edge, it wraps to slot 0. When it issues the last slot while
``RUN`` is 0 just before that edge, it becomes idle at slot 0. Clearing
``RUN`` therefore takes effect after the current frame's last slot is
requested, so every frame that starts is requested whole, and a start is
always at slot 0.

Every request enters a 20-entry FIFO with its slot index, its format, a
first-slot flag (slot 0) and a last-slot flag (slot length-1). A request is
outstanding from the edge that sets ``fmt_req_valid`` until the edge at which
its second data word is decoded, one edge after it is sampled.

The encoder answers every request with exactly two data words, in request
order. The second word follows the first with no idle link cycle between
them, though configuration words may come between. Its round trip, from the
cycle in which the request is on ``fmt_req_valid`` to the cycle in which the
first answering word is on the link, is at most 32 cycles, not counting
cycles in which the link carries earlier answers or configuration words. 20
entries then sustain one data word a cycle: a request is outstanding for at
most 35 cycles (round trip, second word, decode), during which about 18
requests are made at full rate.

A data word is matched with the oldest request that still lacks a word: the
first such word of an entry is the slot's first word and the second its
second word. A word sampled at edge t can answer a request issued at edge t
or earlier. A data word that finds no such request is dropped; it counts as a
cycle without a data word for neighbours, and produces no samples.

Timing of a data word
~~~~~~~~~~~~~~~~~~~~~

The samples of a data word sampled at edge t are set on ``smp_data`` with
``smp_valid`` at edge t+9, and seen by the interpolator at edge t+10. The
latency is therefore 10 cycles, for every format, partition and position.
``smp_frame`` is 1 with the first word of a slot that carries the first-slot
flag.

A tap read for the slot is made with the slot's first word. A tap write is
made in the stream cycle that its configuration word took. Writes and reads
of one slot address take effect in link order: a slot's two words use the
taps as written by every tap write sampled before its first word, and a tap
write sampled between the two words of a slot affects only later slots.

Scales
~~~~~~

The mapper uses one pair of scales for a whole frame. A frame whose first
data word is sampled at edge t uses each scale register as it stood just
after edge t-1. A scale register changes by a register write (at edge e+1 for
a write sampled at edge e) or by a trim.

Power-ratio control
-------------------

Every data word has a clip count: the number of its 128 output rails
(32 symbols of 4 rails, 16 in each partition) that clipped, 0 to 128.
Each format has a clip accumulator, cleared by reset. The word's count is
added to the accumulator of the word's format. The formats present in a
frame are those of its slots.

At the second word of the frame's last slot (the last-slot flag), sampled at
edge T, the controller acts at edge T+11, with both accumulators including
that word's count. For each format present in the frame, when
``TRIM_ENABLE`` is 1::

    if count > CLIP_HIGH:  scale = max(scale - TRIM_STEP, MIN)
    elif count < CLIP_LOW: scale = min(scale + TRIM_STEP, MAX)

computed without wrapping (scale - TRIM_STEP may be negative before the
max). The trim reads the scale registers, thresholds, limits, step and
enable as they stand just before edge T+11, so a register write that takes
effect at that edge is not seen by it. A format not present keeps its scale.
Both accumulators and the presence flags are then cleared, whether or not
trims are enabled; a count of a word of the next frame that arrives at the
same edge goes into the fresh accumulator. A register write of a scale at
the same edge wins over the trim.

The trim of a frame whose last word is sampled at edge T is used by a frame
whose first data word is sampled at edge T+12 or later, so with full-rate
eight-slot frames the counts of frame F set the scales of frame F+2.

Reset
-----

``rst_n`` passes a two-flop synchronizer and a register tree. Let edge R be
the first edge at which ``rst_n`` is sampled 1 after being 0. The internal
reset of the top logic acts at every edge up to and including R+2 and is
released from edge R+3. The first link word that is accepted is the one
sampled at edge R+3. The internal reset acts from the fourth consecutive
edge at which ``rst_n`` is sampled 0, and the outputs are zero from that
edge on. A tap write sampled at or before the first edge at which ``rst_n``
is sampled 0 is made, and link words sampled at the two edges after it have
no effect. The minimum reset length is 16 cycles of ``rst_n`` sampled 0,
which clears every pipeline stage of both levels.

While the internal reset acts, link words are ignored, ``fmt_req_valid``,
``smp_valid`` and ``smp_frame`` are 0 and ``smp_data`` is zero, from the
first edge of reset on. Reset clears the sequencer (idle, slot 0), the FIFO,
the hold-off count, the registers to their reset values, the pending set,
the active pattern and length, the clip accumulators and presence flags, the
neighbour history and every valid bit. Tap contents are kept.

Hold-off
~~~~~~~~

A reset of the shaper alone can leave up to 20 requests unanswered at the
encoder, whose words then arrive with no outstanding request and are
dropped. The sequencer makes no request until the link has been quiet for 40
cycles. The hold-off count is set to 40 by reset. At each later edge, while
it is not 0, it is set to 40 again when a link word (of either type) was
sampled and accepted at the previous edge, and otherwise falls by one. Words
sampled while the internal reset acts are ignored and restart nothing. Once
it reaches 0 it stays 0 until the next reset, so normal traffic never stops
requests. Configuration words are accepted from edge R+3 on, and each of
them sent during the hold-off restarts the count. A reset of the encoder
must be covered by a reset of the shaper (at least 16 cycles of ``rst_n`` at
0) that ends no earlier than the encoder's.

Reset of the partition alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A partition's ``rst_n`` comes from the top's reset tree and is registered at
its boundary, so the partition's own reset acts up to edge R+3 and is
released from edge R+4, one edge after the top logic. A link word sampled at
edge R+3, the first accepted, reaches a partition's input registers at edge
R+6, so no command meets a partition in reset.

Partition ports
---------------

Partition k serves symbols 4k to 4k+3. Every port is registered at the
boundary on both sides.

============= ===== ===== =====================================================
port          dir   width use
============= ===== ===== =====================================================
``clk``       in    1     clock
``rst_n``     in    1     synchronous reset, active low
``win_valid`` in    1     the window holds an accepted data word
``win_data``  in    120   symbols 4k-1 to 4k+3, position j (symbol 4k-1+j) in
                          bits 24j+23:24j as XI 5:0, XQ 11:6, YI 17:12,
                          YQ 23:18; on a tap write, the tap set in bits 111:0
                          and bits 119:112 ignored
``tap_read``  in    1     read the taps of ``tap_addr`` for this word's slot
``tap_write`` in    1     write the tap set at ``tap_addr``
``tap_addr``  in    6     slot index
``eq_data``   out   128   symbols 4k to 4k+3, symbol p in bits 32p+31:32p
                          laid out as in ``smp_data``; free when the word
                          was not valid
``eq_clip``   out   5     clipped outputs of this word, 0 to 16; 0 when the
                          word was not valid
``scan_en``   in    1     scan shift enable
``scan_in``   in    6     scan chain inputs
``scan_out``  out   6     scan chain outputs
============= ===== ===== =====================================================

``tap_read`` and ``tap_write`` are never 1 together. A window with
``win_valid`` 1 reaches ``eq_data`` and ``eq_clip`` five edges after it is
launched, and the taps read with the word are held for the slot's second
word. A reset of the partition keeps the held taps, and a tap read sampled
with ``rst_n`` at 0 or while the partition's reset acts leaves them
unchanged. The partition's reset acts from the edge after ``rst_n`` is first
sampled 0 up to and including the first edge at which it is sampled 1. A tap
write sampled with ``rst_n`` at 0 before the reset acts is made, and one
sampled while it acts is ignored. A data word sampled without a tap read
uses the held taps. The partition's four 64x28 macros hold one 112-bit set a
slot, macro m holding bits 28m+27:28m.

Shared resources
----------------

================================= =============================================
requests that meet                outcome
================================= =============================================
tap read and tap write, one slot  link order (see `Timing of a data word`_);
                                  they never share a cycle
scale write and trim, one edge    the write wins
commit and pending copy, one edge the copy takes the old pending set, the
                                  commit fills it afterwards
configuration word inside a slot  accepted; the slot's second word keeps the
                                  slot's taps, format and neighbours across
                                  a one-cycle gap
data word that no request awaits  dropped
``RUN`` cleared mid-frame         the frame is requested to its last slot
================================= =============================================
