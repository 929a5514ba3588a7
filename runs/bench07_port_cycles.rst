==================================================
Bench 07: cycle figures at the ports
==================================================

1. Run
======

Several cycle figures of the documents were stated from internal points or
from an estimate: the search time, the first request's edge, the cache
latency and its slowdown, the requests outstanding and the result packet
that a reset ends. They were measured at the ports of commit 5c92602's RTL
(release 1.5's function, with the assertions of the bench 06 record) with
the locked testbench and a bound trace of the port transfers and the
search starts (``tests/trace/trace_ports.sv``), read by
``scripts/port_timing.py``. ``make port-timing`` builds the bench with the
trace and reads every run of ``PORT_TIMING_RUNS``; the throughput sweep is
the bench's own latency run.

.. code-block:: text

   make port-timing LANES=4
   make port-timing LANES=2
   make port-timing LANES=4 PORT_TIMING_RUNS="test=latency_beyond,seed=8,latency=750 \
     test=latency_beyond,seed=8,latency=900 test=latency_beyond,seed=8,latency=2000 test=reset_sweep,seed=10"
   make port-timing LANES=2 PORT_TIMING_RUNS="test=reset_sweep,seed=10 test=latency_beyond,seed=8,latency=2000"
   tests/bench.sh 4 test=latency_beyond,seed=8,latency=N ...   (N from 750 to 2,000)
   tests/bench.sh 2 test=latency_beyond,seed=8,latency=N ...   (N from 1,500 to 2,500)

Every run ended in ``BENCH PASS``. The script stops with a message on a
trace without the patch signals and on a trace cut before the first block,
both seen failing.

2. Results
==========

Edges are rising edges of ``clk``. The figures are listed in the table
below, with the run that shows each.

==============================================  ===================  ===================  ================================
Figure                                          L = 4                L = 2                Run
==============================================  ===================  ===================  ================================
Search start to search start, jobs waiting      61 edges (88 times)  112 edges (92        backpressure, after the results
                                                                     times)               are released
Search start after the block's last patch beat  4 edges              4 edges              workload, latency_beyond
Beat 63 to the first request, full rate         95 edges             159 edges            workload, latency_beyond
Beat 63 to the first request, largest not       112 edges            176 edges            stalls
queued behind an earlier block
Requests 1 to 4 after the first                 next four edges      next four edges      every run, where ``preq_ready``
                                                                                          was high
Request to its patch's last beat, N = 900       901 to 933 edges     not run              latency_beyond, ``latency=900``
                                                (N + 1 + 8k)
Last request to the block's last beat           N + 33 edges         N + 33 edges         latency_beyond, workload
Largest N at the full rate                      763 (64.00)          1,609 (128.00)       latency sweep
One setting more                                64.05                128.05               latency sweep
Interval after every 16th block beyond it       64 + N - 763         128 + N - 1,609      latency_beyond at N = 900 and
                                                                                          2,000 (201 and 1,301 edges at
                                                                                          L = 4, 519 at L = 2)
Requests without a complete patch, most         80 (16 blocks)       80 (16 blocks)       latency_beyond at N = 2,000,
                                                                                          backpressure
Result packets ended after their first beat     5                    6                    reset_sweep
by a reset
==============================================  ===================  ===================  ================================

The bench's cache offers a patch's first beat N - 8 cycles after its
request and the port takes it an edge later, so a setting of N is a latency
of N + 1 edges from a request to the last beat of its patch, and the block's
45 beats end 32 edges later than that after its fifth request. The
documents give the latency in that form (integration notes, section 6): 764
cycles at L = 4 and 1,610 at L = 2 keep the full rate.

The latency sweep at L = 4 read 64.00 cycles a block at N = 760 to 763, then
64.05 (764), 64.11 (765), 64.53 (770), 65.95 (800), 68.58 (850), 71.21
(900), 76.47 (1,000), 81.74 (1,100), 102.79 (1,500) and 129.11 (2,000). At
L = 2 it read 128.00 from N = 1,500 to 1,609, then 128.05 (1,610), 128.58
(1,620), 132.79 (1,700), 138.05 (1,800), 148.58 (2,000) and 174.89 (2,500).
These follow one cycle a block for every 19 cycles of excess, because the
run averages 19 intervals of 40 blocks and they hold exactly one wait. The
traces show the cause: the 16 blocks in flight fill the luma ring, the
macro takes 16 blocks at the full rate and then waits for the excess. Over
many blocks that is one cycle a block for every 16 cycles of excess, which
the documents give. This long-run figure is derived from the two waits seen
in each 40-block run, since the locked bench has no longer latency run.
The long stream runs of the bench 08 record measure it at 425 latencies at
each lane count: it holds except at L = 4 from 769 to 786 cycles.

3. Not shown
============

The 52 + 8 + 1 split of the 61 edges at L = 4 is read from the RTL (the
scheduler's ``job_valid`` is low for the cycle after ``job_done`` while the
job register loads), not from the ports. At L = 2 the interval is 112
edges, one less than 2 x 52 + 8 + 1, and that split was not traced. Blocks
whose requests queue behind a held ``preq_ready`` send their first request
up to 2,369 edges after beat 63 (backpressure), and queued blocks leave two
idle edges between their bursts of five requests.
