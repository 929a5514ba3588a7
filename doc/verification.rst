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
compared with the reference model ``mcf_model`` (``model/mcf_model.sv``), a
SystemVerilog package of the specification's registers, clustering,
rounding, requests, SAD search and result fields. The cache model returns
each request's nine beats in request order after a latency set by plusarg,
echoes the request's tag, takes its pixels from a deterministic function of
reference id and position, and drops its in-flight patches at reset.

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
latency_covered        ``+latency=750`` (751 cycles) at L = 4 keeps full rate           R8
latency_beyond         ``+latency=900`` (901 cycles) shows the slowdown                 R8
backpressure           held results and requests, single-cycle result releases
reset_sweep            reset in every cycle of a block, request, patch beat, search     R9, R10
                       and result beat, at the 8-edge minimum, also in test mode
reset_traffic          reset alone, at every spacing after release, mid-traffic,        R9, R12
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

The SRAM clock gates are checked in the units that hold the macros. For
every gate one assertion holds its register equal to the enable of its
macro port in each cycle, and another holds that no edge reaches the
macro's clock pin while that enable is low, outside reset and test mode.
The assertions are listed in the table below. Each was seen to fail on a
copy of the RTL with a gate register tied to 1.

====================  =====================  ==========================================
Unit                  Assertion              Holds for every bank or tile
====================  =====================  ==========================================
``mcf_luma_queue``    ``write_gate_enable``  ``write_gate_enable`` equals ``write``
``mcf_luma_queue``    ``read_gate_enable``   ``read_gate_enable`` equals ``read``
``mcf_luma_queue``    ``write_clock_idle``   no ``wclk`` edge while ``write`` is low
``mcf_luma_queue``    ``read_clock_idle``    no ``rclk`` edge while ``read`` is low
``mcf_patch_store``   ``bank_gate_enable``   ``gate_enable`` equals the bank's read or
                                             write
``mcf_patch_store``   ``bank_clock_idle``    no ``clk`` edge without a read or write
``mcf_cluster``       ``tile_gate_enable``   ``gate_enable`` equals the tile's read or
                                             write
``mcf_cluster``       ``tile_clock_idle``    no ``clk`` edge without a read or write
====================  =====================  ==========================================

Three runs also start from a random value in every register of the design
(``make bench-poppy-random``, starts 1, 2 and 3). They are reset_traffic,
reset_sweep, and reset_traffic with the power-up reset at its minimum of 8
edges (plusarg ``power_up_edges=8``; the other runs hold it for 10).

2. Results
==========

The figures below come from the sign-off run recorded in ``runs/signoff.csv``,
from the coverage and mutant runs of section 4 and from the make targets
named in the table.

=========================================  ================================  =====================
Check                                      Result                            Source
=========================================  ================================  =====================
Bench, 12 runs, Verilator, L = 4           all pass, 0.8 s of simulation     sign-off bench
Bench, 12 runs, Verilator, L = 2           all pass                          ``make bench-lanes2``
Bench, 12 runs, four states                all pass                          ``make bench-poppy``
Reset runs, 3 runs from 3 random starts    9 of 9 pass (section 3)           ``make bench-poppy-random``
Reset runs, 3 runs from 40 random starts   120 of 120 exit 0, commit         ``make bench-poppy-random``,
                                           11b4e11                           section 3
Throughput, X L                            64.00 x 4 = 256                   workload run
Cache latency at full rate, L = 4          N = 763 (764 cycles), release     latency runs, bench 07
                                           1.5                               record
Interval beyond the full-rate latency,     equal to the integration notes'   ``make latency-stream``,
long streams, 425 latencies at L = 4 and   rule, up to 3 cycles in 16        bench 08 record
at L = 2                                   blocks above it at L = 4 from
                                           769 to 786 cycles, as stated
Line and branch coverage                   100%, 894 of 894 lines and 264    sign-off coverage, bench 06
                                           of 264 branches, 22 shift points  record
                                           left out (section 3)
Mutants, first draw, all modules           27 of 30, commit 11b4e11          sign-off mutants, section 4
Mutants, first draw, control logic         18 of 20, commit 11b4e11          sign-off mutants, section 4
Mutants, second draw, all modules          29 of 30, commit 11b4e11          sign-off mutants, section 4
Mutants, second draw, control logic        18 of 20, commit 11b4e11          sign-off mutants, section 4
Gate-level runs, synthesized and final     24 of 24, flow H                  sign-off gatesim
Unit benches, ten units, L = 4 and L = 2   all pass                          ``make units``
=========================================  ================================  =====================

