.. ===========================================================================
.. interface.rst : ports, registers and results of Bluebottle-MCF
.. ===========================================================================

======================================
Bluebottle-MCF interface specification
======================================

1. Overview
===========

Bluebottle-MCF takes the render hints of one 16x16 block at a time and
returns a motion vector for it. The hints arrive on a 256-bit AXI4-Stream. The
block clusters the hinted vectors into four candidates, requests a reference
patch for each candidate and for the zero vector, verifies the five candidates
with a sum of absolute differences (SAD), refines the best one over its eight
integer neighbors and sends two 128-bit result beats. Everything in this
document is seen at the ports. The internal schedule is described in the
design specification, section 4.

Every port is synchronous to ``clk``. Each stream follows AXI4-Stream rules: a
transfer happens on a rising edge of ``clk`` where valid and ready are both
high, and a source holds its data stable while valid is high and ready is low.

The sizing parameter ``PIXEL_LANES`` (L) sets the throughput. It is 4 in the
delivered macro. The function is the same at L = 2.

2. Ports
========

The ports are listed in the table below. Budgets are the share of the 678 ps
clock period used outside the block.

=====================  ====  =====  ===========================================
Port                   Dir   Width  Function
=====================  ====  =====  ===========================================
``clk``                in    1      clock, 678 ps
``rst_n``              in    1      reset, active low (section 8)
``hint_tvalid``        in    1      hint stream valid
``hint_tready``        out   1      hint stream ready
``hint_tdata``         in    256    four pixels, or one configuration write
``hint_tuser``         in    1      1 marks a configuration beat
``hint_tlast``         in    1      last beat of a block
``preq_valid``         out   1      patch request valid
``preq_ready``         in    1      patch request ready
``preq_data``          out   64     patch request (section 5)
``patch_tvalid``       in    1      patch stream valid
``patch_tready``       out   1      patch stream ready
``patch_tdata``        in    512    two patch rows
``patch_tuser``        in    8      echo of the request's ``preq_data[39:32]``
``patch_tlast``        in    1      last beat of a patch
``result_tvalid``      out   1      result stream valid
``result_tready``      in    1      result stream ready
``result_tdata``       out   128    result beat (section 7)
``result_tlast``       out   1      second beat of a block's result
``scan_en``            in    1      scan shift enable, 0 in functional mode
``test_mode``          in    1      test mode, 0 in functional mode
``scan_in``            in    16     scan chain inputs
``scan_out``           out   16     scan chain outputs
=====================  ====  =====  ===========================================

The input delay is 270 ps on ``hint_*`` and 340 ps on ``patch_*`` and
``preq_ready``. The output delay is 340 ps on ``preq_*`` and ``patch_tready``
and 270 ps on ``result_*`` and ``hint_tready``.

3. Hint stream
==============

3.1 Pixel beats
---------------

A beat with ``hint_tuser`` = 0 carries four pixels. Pixel j of the beat is
``hint_tdata[64j+63:64j]``, with the fields below.

=========  =======  =========================================================
Bits       Field    Meaning
=========  =======  =========================================================
15:0       mv_x     horizontal motion, quarter-pel, two's complement
31:16      mv_y     vertical motion, quarter-pel, two's complement
55:32      depth    reverse-Z depth; only ``depth[23:16]`` is used
63:56      luma     8-bit luma of the source pixel
=========  =======  =========================================================

A block is exactly 64 pixel beats. Configuration beats may stand between
them and are not counted. Beat b of a block carries pixels 4b to 4b + 3 in
raster order, so pixel i lies in row ``i / 16`` and column ``i % 16``.

``hint_tlast`` must be 1 on beat 63 and 0 on beats 0 to 62. Where it is not,
the block is still framed by the count of 64 beats, and the hint framing bit
of its result status is set. ``hint_tlast`` is ignored on configuration beats.

3.2 Configuration beats
-----------------------

A beat with ``hint_tuser`` = 1 writes one register. ``hint_tdata[7:0]`` is the
address and ``hint_tdata[63:32]`` the value. Other bits are ignored, and so
are writes to other addresses.

=======  ===========  ===========================  ==========================
Address  Register     Value                        Reset
=======  ===========  ===========================  ==========================
0x00     POSITION     [15:0] block column x,       x = 0, y = 0
                      [31:16] block row y
0x01     FRAME        [15:0] width W in blocks,    W = 240, H = 135
                      [31:16] height H in blocks
0x02     REFERENCE    [7:0] reference id           0
=======  ===========  ===========================  ==========================

