Caroni-IMD interface specification
==================================

Caroni-IMD chooses the intra prediction mode of each luma coding unit (CU).
It takes CU descriptors and configuration on a command stream, original
samples on a second stream and reconstructed neighbor samples on a
credit-based write port, and returns one result beat per CU. This document
gives everything that is seen at the ports, together with the arithmetic
that decides each result field. The reference model in ``model/`` follows
it bit for bit.

Samples are 10-bit unsigned. Every port is synchronous to the rising edge
of ``clk``. A transfer on a valid/ready stream happens at a rising edge
where both valid and ready are high. A sender must keep valid and data
stable until the transfer.

Ports
-----

=================  ====  =====  ==================================================
port               dir   width  use
=================  ====  =====  ==================================================
``clk``            in    1      core clock, 909 ps
``rst_n``          in    1      synchronous reset, active low
``cmd_valid``      in    1      command word valid
``cmd_ready``      out   1      command word accepted when high with valid
``cmd_data``       in    64     command word
``orig_valid``     in    1      originals beat valid
``orig_ready``     out   1      originals beat accepted when high with valid
``orig_data``      in    160    one 4x4 block, sample (r, c) in bits 10*(4r+c)+9..10*(4r+c)
``res_valid``      out   1      result beat valid
``res_ready``      in    1      result beat taken when high with valid
``res_data``       out   128    result beat
``nbr_valid``      in    1      neighbor write, one cycle per write
``nbr_sel``        in    2      0 top line, 1 left column, 2 corner, 3 none
``nbr_addr``       in    11     write address in units of 4 samples
``nbr_data``       in    40     four samples, sample i in bits 10i+9..10i
``nbr_credit``     out   1      one write slot freed, one pulse per credit
``scan_en``        in    1      scan shift enable, 0 in functional use
``scan_in``        in    16     scan chain inputs
``scan_out``       out   16     scan chain outputs
=================  ====  =====  ==================================================

Every data input goes straight to a flip-flop, and every output comes
straight from one. In functional use ``scan_en`` is held at 0.

Command words
-------------

Bits 63..60 of a command word give its type. Types 4 to 15 are accepted
and discarded.

CU descriptor (type 0)

=========  =====  =======================================================
bits       name   meaning
=========  =====  =======================================================
7..0       tag    returned in the result
18..8      x      CU column in units of 4 samples (sample column 4x)
22..19     y      CU row inside the CTU in units of 4 samples (row 4y)
25..23     wcode  width W = 4 << wcode, wcode 0 to 4
28..26     hcode  height H = 4 << hcode, hcode 0 to 4
29         avbl   bottom-left neighbors available
30         avl    left neighbors available
31         avc    corner neighbor available
32         avt    top neighbors available
33         avtr   top-right neighbors available
34         dt     derived-tree search enabled for this CU
59..35     --     ignored
=========  =====  =======================================================

The sender must keep W and H within 4 to 64 and the aspect ratio within
4:1. A descriptor outside these bounds gives an undefined result.

Lambda and QP (type 1): bits 15..0 lambda (unsigned), bits 21..16 QP
(0 to 63). Bits 59..22 are ignored.

Mode-rate table word (type 2): bits 59..56 give the word index j (0 to 9),
and bits 8i+7..8i (i = 0 to 6) give the rate R[7j+i] of mode 7j+i. Entries
with an index above 64 are ignored.

DT control (type 3): bit t-1 enables split type t (t = 1 to 6), and bits
8t+5..8t-2 give its split rate S[t]. Bits 59..54 are ignored.

After reset, lambda, QP, the rate table, the split enables and the split
rates are all zero.

Configuration and CU order
--------------------------

The block keeps a live copy of the configuration, written by configuration
words, and a copy for the CU in flight. A CU is costed with the
configuration that was accepted before its descriptor.

The block holds one CU in flight and one accepted descriptor that waits.
While a descriptor waits, ``cmd_ready`` is low whatever the next word is.
``cmd_ready`` is also low in the cycle after every accepted word, so the
command stream takes at most one word every two cycles. In every other
cycle from edge 4 after reset, ``cmd_ready`` is high.
The waiting CU starts when the CU in flight has finished its derived-tree
search and put its result into the two-entry result queue, and all of the
waiting CU's originals are stored. It then takes the live configuration
as its own. Results leave in descriptor order.

Originals
---------