Release 1.5's plain sources, which carry the frame reset of section 6, give
the same results in the rows of the bench at both lane counts, the runs in
four states, the 40-start reset sweep, the throughput, coverage, both mutant
draws and the unit benches (section 6). Sign-off's bench took 0.9 and 1.3 s
of simulation in its two runs there, on a shared machine. The gate-level and
cache latency rows were not run again on them.

Release 1.3 leaves the RTL of release 1.2 unchanged (``rtl/`` is the same
as at commit 317e69c): it adds spare cells and changes the clock tree, the
port leaves and the delay cells in the layout only. The 40-start reset sweep
and both mutant draws read the RTL alone, so they were not run again on it;
the gate-level runs, the sign-off bench, coverage and mutant checks and the
equivalence of the routed netlist with the RTL were run on release 1.3's
layout by its sign-off.

The reset sweep, coverage and mutant figures above come from the RTL of
release 1.2 (commit 11b4e11, sections 3 and 4), the gate-level figures and
the sign-off bench from release 1.2's sign-off 06 (flow H), and the others
from release 1.0. On the RTL of
release 1.2 the locked testbench passes unchanged in its 12 runs at L = 4
and at L = 2 and in four states, the workload run prints 64.00 cycles a
block at L = 4, and the unit benches pass at both lane counts.
On the RTL of release 1.1, with the SRAM clock gates and the six added
register gates, the locked testbench passes unchanged: the 12 runs at
L = 4 and at L = 2, the 12 runs in four states, the reset runs from three
random starts (the 40-start sweep was not run again) and the throughput of
64 cycles a block. The unit benches pass at both lane counts, those of the
luma queue and the patch store with their stimulus one cycle ahead, a check
that each SRAM clock pin has an edge exactly in the cycles whose enable is
high, and a directed case that opens and closes every gate. Each of their
new checks failed on a planted gate fault in a copy of the RTL.

The bench's cache offers a patch's first beat N - 8 cycles after its
request for ``+latency=N``, and the port takes it an edge later, so the
setting gives the latency of the integration notes, section 6, of N + 1
cycles. The latency run keeps 64.00 cycles a block up to N = 763 at L = 4
(762 in release 1.1) and 128.00 up to N = 1,609 at L = 2. Its 40 blocks hold
one wait for the excess latency in the 19 intervals that it averages, so
N = 900 reads 71.21 cycles a block (bench 07 record). The interval over many
blocks beyond the full-rate latency is measured by a bench of its own, which
streams 2,000 blocks (1,000 at L = 2) with every port ready at each latency
from 4 cycles under the full-rate figure to 420 cycles beyond it, and
checks the statement of the integration notes, section 6 (``make
latency-stream``, bench 08 record).

3. Assertions from a random start
=================================

The RTL carries its own assertions, such as ``ports_close_before_reset`` at
the top, ``flight_limit`` in ``mcf_hint_in``, ``dividers_in_step`` in
``mcf_cluster`` and ``job_held`` in ``mcf_search``. From a random start they
read registers that the registered reset tree has not yet reached, so the
reset runs from random starts ended in ``BENCH PASS`` with every output
checked, but exited 1. ``ports_close_before_reset`` failed at the first edge
(0.339 ns) from all three starts, and the other three from start 2. A sweep
of 40 starts failed eleven more unit assertions at the first or second edge.

Each module now enables its assertions only once the registers that they
read hold values set by the reset. The top follows the synchronizer and the
reset tree stage by stage from the first low ``rst_n``, so
``ports_close_before_reset``, which reads ``reset_front`` at two edges,
starts on the fifth edge. Each unit starts its assertions on the edge after
its reset has been seen on two edges in a row. After the first edge the
three branch registers all carry ``reset_tree[1]``, so such a reset has
reached every unit. The properties themselves are unchanged.

A scan shift loads every register behind an open gate and leaves the state
as arbitrary as power-up does. Each unit therefore clears its flags while
its ``test_enable`` is high, and the top clears its own while ``scan_en`` is
high, so the assertions stand down in shift and start again after the next
reset, as after power-up. The unit benches raise ``test_enable`` at random
points in the middle of a job, reset the unit after it and check a job in
full, and they check that the flags are low in the shift and high again
after the reset (bench 06 record). The top-level testbench holds
``scan_en`` at 0, so sign-off's coverage leaves out the 22 points of the
flags' shift branches, with that reason in both configurations.