Registers apply to blocks by stream order. At the first pixel beat of a
block, the block takes the current POSITION and REFERENCE, and POSITION then
advances in raster order: x becomes x + 1 (16 bits, wrapping), and where the
new x equals W, x becomes 0 and y becomes y + 1, and where the new y equals H,
y becomes 0. A POSITION write replaces the position for the next block that
starts after it, even in the middle of a block. FRAME and REFERENCE writes
likewise apply from the next block that starts after them. A block that has
started is never changed by a later write.

Every block also takes a 16-bit sequence number, counted from 0 after reset
and wrapping. Its low four bits are the block's tag.

3.3 Flow control
----------------

``hint_tready`` may be low in any cycle. At L = 4 the block accepts one beat
a cycle, at L = 2 one beat every two cycles. It holds off the first beat of a
block while 16 blocks are in flight, where a block is in flight from its
first beat until its SAD search has ended.

4. Clustering
=============

Each pixel has the weight ``w = 1 + depth[23:16]``, from 1 to 256. All sums
below are exact.

The rounding R(n / d) of a signed numerator by a positive divisor is to the
nearest integer, with ties away from zero:
``R(n / d) = sign(n) * floor((2 * |n| + d) / (2 * d))``.

**Seeds.** Pixel (row, column) belongs to quadrant
``q = 2 * (row >= 8) + (column >= 8)``. Seed q is
``(R(Sx / Sw), R(Sy / Sw))`` where Sw, Sx and Sy are the sums of w, w * mv_x
and w * mv_y over the 64 pixels of quadrant q.

**Assignment.** For each pixel and each seed k, the distance is
``D_k = |mv_x - seed_k.x| + |mv_y - seed_k.y|``. The pixel joins the cluster k
of least distance, and the lowest k of equal distance.

**Means.** Mean k is ``(R(Sx / Sw), R(Sy / Sw))`` over the pixels of cluster k.
A cluster with no pixel takes seed k as its mean.

Means are quarter-pel, 16 bits signed. Candidate k is mean k for k = 0 to 3,
and candidate 4 is the zero vector. The integer-pel candidate is
``I(v) = R(v / 4)`` in each component.

5. Patch requests
=================

Each block issues five requests, for candidates 0 to 4 in that order, and
blocks issue theirs in stream order. A block at (x, y) has its top-left pixel
at ``(16x, 16y)``. The patch of candidate k starts one pixel up and left of
the candidate's position, so that it covers every integer neighbor.

===========  ==============  ================================================
Bits         Field           Value
===========  ==============  ================================================
15:0         origin_x        ``16x + I(cand_k.x) - 1``, 16 bits, wrapping
31:16        origin_y        ``16y + I(cand_k.y) - 1``, 16 bits, wrapping
34:32        candidate       k
35           set             sequence number bit 0
39:36        tag             sequence number bits 3:0
47:40        reference       the block's REFERENCE value
63:48        sequence        the block's sequence number
===========  ==============  ================================================

The request port follows the same rules as the streams: a request transfers
on a rising edge with ``preq_valid`` and ``preq_ready`` high, and
``preq_valid`` and ``preq_data`` hold until then.

``preq_data[39:32]`` is the value that the patch beats must echo on
``patch_tuser``. Two candidates with one integer position still give two
requests. Origins may lie outside the frame, and the reference cache then
returns edge-extended pixels.

6. Patch stream
===============

Patches return in request order, nine beats each, 45 beats a block. Beat j of
a patch carries row 2j in ``patch_tdata[255:0]`` and row 2j + 1 in
``patch_tdata[511:256]``. Pixel p of a row is bits ``8p + 7 : 8p`` of that
row, and is the reference luma at ``(origin_x + p, origin_y + row)``. Only
pixels 0 to 17 of each row are used.

``patch_tuser`` must equal the request's ``preq_data[39:32]`` on every beat,
and ``patch_tlast`` must be 1 on beat 8 and 0 on beats 0 to 7. Beats are
counted and used as they arrive in either case. A block with any tag mismatch
gets the patch tag bit of its status, and a block with any ``patch_tlast``
error gets the patch framing bit.

``patch_tready`` may be low in any cycle. The block takes patches into two
sets that alternate by block, so the patches of block n + 2 wait until the
search of block n has ended.

7. Search and results
=====================

7.1 SAD
-------

Let s(r, c) be the luma of pixel (r, c) of the block and ``P_k(r, p)`` pixel
p of row r of candidate k's patch. For an offset (dx, dy) with each
component from -1 to 1::

    SAD_k(dx, dy) = sum over r, c in 0..15 of |s(r, c) - P_k(r + 1 + dy, c + 1 + dx)|