The i-th accepted descriptor owns the i-th run of W*H/16 originals beats.
``orig_ready`` stays low until the descriptor that owns the next beat has
been accepted. The sender must therefore never hold back a descriptor
until its originals have been taken. ``orig_ready`` is high from the third
edge after the one that accepts the descriptor until the last beat of its
run is taken. Originals of one CU may arrive at any time after its
descriptor, also during the sweep of the CU before it.

The beats of a CU are 4x4 blocks in this order:

- If W or H is 4, the blocks are in raster order over the CU.
- Otherwise the CU is cut into 8x8 blocks in raster order, and the four
  4x4 blocks of each 8x8 come top-left, top-right, bottom-left,
  bottom-right.

For example, beat 8 of a 32x32 CU is the top-left 4x4 block of the 8x8
block at column 16, row 0.

Neighbor writes
---------------

A write is one cycle with ``nbr_valid`` high. The writer needs a credit
for each write. After reset it has none, and the block returns four
credits as single-cycle pulses on ``nbr_credit`` in cycles 16, 17, 18 and
19, counting the first rising edge at which ``rst_n`` is sampled high as
cycle 0. The writer's credit counter must be counting by cycle 16. This
covers a writer whose reset is released up to 15 cycles after the block's.

=======  ==============================================================
sel      effect
=======  ==============================================================
0        top line samples 4a to 4a+3 (a = ``nbr_addr``), if a < 1152
1        left column rows 4a mod 64 to 4a mod 64 + 3
2        corner sample, from data bits 9..0
3        none
=======  ==============================================================

A top-line write with a of 1152 or more, and any write with sel 3, is
discarded. Every write, discarded or not, returns exactly one credit.
A credit is returned only after the write is stored, so a write is seen
by every CU whose descriptor is accepted after its credit returns.

Counting the edge that takes a write as edge 0, its credit pulse is on
``nbr_credit`` after edge 3 for a left-column, corner or discarded write
and after edge 4 for a top-line write, when no write waits ahead and no
reference read collides. A top-line write holds the store for 2 cycles
and any other write for one, and a write that waits is stored as soon as
the store has finished the one ahead.

The writer must not change a sample that an accepted CU reads until that
CU's result has been taken. A CU at X = 4x and Y = 4y reads the top line
samples (X + k) mod 4608 for k = 0 to 2W-1, the left column rows
(Y + k) mod 64 for k = 0 to 2H-1 and the corner, which are the sources of
its top and left arrays below, whether their segments are available or
not. Its read window runs from the rising edge that accepts its descriptor
to the rising edge that takes its result, both included. For every sample
that the CU reads:

- A write that changes the sample must not be sent at any edge of the
  window.
- A write that changes the sample and is sent before the window must have
  returned its credit at an edge before the one that opens the window.
  Credits carry no write identity, so the writer can only be sure of this
  once every write that it has sent has returned its credit.

A write changes a sample when its data differs from the value last sent
to that sample. A reset closes every window, since the accepted CUs are
lost, and a sample whose last write had not returned its credit counts
as changed by the next write to it. Within this rule the order of writes
against reads is free. The top line, left column and corner are not
cleared by reset.

The top line holds 4608 samples in six single-port macros. Sample s is in
word s div 3, at position s mod 3, and word w lies in macro w mod 6 at
address w div 6. A write of four samples is a read-modify-write of two
words in two macros. A reference read of six consecutive words and a write
can need the same macro in one cycle. The write then wins, unless the
reference read has lost four cycles in a row, in which case the read
wins. A write that has to wait stays in its slot and its credit is held.

Reference arrays
----------------

For a CU at sample column X = 4x and row Y = 4y the top array T[0..2W]
and the left array L[0..2H] are built when the CU starts:

- T[0] = L[0] = the corner sample.
- T[k] = top line sample (X + k - 1) mod 4608, for k = 1 to 2W.
- L[k] = left column row (Y + k - 1) mod 64, for k = 1 to 2H.

The five segments and their flags are: bottom-left L[H+1..2H] (avbl), left
L[1..H] (avl), corner T[0] (avc), top T[1..W] (avt) and top-right
T[W+1..2W] (avtr). Unavailable samples are padded along the sequence
L[2H], L[2H-1], ..., L[1], corner, T[1], ..., T[2W]:

1. If no segment is available, every sample is 512.
2. Otherwise every sample before the first available one in the sequence
   takes the value of that first available sample.
3. Walking on along the sequence, each unavailable sample takes the value
   of the sample just before it.