The flags and the assertions stand under ``ifndef SYNTHESIS``. Synthesis
(``make synth``) gave byte-identical netlists before and after each of the
two changes: SHA-256 166d1720 on release 1.2's RTL and 8c49e3e5 on release
1.5's.

The runs before and after the flags were added are compared in the table
below.

=====================================  ==========================  ==========================
Runs                                   Before                      After
=====================================  ==========================  ==========================
3 runs from starts 1, 2 and 3          0 of 9 exit 0               9 of 9 exit 0
reset_traffic from starts 1 to 40      6 of 40 exit 0              40 of 40 exit 0
3 runs from starts 1 to 40             not run                     120 of 120 exit 0
12 runs in four states                 12 of 12 pass               12 of 12 pass
12 runs in Verilator, L = 4 and 2      24 of 24 pass               24 of 24 pass
=====================================  ==========================  ==========================

Each of the four assertions was seen to fail after reset on a copy of the
RTL with a planted fault, run by ``make bench-poppy-random
BENCH_RTL=build/planted``. The faults and the first failure in reset_traffic
from start 1 are listed in the table below. The same failure came at the
same time from starts 2 and 3.

==========================  =============================================  ==========  ===============
Assertion                   Planted fault                                  Runs that   First failure
                                                                           fail
==========================  =============================================  ==========  ===============
ports_close_before_reset    ``hint_open_q <= !reset_front``, so the hint   9 of 9      13.221 ns,
                            port closes an edge after the units enter                  first reset
                            reset                                                      after power-up
flight_limit                ``in_flight`` counts each block start twice    6 of 9      2,852.685 ns
dividers_in_step            the y dividers take ``seed_issue`` as start    9 of 9      226.113 ns
job_held                    ``job_start`` without ``job_valid``            9 of 9      11.187 ns, just
                                                                                       after the
                                                                                       power-up reset
==========================  =============================================  ==========  ===============

reset_sweep keeps too few blocks in flight for the doubled count to pass
16, so the ``flight_limit`` fault shows in the reset_traffic runs only.

Release 1.2 changed the clustering engine, the hint input and the scheduler,
and added assertions that hold each register copy and early decode to the
signal that it replaces (such as ``member_is_nearest``,
``radix_four_step``, ``luma_slot_copy`` and ``select_match``). They start
on the same reset flags as the others. The sweep was run again on commit
11b4e11 with ``make bench-poppy-random BENCH_RANDOM_STARTS="1 2 ... 40"``.
Every run exited 0 with ``BENCH PASS`` from every start, and no assertion
fired. The results by run are given in the table below. Each run printed
the same report from all 40 starts, since the testbench judges nothing
before the reset has acted.

==============================================  ===========  ==========  ===========
Run                                             Starts       Exit 0      Assertions
                                                                         fired
==============================================  ===========  ==========  ===========
reset_traffic                                   1 to 40      40 of 40    none
reset_sweep                                     1 to 40      40 of 40    none
reset_traffic, ``power_up_edges=8``             1 to 40      40 of 40    none
==============================================  ===========  ==========  ===========

4. Mutants
==========

The sign-off mutants check draws its mutants from the RTL without its
assertions, and counts one as caught when a bench run fails. A mutant that
its proof shows to change no output is replaced and not counted. The draw
follows the RTL's text, so the changes of release 1.2 to the clustering
engine, the hint input and the scheduler moved it. Both draws were run on the
RTL of release 1.2 (commit 11b4e11), the first by ``signoff run
signoff/bluebottle_mcf.toml --only coverage,mutants -j 4`` and the second by
the same command with ``--seed 2``. Each run also covered 913 of 913 lines
and 265 of 265 branches. The figures of both draws are given in the table
below with those of the earlier releases, against bars of 26 over all
modules and 14 in control logic.

=======================  ============  ===========  ===========  ===========  ==========
Draw                     Commit        All modules  Control      Replaced as  Survivors
                                                    logic        equivalent
=======================  ============  ===========  ===========  ===========  ==========
first                    11b4e11, 1.2  27 of 30     18 of 20     1 and 3      5
second (``--seed 2``)    11b4e11, 1.2  29 of 30     18 of 20     1 and 1      3
first                    03fcd30, 1.1  27 of 30     18 of 20                  5
first                    cad7e3b, 1.0  28 of 30     19 of 20                  3
second (``--seed 2``)    cad7e3b, 1.0  30 of 30     19 of 20                  1
=======================  ============  ===========  ===========  ===========  ==========

