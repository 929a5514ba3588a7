=====================================================
Bench 08: block interval beyond the full-rate latency
=====================================================

1. Run
======

The integration notes, section 6, gave the interval between blocks beyond
the largest full-rate cache latency as one cycle a block for every 16
cycles of excess, with the whole wait in one interval after every 16th
block. That rule had been derived from the two waits seen in each 40-block
latency run of the locked testbench (bench 07 record), whose window is too
short to give a long-run mean. It is measured here over long streams.

``tests/stream/latency_stream_tb.sv`` drives commit 8b53a57's RTL (release
1.5's function) with every port ready, an unbroken stream of blocks of
random pixels, and a cache that sends each request's nine beats back to
back, the last of them taken ``+latency=N`` edges after the edge that took
the request, or on the edges straight after the previous patch when that
one is still being sent. The bench fails any patch that ends at another
edge, so the latency is that of the integration notes' definition, and the
script also requires the least request-to-last-beat latency of each run to
equal N. It prints the edges of each block's first hint beat, beat 63,
first request and last result beat.

``scripts/latency_stream.py`` leaves out the first 100 blocks, finds the
period with which the block intervals repeat, and takes the mean interval
over whole periods, of the hint beats and of the results (which agree at
every latency). It writes one row a latency to ``table.csv`` and checks the
statement of the integration notes: the mean equals the rule outside
769 to 786 cycles at L = 4 and is at most 3 cycles in 16 blocks above it
inside, a wait is spread over at most four intervals in 16 (five at L = 2),
and from 23 cycles of excess on it falls in one interval after every 16th
block.

.. code-block:: text

   make latency-stream LANES=4    (N = 760 to 1,184, 2,000 blocks a run, 1 min 57 s with 8 runs at once)
   make latency-stream LANES=2    (N = 1,606 to 2,030, 1,000 blocks a run, 1 min 39 s)

Both ended in ``latency_stream: PASS``; every run ended in ``STREAM PASS``.
The script was seen failing on the notes' earlier rule (no band: 18
departures), on a band from 770 (769 departs), on at most three intervals
a wait, on one interval from the first cycle of excess, on a run ending in
``STREAM FAIL``, on a missing run and on a lost block line. The bench was
seen failing on a planted cache that offers each patch one edge late (every
patch ended 801 edges after its request at N = 800).

2. Results
==========

The mean interval between blocks, in cycles, at selected latencies is
listed in the table below. The rule is 64 + (N - 764) / 16 at L = 4 and
128 + (N - 1,610) / 16 at L = 2; "above" is the mean less the rule, in
cycles in each 16 blocks; "period" is the number of blocks after which the
intervals repeat.

=====  ==========  ========  =====  ======  ==========================================
N      Mean        Rule      Above  Period  Intervals with a wait, in 16 blocks
=====  ==========  ========  =====  ======  ==========================================
764    64.0        64.0      0      1       none
768    64.25       64.25     0      16      one of 68
769    64.5        64.3125   3      16      one of 72
770    64.5625     64.375    3      16      65 and 72
771    64.5319     64.4375   1.51   47      up to two
775    64.7097     64.6875   0.35   31      up to three
776    64.7720     64.75     0.35   465     up to four
777    65.0        64.8125   3      16      72 and 72
786    65.5625     65.375    3      16      65, 72, 72 and 72
787    65.4375     65.4375   0      16      one of 87
900    72.5        72.5      0      16      one of 200
1,184  90.25       90.25     0      16      one of 484
=====  ==========  ========  =====  ======  ==========================================

At L = 4:

- From 765 to 768 cycles and from 787 to 1,184 the mean equals the rule,
  and the wait falls in one interval of 64 cycles and the excess after
  every 16th block.
- From 769 to 786 cycles the mean is above the rule at every latency, by
  3 cycles in each 16 blocks at 769, 770, 777, 778 and 782 to 786, and by
  0.35 to 1.7 cycles at the others, whose intervals repeat every 31 to 465
  blocks. The wait is spread over up to four intervals in 16 blocks.
- In that band some blocks send their first request 98 edges after the
  edge that takes their beat 63 (96 and 97 at a few latencies), against
  95 everywhere else. At 769 each such block is the one just before a wait,
  and the wait is 8 cycles where the excess is 5.
- The cause is in the cluster unit, whose eight dividers serve both the
  seed division of a block and the final division of the block before it
  (specification, section 4.1). Beyond the full-rate latency the hint
  stream waits before a block's first beat, and that block's seed division
  moves by the wait. The cluster events of the probe runs below show that
  from 769 to 786 cycles, and at no other latency from 765 to 800, some
  blocks take their cluster snapshot 5 to 8 cycles after the next block's
  seed issue. The 9-cycle seed division then still holds the dividers, the
  final division waits 1 to 3 cycles, and the descriptor comes 11 to 13
  cycles after the snapshot instead of 10. That block's requests and
  search come as much later, and the following wait grows by as much. No
  final division was abandoned at any of these latencies. A wait under 5
  cycles ends its seed division before the snapshot, and from 23 cycles of
  excess the first wait already moves the seed issue past the final
  division.

  .. code-block:: text

     build/tb/latency_stream_lanes4/bench +latency=N +blocks=400 +probe=8000:24000
       (N = 765 to 800; the EVENT lines give each seed issue, snapshot,
        final issue, final abort and descriptor)
- Runs of the bench's default 136 blocks, read by hand over the 64
  intervals from block 56 to block 120, give the rule exactly at 775 and
  776 cycles; over whole periods both are 0.35 cycles in 16 blocks above
  it, so the script takes its mean over whole periods of the long runs.

At L = 2 the mean equals the rule at every latency from 1,606 to 2,030
cycles, and every first request comes 159 edges after beat 63. From 1,616
to 1,632 cycles (6 to 22 cycles of excess) the wait is spread over two to
five intervals in 16 blocks, at 1,611 to 1,615 and from 1,633 on it falls
in one interval of 128 cycles and the excess.

At most 80 requests were outstanding in the longest latencies, as the
integration notes state.

3. Not shown
============

The runs hold every port ready and the pixel data random; the intervals
with held ports, other pixel data or a cache whose latency varies were
not measured here. Latencies past 420 cycles beyond the full-rate figure
were not run. The cluster events were probed at L = 4 from 765 to 800
cycles only, not at L = 2, where the wait is spread over several
intervals within 22 cycles of excess but the mean keeps the rule.
