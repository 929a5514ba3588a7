.. ===========================================================================
.. verification.rst : testbench, checks and their results
.. ===========================================================================

==============================
Bluebottle-MCF verification
==============================

1. Testbench
============

The top-level testbench ``mcf_tb`` was written from the Interface
specification by an engineer who did not write the RTL. It instantiates the
macro once, drives hint and configuration beats, models the reference cache
and takes results with ready patterns of its own. Every result beat is
compared with the reference model ``mcf_model``, a SystemVerilog package of
the specification's registers, clustering, rounding, requests, SAD search and
result fields. The cache model returns each request's 45 beats in request
order after a latency set by plusarg, echoes the request's tag, takes its
pixels from a deterministic function of reference id and position, and drops
its in-flight patches at reset.

The runs are listed in the table below, with the review finding that each
answers (Plan review findings, section 2).

=====================  ===============================================================  ==========
Run                    Content                                                          Finding
=====================  ===============================================================  ==========
directed               model self-checks (ties at 0.5, negatives, empty clusters),      R7
                       pans and empty clusters back to back, out-of-frame origins
workload               sustained traffic, prints the throughput figures                 R6
stalls                 random valid and ready stalls on all four streams
configuration          small frames and FRAME wrap, writes inside blocks, ignored
                       addresses, 16-bit position wrap
errors                 hint framing, wrong echoed tag, patch TLAST errors               R10
ties                   flat, striped and tiled references, distance ties
latency_covered        cache latency of 750 cycles at L = 4 keeps full rate             R8
latency_beyond         cache latency of 900 cycles shows the slowdown                   R8
backpressure           held results and requests, single-cycle result releases
reset_sweep            reset in every cycle of a block, request, patch beat, search     R9, R10
                       and result beat, at the 8-edge minimum, also in test mode
reset_traffic          reset alone, at every spacing after release, mid-traffic,       R9, R12
                       release timing measured in functional and test mode
mixed                  all of the above together
=====================  ===============================================================  ==========

Every run also checks that the handshake outputs are low and no transfer
completes from the second edge at which ``rst_n`` is low, that no output
changes except at a rising clock edge, that a transfer at the first edge of a
reset is taken and its block discarded, that a hint beat offered at every
release is taken within 8 edges (6 in test mode), that outputs hold while
stalled, and that no control output is unknown once reset has acted. The
reset checks were seen to fail on copies of the RTL whose output enables
load a cycle late, lack the gating, or gate combinationally with ``rst_n``.
``mcf_search`` asserts the refine turn-around limit of 10 cycles in every run.
``make check-turn-around`` reads a trace of the workload run (seed 2, L = 4)
and measured 8 cycles in each of its 48 searches, and it was seen to fail on a
copy of that trace with ``refine_in`` three cycles late.

2. Results
==========

The figures below come from the sign-off run recorded in ``runs/signoff.csv``
and from the make targets named in the table.

=========================================  ================================  =====================
Check                                      Result                            Source
=========================================  ================================  =====================
Bench, 12 runs, Verilator, L = 4           all pass, 0.8 s of simulation     sign-off bench
Bench, 12 runs, Verilator, L = 2           all pass                          ``make bench-lanes2``
Bench, 12 runs, Poppy, four states         all pass                          ``make bench-poppy``
Reset runs from three random starts        outputs pass, exit 1 (section 3)  ``make bench-poppy-random``
Throughput, X L                            64.00 x 4 = 256                   workload run
Cache latency at full rate, L = 4          762 cycles                        latency runs
Line and branch coverage                   100% of lines, 248 of 248         sign-off coverage
                                           branches
Mutants, all modules                       28 of 30                          sign-off mutants
Mutants, control logic                     19 of 20                          sign-off mutants
Gate-level runs, synthesized and final     24 of 24                          sign-off gatesim
Unit benches, ten units, L = 4 and L = 2   all pass                          ``make units``
=========================================  ================================  =====================

The cache latency is measured from a request to the last beat of its patch.
At L = 4 the throughput falls by about one cycle a block for every 19 cycles
beyond 762, so a latency of 900 cycles gives 71.2 cycles a block.

3. Known misses and survivors
=============================

From a random start, the RTL's own assertions read unreset registers in the
first edges, before the registered reset tree reaches them. With each of the
three random starts the reset runs end in ``BENCH PASS`` with every output
checked, but exit with an assertion failure: ``ports_close_before_reset`` at
the first edge in all three, and ``flight_limit``, ``dividers_in_step`` and
``job_held`` with the second. This stands in the pending list as
``random_start_assertions``. The sign-off gate-level runs from three random
starts and from all ones pass, because netlists carry no assertions.

Three mutants of the recorded draw survive the testbench. None of them is
reachable from the ports, for the reasons below, which were worked through
on the RTL and tried with directed runs.

* The reset value of ``u_patch_store.read_pending_q`` inverted: the mutant
  reloads one set's alignment registers once after reset, but those reach the
  SAD lanes only through registers that load with the next search's own
  reads.
* ``u_cluster.header_sequence[16]`` stuck at 1: that entry of the two-entry
  header queue always holds an odd sequence number, also across the 16-bit
  wrap, so the forced bit never differs.
* The reset value of ``u_cluster.pass2_f_valid`` inverted: the spurious valid
  after release only matters with the pass-2 last flag, which reset clears
  within the minimum reset length. Resets of 5 to 7 edges still pass, and a
  3-edge reset, below the minimum, already fails the unmutated design.

A second draw (seed 2) left one survivor, a divider's ``busy`` stuck at 1 in
its clock-gate enable, which only lets the divider keep stepping after its
quotient has been read.

4. Own checks
=============

The project's own scripts cover the targets that the sign-off command does
not measure. Each was seen to fail once on a planted fault, and the faults
that can be planted in a copy of the project stand in the sign-off
configuration.

==================================  ===============================================  ============================
Check                               What it holds                                    Target
==================================  ===============================================  ============================
``scripts/check_floorplan.py``      utilization in the L shape, notch empty, pin     ``make check-floorplan``
                                    edges and layers, macro orientation, signal
                                    layers, 16 balanced chains
``scripts/check_slices.py``         slice registers in span, in bit order, at the    ``make check-slices``
                                    placed location in the routed database
``scripts/slvt_share.py``           SLVT cells at most 35%                           ``make check-slvt``
``scripts/scan_shift_tb.sv``        a pattern through every chain of the routed      ``make check-scan``
                                    netlist in shift mode
``scripts/flow_gate.tcl``           constraints read, endpoints, placement, macros,  ``make flow-gate``
                                    supplies, routing, router DRC and slack on the
                                    routed database
``tools/equiv.mk``                  synthesized and routed netlists against the RTL  ``make equiv-synth equiv``
==================================  ===============================================  ============================