The second draw was not run on release 1.1's RTL. On release 1.2 the first
draw leaves the five survivors of release 1.1's draw, at the lines to which
the release moved them. The second draw leaves three, all in the enables of
clock gates: a hint tile's gate register held at 1, a divider's register gate
held open, and a luma bank's write gate enabled by the writes of every bank.
A macro clocked with its enable low does nothing, and the dividers' quotients
are read only in the cycle of their done, so only the power changes and no
port shows these faults. Sign-off's proof did not decide any of the three
within its time.

Each survivor was planted by hand in a copy of the RTL and run through the 12
bench runs in four states (``make bench-poppy BENCH_RTL=build/planted/NAME``),
with the results in the table below. A mutant of one instance was planted in
that instance alone, through a parameter of the instance or a term on its
bank number in the copy. Seven are caught by assertions that pass on the
design in its 12 runs in four states and in the 120 runs from random starts,
so no check was added. Sign-off's count cannot see these assertions, and it
still lists the seven as survivors.

==========================================  =========  ===========================  ==========  ============
Mutant                                      Draw       Assertion                    Runs that   First
                                                                                    fail        failure
==========================================  =========  ===========================  ==========  ============
``u_patch_store.read_pending_q`` reset      first,     ``idle_after_reset``: no     12 of 12    10.509 ns,
value, bit 0 inverted                       all        read pending in the first                first cycle
(``mcf_patch_store.sv``, line 63)                      cycle after reset                        after reset
``u_luma_queue.g_bank[3].u_bank``           first,     ``read_gate_enable``: each   12 of 12    9.831 ns,
``.read_gate_enable`` stuck at 1            all        bank's read gate register                just after
(``mcf_sram_tp_64x64.sv``, line 31)                    equals the read enable                   the power-up
                                                                                                reset
``u_search.read_valid_next`` loses its      first,     ``read_announced``: the      3 of 12     698.001 ns
reset term (``mcf_search.sv``, line 145)    control    read announced to the gates              (mixed), in
                                                       is the next read command,                a reset
                                                       in reset too                             during a
                                                                                                search
``u_cluster.pass2_f_valid`` reset value     first,     ``empty_after_reset``: no    12 of 12    10.509 ns
inverted (``mcf_cluster.sv``, line 776)     control    tile-write or pass-2 stage
                                                       valid in the first cycle
                                                       after reset
``u_cluster.header_sequence[16]`` stuck     first,     none                         0 of 12     none
at 1 in the descriptor's slot               all
(``mcf_cluster.sv``, line 949)
``u_cluster.g_tile[1].u_tile``              second,    ``tile_gate_enable``: each   12 of 12    9.831 ns,
``.gate_enable`` stuck at 1                 all        tile's gate register                     just after
(``mcf_sram_sp_64x256.sv``, line 27)                   equals its read or write                 the power-up
                                                                                                reset
``u_cluster.g_divide[3].u_divide_y.busy``   second,    ``gate_closed_when_idle``:   12 of 12    11.187 ns,
stuck at 1 in the gate enable               control    no register behind the                   just after
``start || busy``                                      gate changes while the                   the power-up
(``mcf_divider.sv``, line 113)                         divider is idle                          reset
``u_luma_queue.g_bank[3].u_bank``           second,    ``write_gate_enable``: each  12 of 12    13.221 ns,
``.write_next`` set by the write of every   control    bank's write gate register               first luma
bank (``mcf_luma_queue.sv``, line 57)                  equals the write enable                  write
==========================================  =========  ===========================  ==========  ============

The read gates of the luma banks and patch banks load ``read_valid_next`` at
every edge. Without its reset term they take the read of a search that the
reset has just ended, so each read clock gives one edge in reset with the
enable low. The gate-enable assertions of ``mcf_luma_queue`` and
``mcf_patch_store`` stand down in reset and pass on it. ``read_announced`` in
``mcf_search`` is therefore checked in reset as well, from the edge at which
the reset is first known.
It fails in the three runs that reset the design in traffic (mixed,
reset_traffic at 780.039 ns, reset_sweep at 9,488.949 ns), and the nine
without such a reset pass on the fault, as expected. On release 1.1's RTL a
Verilator build of the same copy (``tests/bench.sh``) failed reset_traffic
on the same assertion at 780 ns. That build was not repeated on release 1.2.