The candidate cost is ``C_k = SAD_k(0, 0)``. The best candidate b is the
lowest k of least ``C_k``.

The neighbors of b are taken in the order n = 0 to 7 with offsets (-1, -1),
(0, -1), (1, -1), (-1, 0), (1, 0), (-1, 1), (0, 1) and (1, 1), as (dx, dy).
The search starts from cost ``C_b`` with refine index 0, and takes neighbor n
with refine index n + 1 where its SAD is strictly less than the cost so far.
The final vector is ``I(cand_b) + (dx, dy)`` of the refine index taken, in
integer pel, 16 bits wrapping.

7.2 Result beats
----------------

Every block gives two result beats, in stream order, with ``result_tlast`` on
the second. The first beat holds the fields below.

=========  ===============  ===============================================
Bits       Field            Value
=========  ===============  ===============================================
15:0       block_x          the block's x
31:16      block_y          the block's y
47:32      vector_x         final vector x, integer pel
63:48      vector_y         final vector y, integer pel
79:64      cost             SAD of the final vector
95:80      zero_cost        ``C_4``, the SAD of the zero vector
98:96      best             b
102:99     refine           refine index, 0 to 8
105:103    status           bit 0 hint framing, bit 1 patch tag, bit 2 patch
                            framing
113:106    reference        the block's REFERENCE value
127:114    sequence         sequence number bits 13:0
=========  ===============  ===============================================

The second beat holds the four means in quarter-pel: bits ``32k + 15 : 32k``
are mean k's x and bits ``32k + 31 : 32k + 16`` its y, for k = 0 to 3.

``result_tready`` may be low in any cycle. Results then wait inside the
block, and the hint stream stops once its buffers are full.

8. Reset
========

``rst_n`` is asserted asynchronously and released through a two-stage
synchronizer and a registered reset tree. It must stay low for at least 8
rising edges of ``clk``. The block has one clock, so this reset clears all of
it.

``hint_tready``, ``patch_tready``, ``preq_valid``, ``result_tvalid`` and
``result_tlast`` come from registers and fall on the first rising edge of
``clk`` at which ``rst_n`` is low. A transfer can therefore still complete at
that edge, and none completes from the second such edge until the block has
left reset. The logic behind the ports enters reset on the fourth edge, so a
transfer at the first edge is taken and then discarded with the rest of the
block's state. No output changes between clock edges.

The block accepts its first hint beat within 8 rising edges after ``rst_n``
rises, and a beat offered in the first cycle in which ``hint_tready`` is high
is taken as the first beat of a block.

Reset discards every block in flight. Registers return to the values in
section 3.2, and the sequence number returns to 0. The reference cache's
request and patch path for this block must be reset by the same reset, so
that no patch of an earlier request arrives after release. The mode
decision's result input must be reset by the same reset, because a reset can
end a result packet after its first beat.

9. Ordering and throughput
==========================

Results leave in the order in which blocks arrived. The outcome of every
case in which two requests meet on one resource is fixed as below.

* Configuration and pixel beats act in stream order. A write applies to the
  blocks that start after it (section 3.2).
* Each hint tile takes one access a cycle. The write of a new block's beat is
  delayed so that it never meets a read of the block two earlier.
* A luma slot is reused by block n + 16 only after the search of block n has
  ended, and ``hint_tready`` holds off that block's first beat until then.
* A patch set is filled by block n + 2 only after the search of block n has
  ended, and ``patch_tready`` holds off those beats until then.
* Equal SAD values go to the lower candidate index, and the center of the
  refinement wins over an equal neighbor.

With every result accepted and every patch returned in time, the block takes
one block every ``256 / L`` cycles. The reference cache's latency that this
allows is defined and stated in the integration notes, section 6.

10. Test ports
==============

In functional mode ``scan_en`` and ``test_mode`` are 0. With ``test_mode``
= 1 and ``scan_en`` = 0 the block works as in functional mode, except that the
reset synchronizer is bypassed, so ``rst_n`` reaches the reset tree directly
and every reset release takes effect exactly two rising edges earlier. With ``scan_en`` = 1
and ``test_mode`` = 1 the clock shifts sixteen scan chains from ``scan_in``
to ``scan_out`` at up to 100 MHz. Chains hold every functional register but
the reset synchronizer, and their lengths differ by at most one. A shift
leaves the registers in an arbitrary state, so the block must be reset
before it is used in functional mode again.

``test_mode`` may change at any time except between a rise of ``rst_n`` and
the second rising edge after it.