Both arrays are then extended to 129 entries by repeating their last
sample: T[k] = T[2W] for k > 2W, and L[k] = L[2H] for k > 2H. Below, a
read of index k uses the entry min(max(k, 0), 128).

Prediction modes
----------------

There are 65 modes: 0 DC, 1 plane, 2 bilinear, 3 to 33 horizontal class,
34 to 64 vertical class. Predicted samples are P(x, y), x = 0 to W-1
column, y = 0 to H-1 row. Shifts of negative numbers are arithmetic, and
division rounds towards minus infinity (floor). W and H are 4, 8, 16, 32
or 64 in the sweep, and can also be 12, 24 or 48 in a derived-tree part.

DC (mode 0). Let ST = T[1] + ... + T[W] and SL = L[1] + ... + L[H].

- W = H: P = (ST + SL + W) div (2W)
- W > H: P = (ST + W/2) div W
- W < H: P = (SL + H/2) div H

Plane (mode 1). With C = T[0]:

- b = ((T[W] - C) * 32) div W, c = ((L[H] - C) * 32) div H
- P(x, y) = clip((C*32 + b*(x+1) + c*(y+1) + 16) >> 5)

Bilinear (mode 2). With TR = T[W+1] and BL = L[H+1]:

- h = (W-1-x)*L[y+1] + (x+1)*TR, v = (H-1-y)*T[x+1] + (y+1)*BL
- P(x, y) = (h*H + v*W + W*H) div (2*W*H)

clip() limits to 0..1023. Every divisor above is 2^n or 3*2^n.

Angular modes. Let the angle table be

ANG = 32, 29, 26, 23, 20, 18, 16, 14, 12, 10, 8, 6, 4, 3, 2, 1, 0, -1, -2,
-3, -4, -6, -8, -10, -12, -14, -16, -18, -20, -23, -26

(indices 0 to 30). Mode 34+i (vertical class) has angle A = ANG[30-i],
and it predicts from the main array M = T with the side array S = L, on a
block of width w = W and height h = H. Mode 3+i (horizontal class) has
A = ANG[i], and works in the transposed frame: M = L, S = T, w = H, h = W,
and P(x, y) = Q(y, x), where Q is the sample predicted below at column y,
row x of the transposed block.

For each sample (u, v) of the w x h block (u column, v row):

1. p = 32*(u+1) + (v+1)*A.
2. If p >= 0: i = p >> 5, f = p & 31, and the taps are M[i-1], M[i],
   M[i+1], M[i+2].
3. If p < 0 (A < 0 only): q = 32*(v+1) - (u+1)*INV[-A], i = q >> 5,
   f = q & 31, and the taps are S[i-1], S[i], S[i+1], S[i+2].
4. Q(u, v) = clip((c0*t0 + c1*t1 + c2*t2 + c3*t3 + 32) >> 6), with the
   coefficients of phase f from the table below.

INV[a] for a = 1, 2, 3, 4, 6, 8, 10, 12, 14, 16, 18, 20, 23, 26 is
1024, 512, 341, 256, 171, 128, 102, 85, 73, 64, 57, 51, 45, 39.

Samples from the side array therefore keep their fraction down a column,
and their index steps by one per row.

4-tap coefficients (c0, c1, c2, c3) by phase f. Phase 32-f is phase f in
reverse order.

=====  =================  =====  =================
f      c0, c1, c2, c3     f      c0, c1, c2, c3
=====  =================  =====  =================
0      0, 64, 0, 0        9      -5, 53, 18, -2
1      -1, 63, 2, 0       10     -6, 52, 20, -2
2      -2, 62, 4, 0       11     -6, 49, 24, -3
3      -2, 60, 7, -1      12     -6, 46, 28, -4
4      -2, 58, 10, -2     13     -5, 44, 29, -4
5      -3, 57, 12, -2     14     -4, 42, 30, -4
6      -4, 56, 14, -2     15     -4, 39, 33, -4
7      -4, 55, 15, -2     16     -4, 36, 36, -4
8      -4, 54, 16, -2
=====  =================  =====  =================

Intra prediction filter
-----------------------

Every mode is costed twice, as predicted (filter flag 0) and as the IPF
copy (flag 1):

  F(x, y) = (wt(y)*T[x+1] + wt(x)*L[y+1] + (64 - wt(x) - wt(y))*P(x, y) + 32) >> 6

with wt(0) = 16, wt(1) = 8, wt(2) = 4 and wt(n) = 0 for n >= 3. Samples
outside the first three rows and columns are unchanged.

Cost
----