The three survivors of the second draw are of the same kind as the luma
bank's read gate of the first. With the tile's gate or the bank's write gate
held open, ``tile_clock_idle`` and ``write_clock_idle`` fail in the same
runs, since the macro then gets clock edges with its enable low. The divider's gate held open was
the survivor of release 1.0's second draw too. ``gate_closed_when_idle``
still catches it after the radix-4 step of release 1.2, and it now holds the
added ``triple_divisor`` and ``zero_result`` registers as well. The first
failure of that fault in reset_sweep comes at 2,235.027 ns, and in the other
runs at 11.187 ns.

No test can tell the fifth survivor of the first draw from the design. The
header queue's write index and the sequence number both start at 0 after
reset and step once for every block, so entry 1 of the two-entry queue
always holds an odd sequence number, also across the 16-bit wrap, and its
forced bit never differs. The queue's clock gate opens on every header
write, which leaves this unchanged. The 12 runs pass on the planted copy,
and sign-off left it a survivor with no proof found in its time, as in
releases 1.0 and 1.1.

None of the six register clock gates of release 1.1 (``mcf_hint_in``,
``mcf_cluster``, ``mcf_sched``, ``mcf_search``, ``mcf_result_out``) holds a
survivor of either draw on release 1.2.

5. Own checks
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
``scripts/turn_around.py``          longest refine turn-around in a trace of the     ``make check-turn-around``
                                    workload run, at most 10 cycles
``scripts/check_views.py``          hand-off abstract, timing views, constraints,    ``make check-views``
                                    netlist and SPEF as the SoC reads them, and
                                    the abstract's pins, OVERLAP and SIZE against
                                    release 1.0's table
``scripts/check_soc_place.py``      two instances placed by ``flow/soc_place.tcl``   ``make check-soc-place``
                                    in a trial top: apart, notches free, pins on
                                    tracks
``flow/sram_clock_report.tcl``      on every SRAM clock pin, one corner a session:   ``make check-sram-clocks``
                                    lead against the registers' mean arrival, 45
                                    to 90 ps at FF; pin slew, at most 227 ps at
                                    SS; setup slack of the gate's enable and hold
                                    slack into the macro, not negative; routed
                                    layout, or the clock tree stage with
                                    ``SRAM_CLOCK_STAGE=3_cts``
``scripts/power_breakdown.py``      sign-off's power figure split by group, SRAM     ``make power-breakdown``
                                    and register clock gate, the groups adding up
                                    to the report's total within 0.1%
``scripts/sram_duty.py``            share of cycles with each SRAM enable asserted   ``make sram-duty``
                                    in the workload run, over the whole run and
                                    the steady-state window
``scripts/setup_reach.py``          share of setup endpoints of each unit with at    ``make setup-reach``
                                    least 25, 35 and 50 ps of slack, and its worst
                                    slack, at SS on sign-off's extraction, one
                                    grade a session, failing on a unit without
                                    endpoints or a report line not read
``flow/port_paths.tcl``,            each data port's setup at SS and hold at FF on   ``make port-paths``,
``scripts/port_paths.py``           sign-off's extraction; no hold cell on an        ``make port-paths-compare``
                                    input whose removal keeps +9.7 ps of hold at
                                    FF; each interface's worst input setup moves
                                    by at most 10 ps between two runs
``flow/scan_links.tcl``,            each scan link delay cell's shift-mode hold at   ``make scan-links``
``scripts/scan_links.py``           FF with and without it on sign-off's
                                    extraction; none whose removal keeps +9.7 ps
``flow/hold_spare.tcl``             the close stage's list of input hold cells that  ``make close``
                                    sign-off's hold spares names only cells of the
                                    layout, each of its listed master; the stage
                                    stops on a stale list
``flow/clock_arrivals.tcl``,        every clock pin's arrival at SS and FF on        ``make check-clock``
``scripts/clock_check.py``          sign-off's extraction, split by tree part,
                                    region and gated group, SRAM clock pins
                                    apart; the five trunk taps within 5 ps of
                                    each other; every port register within 25 ps
                                    of the mean, the count beyond the plan's 5 ps
                                    reported
``scripts/gds_layers.py``           a GDS's checksums layer by layer, and the        ``make base-check``,
                                    layers, cells and 10 um windows that differ      ``make check-masks``
                                    between two GDS, failing on a change below M1,
                                    in a child cell or in the hierarchy
``scripts/window_drc.py``           the flow's KLayout deck on every changed window  ``make check-masks``
                                    and its neighbours in both GDS, failing on a
                                    marker that the base does not hold there
``scripts/eco_def.py``              a low net's branches to freed spare inputs cut   ``make eco``
                                    on M1 to M3 alone, every remaining pin still
                                    joined; routed nets spliced with their wiring
``scripts/eco_endpoints.py``        every endpoint that moved by more than 0.1 ps    ``make eco-endpoints``
                                    against the base, with its cause and wire
``scripts/port_timing.py``          cycle figures at the ports from a traced bench   ``make port-timing``
                                    run: search starts, first requests, latency,
                                    outstanding requests, result packets
``scripts/latency_stream.py``       block interval against the cache latency over    ``make latency-stream``
                                    long streams, against the integration notes'
                                    statement, section 6; every run and latency
                                    present, and each run's least latency equal to
                                    its setting
==================================  ===============================================  ============================

The port timing script failed on a trace without the patch signals and on
a trace cut before the first block (bench 07 record). The long stream
script failed on the integration notes' earlier rule, on a narrower band,
on fewer intervals a wait, on one interval from the first cycle of excess,
on a failed run, a missing run and a run with a block line lost, and its
bench on a cache one edge late (bench 08 record).

The clock check failed on release 1.4's layout (port registers up to
24.4 ps from the mean at SS against the plan's 5 ps, no trunk), on a port
register's clock pin moved onto the clock port's net (-409.5 ps at SS), and
on the result column's second trunk cell swapped for a BUFx4 (taps spread
over 20.3 ps at SS). The scan link check failed on a missing extraction, a
malformed table and on release 1.5's first layout, where 5 of 60 cells were
not needed (hold 01 record).

The SRAM clock check failed on the clock tree stage's DEF with one ICGx4
replaced by ICGx1, where it read a lead of 6.8 ps at FF and a slew of 293 ps
at SS. The power breakdown and the duty script failed on the cut, missing
and altered inputs listed in the power 01 record, section 6. The port path
script failed on cut and missing tables and on a copy whose patch inputs
gained 15 ps of setup (ports 01 record, section 6).

The setup shares failed on a missing extraction (the session stops), on a
report line with an unreadable slack, on a report without the endpoints of
``u_search``, and on a cut report whose worst slack differs from the
session's.

The base check failed on the base DEF with one spare moved by a site
(planted fault ``base_cell_moved``). The GDS layer checksums failed on a
copy with M2, V2 and M3 shapes added, naming those layers; the comparison
failed on a copy with an Active shape added, a NAND2 moved and an M1 shape
of a TIEHI cell edited; the window DRC failed on an M2 wire planted corner
to corner with another, where the deck reported a new M2.S.6 marker. The
DEF splice failed on a routed DEF cut short, and the pruning on a list of
kept pins that left a freed pin's branch on M4. The endpoint comparison
failed on a timing table without its clock sinks and on one cut before its
port reference line.

The close stage stopped on a list of spared hold cells with one name
changed to a cell that the layout lacks (close 01 record, section 5). The
scan link tables failed on a table of one row whose worst hold read
``inf``, which they take only from a table with no row (sign-off 10
record).

6. Frame reset
==============

The FRAME register resets to 240 by 135 blocks (``FRAME_WIDTH_RESET`` and
``FRAME_HEIGHT_RESET`` in ``rtl/mcf_pkg.sv``) since release 1.4. Release 1.4
kept release 1.3's sources and made the change as a pair of patches that
make applied to a copy of them, and every bench and sign-off's function
checks read that copy. Release 1.5 carries the change in ``rtl/``,
``model/``, ``tb/`` and the hint unit bench themselves (commit 6074bf0), and
every run reads the plain sources. These files equal release 1.3's with both
patches applied, byte for byte, so the bench and model that judge release
1.5 are the ones that judged release 1.4. The bench's changes against
release 1.3 are listed in the table below.

===============================  ==========================================================================
File and run                     Change
===============================  ==========================================================================
model                            reset frame 240 by 135; its own raster check wraps (238, 134), (239, 134)
                                 to (0, 0)
bench, directed                  the far-corner pair moves to (239, 134), and the next block is due at
                                 (0, 0): y wraps at 135. New, with no FRAME write in the run: POSITION
                                 (238, 40), then blocks at (238, 40), (239, 40) and (0, 41): x wraps at 240