The residual of a 4x4 block is r = O - P (or O - F), with O the original.
Its SATD is

  D = H4 * r * H4, SATD = (sum of abs(D) over the 16 entries + 1) >> 1

with the rows of H4 (1, 1, 1, 1), (1, -1, 1, -1), (1, 1, -1, -1),
(1, -1, -1, 1). The distortion of a mode is the sum of the SATDs of all the
4x4 blocks of the CU, and its cost is

  J(m, f) = distortion + ((lambda * (R[m] + f)) >> 4)

Each mode takes the filter flag with the lower cost, flag 0 on a tie. The
four modes of lowest cost are ranked, the lower mode number first on a
tie.

Derived-tree search
-------------------

The search runs when the descriptor's dt bit is set. It tries each
enabled split type in the order 1 to 6, with the horizontal types only
when H >= 16 and the vertical types only when W >= 16.

====  ==========================  ======================================
type  split                       parts, in order
====  ==========================  ======================================
1     horizontal, 1:3             W x H/4, W x 3H/4
2     horizontal, 3:1             W x 3H/4, W x H/4
3     vertical, 1:3               W/4 x H, 3W/4 x H
4     vertical, 3:1               3W/4 x H, W/4 x H
5     four horizontal strips      four W x H/4
6     four vertical strips        four W/4 x H
====  ==========================  ======================================

Each part is costed, with both filter copies, for each of the four ranked
modes of the CU. Its winner is the candidate (mode, flag) of least
J(m, f) over the part's own 4x4 blocks, the higher-ranked mode first and
flag 0 first on a tie. The cost of a split is the sum of its parts' winning
costs plus (lambda * S[t]) >> 4. The split is taken when its cost is lower
than the unsplit cost and than every earlier split's.

Part arrays. Part 0 uses the CU's arrays. A later part uses the
reconstruction of the part before it:

- Horizontal parts, part p at row offset yp: T'[0] = L[yp],
  T'[k] = R[min(k, W) - 1] for k >= 1, where R is the bottom row of the
  previous part's reconstruction, and L'[k] = L[yp + k].
- Vertical parts, part p at column offset xp: L'[0] = T[xp],
  L'[k] = R[min(k, H) - 1] for k >= 1, where R is the right column of the
  previous part's reconstruction, and T'[k] = T[xp + k].

The modes of a part are those above with W and H the part's size and T
and L its arrays. Its 4x4 blocks are those of the part alone.

Reconstruction. After a part has its winner, the band of 4x4 blocks along
its boundary with the next part (its last four rows, or last four columns)
is predicted again with the winner, and each of its blocks is
reconstructed as follows, with k = (QP >> 2) + 4:

1. D = H4 * (O - P) * H4, with P the winner's copy.
2. Lq = sign(D) * ((abs(D) + 2^(k-1)) >> k), entry by entry.
3. r' = (H4 * (Lq << k) * H4 + 8) >> 4.
4. The reconstruction is clip(P + r').

Results
-------

==========  ============================================================
bits        field
==========  ============================================================
7..0        tag
10..8       split type, 0 for none
15..11      zero
47..16      parts: byte p (bits 16+8p+7..16+8p) is part p's mode in bits
            6..0 and its filter flag in bit 7; unused parts are zero
79..48      total cost (the winning split's, else J of the best mode)
111..80     the four ranked modes of the whole CU, best first, each a
            byte as above
127..112    zero
==========  ============================================================

Without a split, part 0 is the best ranked mode.

8x8 SATD (satd8 revision)
-------------------------

This section applies to the satd8 revision only. In the base revision
every CU is costed as given in Cost above, and nothing below holds.

In the satd8 revision a CU whose width and height are both 8 or more is
swept with 8x8 SATD. A CU of width or height 4 is swept with 4x4 SATD,
as in the base. The 8x8 blocks of a CU are those of the originals order,
with the top-left sample at a column and row that are multiples of 8.

The residual r of an 8x8 block is O - P (or O - F). Its SATD is

  D8 = H8 * r * H8, SATD8 = (sum of abs(D8) over the 64 entries + 2) >> 2

with H8 = [[H4, H4], [H4, -H4]] built from the H4 of Cost. With A, B, C
and E the top-left, top-right, bottom-left and bottom-right 4x4 blocks of
r, and DX = H4 * X * H4 the 4x4 transform of block X, the four 4x4
quadrants of D8 are

- top-left DA + DB + DC + DE
- top-right DA - DB + DC - DE
- bottom-left DA + DB - DC - DE
- bottom-right DA - DB - DC + DE

The sum of abs(D8) does not depend on the order of the rows of H8, and
the SATD8 of a transposed block is the same.

For a mode m and flag f of such a CU there are two costs:

- J8(m, f) = (sum of SATD8 over the 8x8 blocks of the CU) + ((lambda * (R[m] + f)) >> 4)
- J4(m, f), the cost J(m, f) of Cost, with 4x4 SATD

Ranking uses J8 and split decisions use J4:

- Each mode takes the filter flag with the lower J8, flag 0 on a tie.
- The four ranked modes are the four of lowest J8, the lower mode number
  first on a tie. Part 0 of a result without a split is the first of them.
- The unsplit cost U is J4(m0, f0), where m0 is the first ranked mode and
  f0 the flag that it took by J8. Note that f0 need not be the flag of
  lower J4.
- The derived-tree search is the one of the base. Its candidates are the
  four ranked modes above, each part winner is chosen by J4 over the
  part's own 4x4 blocks, and the cost of a split is the sum of the
  winners' J4 plus (lambda * S[t]) >> 4. A split is taken when its cost is
  lower than U and than every earlier split's.

The result has the fields of Results. Bits 79..48 carry the winning
split's cost, else U, so the total cost is a 4x4 cost in both revisions
and for every CU size, whether the search ran or not. J8 itself does not
leave the block.

For an unsplit CU of 8x8 or larger, U is the J4 of the mode and flag
that J8 ranked first. It is at least the CU's lowest J4 and can be
above it (the 16x8 CU of case ``after`` reports 10,845, where the base
reports 10,769). It is not the basis of the ranking, and a consumer must
not compare it with the cost of a 4xN or Nx4 CU, which is the lowest
J4, as if both were minimums.

The split is decided on 4x4 costs because the two SATDs of one residual
have no fixed ratio. A single sample of value v alone in an 8x8 block
gives 64 entries of magnitude v in D8, so SATD8 = 16v, while its 4x4
block gives 8v and the other three blocks 0. A constant residual c over
the 8x8 block gives SATD8 = 16c against four times 8c by 4x4. For a
16x16 CU with one such sample in each 8x8 and a zero residual elsewhere,
the unsplit distortion is 64v by 8x8 and 32v by 4x4, and every split
whose reconstruction leaves the residual unchanged has 32v by 4x4. Its
rate terms then decide the split by the rule above, while a comparison of
64v + rate against 32v + rates would take any split once 32v exceeds the
difference of the rate terms.

The Hadamard path of the satd8 revision is 7 cycles longer. Every sweep
and every cost pass of the search take 7 cycles more than in the base,
and the throughput rule of Throughput below (2,200 cycles for
``sweep16_cycles``) holds unchanged. The band reconstruction does not
pass the Hadamard engines, so the 20-cycle bound of the search is the
base's.

Throughput
----------

A CU sweep predicts 65 modes at 8 samples per cycle, so it takes
65 * W * H / 8 cycles plus a fill of at most 53 cycles (60 in the satd8
revision) when no neighbor write collides with the reference build. Each
of the nine top-line reads of the reference build can lose up to four
cycles to writes. On back-to-back 16x16 CUs with the search off, results
leave every 2,200 cycles or less (figure ``sweep16_cycles``). The search
adds, for each part, 4 * Wp * Hp / 8 cycles of costing, then the band
prediction and at most 20 cycles to the next part's first prediction. On
back-to-back 16x16 CUs with every split type enabled, results leave every
3,540 cycles or less (3,659 in the satd8 revision) when no neighbor write
collides with the reference build (figure ``dt16_cycles``).

Reset
-----

``rst_n`` resets the whole block, and must be low for at least 4 cycles.
Counting the first rising edge that samples ``rst_n`` low as edge 1, the
block shows ``cmd_ready`` and ``orig_ready`` low, ``res_valid`` low and no
credit at every edge from edge 3 until it is ready again. Counting the
first rising edge that samples ``rst_n`` high as edge 0, ``cmd_ready`` is
high from edge 4, and ``orig_ready`` rises as given in Originals. Every
transfer in flight is lost:
the CUs accepted, the originals, the queued results and the writes in
slots.

The sender's side of every interface is reset with the block. The command
and originals streams restart at the start of a packet: the next command
word is a fresh word and the next originals beat is the first of the next
accepted descriptor. The neighbor writer's credit count returns to zero
and gets the four credits as given above. Valid must be low in every cycle
in which ``rst_n`` is low.