bench, reset_traffic             new last section: a FRAME write whose W - 1 and H - 1 differ from their
                                 reset values in every bit, a reset of 8 edges in the fourth block after
                                 it with three blocks in flight, a POSITION write to (239, 134) that must
                                 be on offer in the first cycle after the reset, and the next blocks due
                                 at (239, 134) and (0, 0)
hint unit bench                  reference reset frame 240 by 135 (it reaches no wrap of the reset frame)
===============================  ==========================================================================

The run names and count, the configuration run's own FRAME write of 120 by
68 and the cache model's picture of 1920 by 1088 are unchanged. Blocks
beyond x = 119 or y = 67 therefore read edge-extended reference pixels, as
out-of-frame origins did before, and their positions and results are still
checked exactly. Release 1.3's bench on the changed RTL fails only the
directed run, at the block after (119, 67), which it expected at (0, 0).

The results on release 1.5's sources (commit 697ea90, whose ``rtl/``,
``model/``, ``tb/`` and ``tests/`` are those of commit 6074bf0) are given in
the table below, with release 1.4's on the patched copy. The unit benches,
the bench at both lane counts and the runs in four states were run with the
make targets named, and the reset sweep by ``make bench-poppy-random
BENCH_RANDOM_STARTS="1 2 ... 40"``. Coverage and the first mutant draw come
from ``signoff run signoff/bluebottle_mcf.toml --only
lock,design,bench,coverage,mutants``, the second draw from the same
configuration with ``--only design,bench,coverage,mutants --seed 2``, each
with its own ``--out``. The commands and report lines are kept in the bench
05 record.

===========================================  ===============================  ===============================
Run                                          Release 1.4, patched copy        Release 1.5, plain sources
===========================================  ===============================  ===============================
Unit benches, L = 4 and 2 (``make units``)   20 of 20 pass                    20 of 20 pass
Bench in Verilator, L = 4 and 2              12 of 12 pass at each, 64 and    12 of 12 pass at each, 64 and
                                             128 cycles a block               128 cycles a block
12 runs in four states (``bench-poppy``)     12 of 12 pass                    12 of 12 pass
Starts 1 to 40, three runs each              120 of 120 exit 0                120 of 120 exit 0
Coverage                                     913 of 913 lines, 265 of 265     913 of 913 lines, 265 of 265
                                             branches                         branches
Mutants, first draw                          27 of 30 and 18 of 20            27 of 30 and 18 of 20
Mutants, second draw (``--seed 2``)          29 of 30 and 18 of 20            29 of 30 and 18 of 20
Planted ``frame_width_reset_120``            bench fails (directed and        bench fails (directed and
                                             reset_traffic)                   reset_traffic)
Planted ``frame_height_reset_68``            bench fails (directed and        bench fails (directed and
                                             reset_traffic)                   reset_traffic)
===========================================  ===============================  ===============================

Both draws give release 1.2's figures and leave the survivors of section 4,
at the same lines, because the RTL differs from release 1.2's in the two
reset constants alone. The survivors were not planted by hand again. The
1.6 GHz grade's configuration draws the same 50 mutants as the first draw,
since the draw follows the RTL's text, and gave the same 27 of 30 and 18 of
20.

Neither draw takes the reset constants, which the mutants check draws at
random, so two planted faults put back W = 120 and H = 68 in
``rtl/mcf_pkg.sv``, one at a time, and each fails sign-off's bench check
on a copy of the plain sources. The faults and the blocks that show them
are listed in the table below.

==========================  ===============  ===================================================
Planted fault               Runs that fail   Wrong block
==========================  ===============  ===================================================
``frame_width_reset_120``   directed,        (240, 134) after (239, 134), where (0, 0) is due;
                            reset_traffic    directed also (240, 40) where (0, 41) is due
``frame_height_reset_68``   directed,        (0, 135) after (239, 134), where (0, 0) is due
                            reset_traffic
==========================  ===============  ===================================================

The other ten runs pass on each fault. The hint unit bench passes on both,
as it reaches no wrap of the reset frame, so only the top-level bench holds
the constants. In release 1.4 a further fault planted by hand, in which the
frame registers keep their written bits through a reset, failed the
reset_traffic run alone, which showed that the mid-traffic reset test sees
each frame bit. It was not planted again on release 1.5.
