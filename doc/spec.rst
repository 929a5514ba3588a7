.. ===========================================================================
.. spec.rst : design specification of Bluebottle-MCF
.. ===========================================================================

=====================================
Bluebottle-MCF design specification
=====================================

1. Design
=========

Bluebottle-MCF is the render-hint motion candidate fuser of one encoder core.
The SoC carries two instances, one per core. For each 16x16 block it reads the
renderer's per-pixel motion hints, clusters them into four candidate vectors,
fetches a reference patch for each candidate and for the zero vector, scores
the five candidates by SAD, refines the best one over its eight integer
neighbors and returns the result to the mode decision.

The block is one hard macro in ASAP7, hardened as one level named
``bluebottle_mcf``, with one clock. One layout is signed off in two speed
grades, at 678 ps (1.475 GHz) and at 625 ps (1.6 GHz, section 12). Its
function at the ports, with every field and rounding rule, is given in the Interface
specification. This document gives the implementation: sizes, schedule,
memories, clocking, timing budget, floorplan, power and scan.

2. Size and throughput
======================

The sizing parameter is ``PIXEL_LANES`` (L) in ``mcf_pkg``. The macro is built
at L = 4. The RTL also elaborates and is tested at L = 2. L = 3 lies in the
accepted range of 2 to 4 but does not divide the 16 block rows, so elaboration
stops with a message.

The main figures follow from L as the table below shows.

==========================================  =======================  ============
Figure                                      Rule                     L = 4
==========================================  =======================  ============
Block period T                              256 / L                  64 cycles
SAD lanes                                   16 L                     64
SAD work per block                          13 evaluations x 16 / L  52 cycles
Refine turn-around, limit                   fixed                    10 cycles
Refine turn-around, as built                fixed                    8 cycles
Search time per block                       52 + 8 + 1               61 cycles
Patch beats per block                       5 x 9                    45
==========================================  =======================  ============

The search takes 61 of the 64 cycles of a block period, so three cycles are
left. The last of the 61 is the cycle after ``job_done``, in which
``job_valid`` is low while the scheduler's job register loads the next
block. Any stage added to the turn-around loop costs throughput once the
search exceeds T. The testbench's sustained workload measures the mean interval X
between result packets, and the sign-off goal holds X L to at most 256.

3. Units
========

The units are listed in the table below. Their cell counts at L = 4 before
scan and clock tree are given in section 3.1.

===================  ===========================================================
Module               Function
===================  ===========================================================
``mcf_hint_in``      hint stream slave, configuration registers, raster
                     position, sequence number, framing check, luma write
                     port, count of blocks in flight
``mcf_cluster``      two hint tiles, pass-1 quadrant sums, seed division,
                     delayed tile write, pass 2 with 4 L distance units,
                     weighted cluster sums, final means
``mcf_divider``      iterative rounded division, eight instances shared by
                     seeds and final means
``mcf_sched``        16-entry block descriptor queue, integer rounding, five
                     requests per block, patch set tracking, search jobs
``mcf_patch_in``     patch stream slave, tag and framing checks, writes of two
                     rows a beat into the filling set
``mcf_patch_store``  eight patch banks, per-bank read-data and alignment
                     registers, row rotation and set select
``mcf_luma_queue``   eight two-port luma banks as a 16-block ring
``mcf_search``       job sequencing, read commands, best select, refinement,
                     result fields
``mcf_sad_array``    lane-input registers, 16 L absolute differences, two-stage
                     adder tree per pixel lane, evaluation sums
``mcf_result_out``   result queue and stream master
wrappers             ``mcf_sram_sp_64x256``, ``mcf_sram_tp_64x64``,
                     ``mcf_clock_gate``, ``mcf_reset_sync``
===================  ===========================================================

3.1 Cell counts
---------------

The synthesis of the whole macro gave 59,566 cells (59,386 without buffers
and ties) and 15,962 registers at L = 4 before the second review's reset change, which
added four registers (59,633 cells in flow 14). The table below splits it by unit,
from a synthesis of each unit alone with the same script and libraries, so
the unit counts add up to within 1% of the whole. The plan's estimates are
beside them. L = 4 is the top of the accepted range and gives 80,217 placed
cells (flow 22, sign-off 04) with scan, clock tree, repair and taps, the nearest of
the range to the planned 80,000. The runs are recorded in the synthesis record of ``runs/``.

===================  =========  ==========
Module               Cells      Plan
===================  =========  ==========
``mcf_cluster``      31,574     26,000
``mcf_sched``        7,251      5,500
``mcf_patch_store``  5,923      8,000
``mcf_sad_array``    4,806      14,000
``mcf_result_out``   2,225      1,500
``mcf_patch_in``     2,147      2,500
``mcf_luma_queue``   2,069      2,500
``mcf_hint_in``      1,864      4,000
``mcf_search``       1,107      2,500
===================  =========  ==========

The cluster count includes the eight dividers. The SAD array is at full
size, 64 SAD lanes and 1,024 bits of lane inputs, and comes out below the
plan's estimate because stage A reduces each group of four differences in
carry-save form.

Weighted sums are exact. A weight is at most 256, so a product with a 16-bit
component fits 24 bits signed and the sum of 256 products fits 32 bits
signed. The weight sum of a cluster needs 17 bits. Pass-1 products are kept
in carry-save form with each component offset by 2^15, so that every partial
product is unsigned, and the offset is removed with one term per beat.

4. Block schedule
=================

4.1 Front end
-------------

Times count from the cycle in which a block's beat leaves the boundary
register. The seed latency S is the delay of a beat's tile write after its
pixel output, and is set by the pass-1 pipeline (3 cycles) and the division
(9 cycles) less the two cycles from a tile read to the distance stage, so
S = 10. The stages of one block at L = 4 are listed below.

===================================  =======================  ================
Stage                                Cycles at L = 4          Resource
===================================  =======================  ================
Hint receive, pass-1 products        0 to 63                  input slice
Pass-1 sums, seed division           64 to 75                 dividers
Hint-tile write, delayed by S        10 to 73                 tile t
Pass 2, four pixels a cycle          74 to 137                tile t, seeds
Cluster sums snapshot, final means   about 142 to 152         dividers
Descriptor to the scheduler          90 cycles after beat 63  queue
===================================  =======================  ================

A hint tile is single-ported and at L = 4 busy in every cycle, with 64 writes
and 64 reads per 128 cycles. Because the tile write is delayed by exactly S,
block n + 2 writes tile t from the cycle in which pass 2 of block n ends. The
cluster asserts that a tile never gets two accesses in one cycle.

Each division takes 9 cycles on one of the eight dividers. Seeds always take
the dividers, so that S stays constant. Final means are divided from a
snapshot of the block's cluster sums, and a final division that meets a seed
division is restarted after it. The descriptor latency is therefore 90 cycles
at full rate and at most 107 cycles at L = 4 (154 and 171 at L = 2). Each
block's seeds are held until its final division, because an empty cluster
takes its seed as its mean.

4.2 Requests, patches and search
--------------------------------

The scheduler issues a block's first request three cycles after its
descriptor and one request a cycle after that. Requests run ahead of the
patches by as many blocks as the queue holds. The request stage moves on
whenever the skid register behind it is empty, and a request that leaves
the stage while ``preq_ready`` is low waits there. ``preq_ready`` therefore
loads only the port and skid registers, and with the port always ready the
requests leave in the same cycles as without the skid register.

At the ports, a block whose requests wait behind no earlier block's
transfers its first request 95 edges after the edge that takes its beat 63
at the full rate and at most 112 edges after it (159 and 176 at L = 2), with
``preq_ready`` high, and the other four on the next four edges. These are
the 90 and 107 cycles above (154 and 171 at L = 2), three cycles to the first
request and the edges of the boundary and request registers.

The patch sets alternate by block, and the set of block n + 2 is filled only after the search of block n
has ended, so the filling set is only written and the active set only read.

A search job starts once all 45 beats of the oldest block are in its set. It
reads four rows a cycle for 5 candidates and then 8 neighbors, 13 evaluations
of 16 / L cycles. A read command reaches the lane-input registers at the
fourth edge: the macros latch the address at the first, the read-data
registers load at the second, the alignment registers at the third and the
lane inputs at the fourth.

4.3 Refine turn-around
----------------------

From the edge at which the last candidate row group enters the lane-input
registers, the loop is: stage A (1), partial sums (2), evaluation sum (3),
best select (4), patch-bank address latched by the macros (5), read-data
registers (6), alignment registers (7) and lane inputs (8). The best-select
register drives the read candidate directly, and patch k uses words 8k to
8k + 4 of each bank, so the bank address is the candidate and the row
quotient side by side, with no adder on the loop. ``mcf_search`` asserts the
limit of 10 cycles in every simulation.

4.4 Luma ring and cache latency
-------------------------------

A block holds its luma slot from its first hint beat to the end of its
search, so the 16-slot ring covers 16 T = 1,024 cycles at L = 4. The block's
last request leaves 162 cycles after its first beat (section 4.2), its last
patch beat comes the cache latency plus 32 cycles after that (integration
notes, section 6), its search starts four cycles later and takes 61 cycles.
The cache latency that keeps the full throughput is therefore about
1,024 - 162 - 32 - 4 - 61 = 765 cycles at L = 4, and the testbench measured
764 (integration notes, section 6). A longer latency lowers the throughput.

5. Memories
===========

Eighteen ASAP7 fakeram macros are used, each behind a wrapper. Their Liberty
views are single-corner typical, so every figure that rests on them is an
estimate, and sign-off derates them by 10%.

===================  ===================  =====  ============  =============  ==========================
Use                  Macro                Count  Words x bits  Size (um)      Accesses per block
===================  ===================  =====  ============  =============  ==========================
Hint tiles           fakeram7_64x256      2      64 x 256      33.25 x 46.8   64 writes, 64 reads
Patch banks          fakeram7_64x256      8      64 x 256      33.25 x 46.8   90 row writes, 52 reads
Luma queue           fakeregfile_64x64    8      64 x 64       8.36 x 28.0    64 masked writes, 52 reads
===================  ===================  =====  ============  =============  ==========================

A patch row of 32 pixels is one 256-bit word. Row r of candidate k's patch
lies in bank r mod 4 of its set, at word 8k + r / 4, so that any four
consecutive rows lie in four banks. Only pixels 0 to 17 of a row can reach the
SAD lanes, so only those 144 bits of each bank are registered. Each bank's
row is shifted by dx (0 to 2 pixels) to 16 pixels, and the four rows are
rotated by dy mod 4 into lane order.

A hint-tile word holds the four pixels of one beat, 40 bits each (x, y and
``depth[23:16]``). A luma word is 512 bits across the eight banks and holds
four source rows of 16 pixels. Beat b of slot t goes to word 4t + b / 16 of
bank 2((b / 4) mod 4) + (b mod 4) / 2.

Every macro has all its pins on its west edge on M4, with read data in the
lower 12.3 um and write data from 19.5 to 31.8 um. The views give 218 ps from
clock to output, 50 ps setup and 50 ps hold.

6. Clocks, resets and modes
===========================

6.1 Clock
---------

There is one clock, ``clk``, at 678 ps in the 1.475 GHz grade and 625 ps in
the 1.6 GHz grade. Scan shift runs the same port at 10 ns. The two timing
modes of each grade are listed in the table below.

========  ==========  ====================================  ==============================================
Mode      Period      Case analysis                         Constraints (1.475 GHz, 1.6 GHz)
========  ==========  ====================================  ==============================================
func      0.678 ns,   ``scan_en`` = 0, ``test_mode`` = 0    ``constraints/func.sdc``, ``func_1600.sdc``
          0.625 ns
shift     10.0 ns     ``scan_en`` = 1, ``test_mode`` = 1    ``constraints/shift.sdc``, ``shift_1600.sdc``
========  ==========  ====================================  ==============================================

Uncertainty is 20 ps for setup and 8 ps for hold in both modes. Port delays
count from the mean clock arrival at the registers. Inputs take a minimum
delay of 0. In shift mode every port has 4.0 ns of input and output delay, 40%
of the shift period. The flow's own repair constraints leave ``scan_en`` and
``test_mode`` free, with the shift budget on ``scan_en``, because an ICG whose
test enable is held at 1 passes no edge in the timer and its registers would
get no hold repair in shift. Since release 1.2 the flow closes the 1.6 GHz
grade's 625 ps and port budgets, and synthesis alone takes a further 50 ps of
setup margin (``constraints/synth_margin.sdc``, section 12.2).

6.2 Clock distribution
----------------------

From release 1.5 the clock is distributed in two stages that follow the
floorplan. A trunk of equal branches carries ``clk`` from its pin to one tap
in each clock region, and below each tap a subtree of fixed delay reaches
the registers (section 6.3). The trunk is drawn by ``flow/clock_trunk.tcl``
from the die outline and the macro places, found by query, so the script
holds no coordinates.

The L-shaped core is divided into four regions, and the registers at the
pin form a fifth group (``flow/clock_regions.tcl``). The bounds and their
values on the release floorplan are listed in the table below.

===============  ===================================================  ===============================
Region           Bound                                                Release floorplan
===============  ===================================================  ===============================
West arm         west of the luma queue's east edge                   x < 145.44 um
North arm        at or above the notch's lower edge                   y >= 87.21 um
Result column    east of patch set 1's last bank, below the notch     x >= 306.44 um
South body       the rest of the core                                 
South edge       the reset synchronizer, and every sink in the        x 98.6 to 130.4 um,
                 channel between hint tile 1 and patch set 1's        y < 50.9 um
                 first bank, around the pin
===============  ===================================================  ===============================

The ``clk`` pin stands on the south edge at x = 114.92 um, and the trunk's
root buffer at the nearest free place north of it, at (114.92, 2.08) um. A
free place lies inside the core and at least 3 um from every macro and from
the notch. Each region's tap stands at the nearest free place to its
registers' centroid, where a register clock gate counts as its registers,
and the south edge's tap stands at the pin. The farthest tap sets the hop
length. It lies 241.1 um from the root (Manhattan), so every branch is
three hops of 81 um (241.1 / 3, rounded up). Every branch has exactly
three hops of that length, and a nearer tap is reached by a longer way,
chosen point by point so that the rest of the way stays near an even
share. A branch passes the same cells as every other: the root buffer, a
branch buffer beside it, and one buffer at the end of each hop, the last
of which drives the tap. Every trunk cell is built as a BUFx16f on SLVT
(``TRUNK_BUF`` and ``TRUNK_HOPS`` in ``flow/config.mk``), and no repair
sizes or moves them.

Equal hops do not give equal taps on the extraction, because the wires
beside each branch differ: on a trial layout the hop wires read 7.6 to
11.9 ps at SS and the taps spread over 14.7 ps. The first routed round
therefore trims the trunk (``flow/trunk_trim.tcl``), on a bare clock and
ahead of the port reference and every repair. Each branch's cells are
sized, tap first, among BUFx8 to BUFx16f on SLVT, LVT and RVT, toward the
latest tap at both corners, and each region's padding chain is then sized
toward the mean delay of all registers from their taps. On the release
layout the trim took the taps from 122.0 to 134.1 ps at SS in the flow's
extraction to within 2.1 ps of each other.

The trunk's nets carry a non-default rule of double width and double
spacing on M4 to M7. Each hop net is routed on M6 and M7, within 2 um of
the longest hop's length, by the router's own command, which
``tools/pnr_hooks.tcl`` holds and ``flow/layers.tcl`` sources for every
routing stage. A flow without that hook keeps the non-default rule alone.
The tap nets, which feed the subtrees, take the ordinary clock layers.

The trunk of the release floorplan is given in the table below, as the
clock tree stage prints it (``Clock trunk:`` lines in
``build/flow/logs/3_cts.log``). The figures are those of trial layouts at
placement density 0.60, which all gave this trunk. Sinks are the clock
pins on the tap net before the subtrees are built, registers and register
clock gates, and the registers count those behind the gates.

======  ===============  =====  =========  ==============================================
Region  Tap (x, y um)    Sinks  Registers  Hop ends (x, y um)
======  ===============  =====  =========  ==============================================
West    47.8, 86.1       3,159  5,991      (87.9, 56.1), (52.7, 10.3), (47.8, 86.1)
North   178.8, 106.9     1,488  1,885      (182.7, 15.3), (215.9, 63.1), (178.8, 106.9)
South   223.6, 56.9      1,357  7,079      (121.7, 76.3), (182.4, 96.6), (223.6, 56.9)
Result  311.4, 46.6      137    520        (183.7, 14.3), (263.9, 13.6), (311.4, 46.6)
Edge    114.9, 5.1       496    1,134      (88.9, 57.1), (46.9, 18.1), (114.9, 5.1)
All                      6,637  16,609
======  ===============  =====  =========  ==============================================

The trunk is drawn again on every placement. A trial layout at placement
density 0.62 put the farthest tap 239.0 um from the root, with hops of
80 um, and each tap within 2 um of its place above.

6.3 Region subtrees
-------------------

Each register clock gate is placed at its registers' centroid before the
subtrees are built. The tree builder then builds them in two calls. The
first builds a tree on the output of every register clock gate, and the
second builds each tap's tree to its registers and gates, so that it
counts the delay behind each gate and clocks the gate early by that much.
Built in one call, the gated groups came out 100 to 150 ps after the free
registers of the same tap. The trunk above the taps is left as built. The
first level below a tap is a BUFx16f on LVT, the other levels are BUFx4 to
BUFx12f on LVT, and the leaf buffers are BUFx12f on SLVT, within 50 ps of
slew and 25 ps of skew (``CTS_*`` in ``flow/config.mk``). RVT levels above
the leaves cost 10 ps of mean arrival, gave the south body a subtree of 223
to 243 ps, past the set delay below, and did not lower the clock group's
power (clock 02 record), so the levels are LVT.

The tree builder balances each subtree within itself but not one against
another, and the result column's 520 registers end one or two levels above
the south body's 7,079. Every subtree is therefore padded to one fixed
delay from its tap (``REGION_DELAY``): 200 ps at SS and 120 ps at FF, a
little over the deepest subtree's own (187 to 200 ps and 112 to 119 ps on
trial layouts at densities 0.60 and 0.62, in the flow's estimate). ``flow/region_balance.tcl``
measures each subtree's mean register arrival from the tap buffer's output
on about 96 sampled registers. It adds buffers between the tap buffer and
its loads one at a time while each brings the subtree nearer the set
delay, at most eight, choosing each from BUFx2 to BUFx16f on RVT and
BUFx12f and BUFx16f on SLVT for the least error at the worse corner. With equal taps,
the mean register arrival then follows the trunk and this delay, whatever
depth the placement gave each subtree. A subtree that comes out over the
set delay cannot be padded down, and the stage reports it.

The gated groups are then brought to the mean (``flow/gate_balance.tcl``).
A gate whose registers arrive more than 5 ps after the mean, averaged
over SS and FF, first gets a faster threshold, and one still late is taken a
level up the tree through a delay buffer. A gate whose registers arrive
more than 5 ps before the mean, averaged likewise, gets a delay buffer
ahead of its clock pin.
Each delay buffer (BUFx2 to BUFx6f or HB1) is sized for the least error at
the worse corner.

The four cluster sum gates (``u_cluster.g_cluster[*].u_gate``) are moved
onto the clock net of the sum snapshot gate (``u_cluster.u_snapshot_gate``)
by ``flow/gate_pair.tcl``. The 625 ps grade's binding path runs from a
cluster sum register to the sum snapshot (Plan review findings, H5). Fed
from different leaves, the two gates shared their clock path only down to
the tap, and the path got little common-path credit. On one net, the path
is common down to that net.

The SRAM clock gates are fed from the trunk's root through a tree of their
own (section 6.6). After the subtrees are built, the scan chains are
stitched again leaf by leaf (section 10).

The port registers are taken off their leaves and grouped by clock gate,
by kind (behind an input or ahead of an output) and by place, at most 16
registers within 12 um. Each group gets a leaf buffer of its own (BUFx2 to
BUFx8 on RVT, LVT or SLVT) on a tree net of its branch, sized so that the
group arrives within 5 ps of the mean at both corners, and a group that
stays early gets a delay stage ahead of its leaf
(``flow/port_clocks.tcl``). The port leaves and the gates' delay buffers
are sized again at both corners on the routed extractions of the port,
hold and input rounds, and once more, alone, in the clock trim round after
the last setup round, on a fresh extraction, since every reroute moves
some clock wires (``flow/droute.tcl``). Clock cells are added only at the
clock tree stage and in the first of those rounds, and later rounds only
size them. In the input and trim rounds the registers behind the inputs
aim 3 ps early at FF, inside the window, because an input's hold at FF
sets the delay cells on it. The last round, which takes out the hold cells
that sign-off does not need, changes no clock cell.

6.4 Clock latency
-----------------

The mean register clock arrival is what every port budget counts from and
what the top balances its clock to (Bluebottle-MCF integration notes,
section 4). With equal taps and subtrees of one delay it is the sum of
three parts. Pin and root is the root buffer's delay. The trunk to a tap
holds the wire from the pin, the branch buffer, the three hops and the tap
buffer, where a hop (a trunk cell and 81 um of trunk wire) takes about 25
to 35 ps at SS. The subtree is the set delay from the tap buffer's output
to the registers, with the padding, the levels, the gate, the leaves and
their wire. The budget is given in the table below, in ps, beside release
1.4's arrival (clock 01 record). The trunk's figures are estimates,
rounded from its stages on trial layouts, and the subtree's are the flow's
setting. The sign-off columns take release 1.5's measured figures.

============================  ===========  ===========  ===========  ===========  ================  ===========
Part                          Release 1.4  Release 1.4  Release 1.5  Release 1.5  Sign-off,         Sign-off,
                              SS           FF           estimate SS  estimate FF  release 1.5 SS    release
                                                                                                    1.5 FF
============================  ===========  ===========  ===========  ===========  ================  ===========
Pin and root buffer           32.2         15.6         21           13           22.2              13.0
Trunk to the tap              none         none         125          88           129.5             91.2
Tree below the root or tap    386.5        212.7        200          120          201.4             120.5
Mean register arrival         418.7        228.3        about 346    about 221    353.1             224.7
============================  ===========  ===========  ===========  ===========  ================  ===========

At SS the estimate is 21 + 125 + 200 = 346 ps against the 360 ps target of
release 1.5 (Bluebottle-MCF architecture plan, section 17), and at FF
13 + 88 + 120 = 221 ps. Sign-off read 353.1 ps at SS and 224.7 ps at FF on
the release layout (sign-off 09), whose taps stand at 150.3 to 153.3 ps at
SS after the trunk trim; the table's sign-off columns split that mean by
the clock check's parts on sign-off's extraction. Release 1.4 had no
trunk, and its
tree below the root was 226.3 ps of upper levels, 17.0 ps of gate,
83.5 ps of leaf levels, 5.0 ps of balance and port cells and 54.7 ps of
wire at SS. Most of the saving is in the upper tree. A trunk cell takes
about 21 ps at SS, against 44 ps for a level of release 1.4's RVT tree,
and each subtree serves one region only. The 14 ps left under the target
in the estimate cover routing, the trunk trim, which slows every tap to the
latest, and a subtree that comes out over the set delay, which the padding
cannot shorten.

6.5 Clock gates
---------------

Clock gates are ASAP7 ICG cells behind ``mcf_clock_gate``, with the test
enable driven by ``scan_en``. The macro holds 87 gates: 61 on register
groups and 26 on SRAM clock pins. The gates are listed in the table below.

==========================================================  =====  ==========================================
Gate                                                        Count  Clocks
==========================================================  =====  ==========================================
``u_sad_array.u_lane_gate``                                 1      SAD lane-input registers
``u_patch_store`` read and align gates                      16     read-data and alignment registers, by bank
``u_cluster.u_group_gate``                                  1      pass-2 group stage
``u_cluster`` quadrant, cluster and divider gates           16     quadrant sums, cluster sums, dividers
``u_cluster`` seed, snapshot and held gates                 3      seeds, sum snapshot, held seeds
``u_hint_in.u_pixel_gate``                                  1      pixel input registers
``u_sched`` entry and job gates                             17     descriptor entries, search job
``u_hint_in.u_config_gate``                                 1      configuration registers (72 flops)
``u_hint_in.u_block_gate``                                  1      block position (40 flops)
``u_cluster.u_header_gate``                                 1      descriptor headers (114 flops)
``u_sched.u_stage_gate``                                    1      request stage (59 flops) and skid (64)
``u_search.u_result_gate``                                  1      result fields (217 flops)
``u_result_out.u_queue_gate``                               1      result queue (384 flops)
Hint tile wrappers, ``u_clock_gate``                        2      ``clk`` of the hint tiles
Patch bank wrappers, ``u_clock_gate``                       8      ``clk`` of the patch banks
Luma bank wrappers, ``u_write_gate`` and ``u_read_gate``    16     ``wclk`` and ``rclk`` of the luma banks
==========================================================  =====  ==========================================

The last six register gates were added in release 1.1 on groups that hold
their value in most cycles of the workload run, 886 flops in all. Release
1.2 puts the request skid register behind the request stage's gate. Every
load condition stays behind its gate, so each register holds the same value
in every cycle as before. Each register gate's enable is ORed with the
unit's reset, so a synchronous reset reaches the registers behind a closed
gate. The SRAM gates clock no registers, so their enables need no reset
term.

6.6 SRAM clocks
---------------

Each SRAM clock pin is driven by its own gate inside the SRAM wrapper. The
gate passes an edge only in cycles in which the macro's enable for that
clock is high: the chip enable of a 64x256 macro, and the write or read
enable of a 64x64 macro for ``wclk`` or ``rclk``. A cycle without an edge
leaves the macro as a cycle with that enable low would, so the read data
that the design holds in idle cycles and the function at the ports are
unchanged. With ``scan_en`` high every gate is open.

The gate samples its enable at its own clock pin, which runs ahead of the
register clock by the SRAM lead plus the gate's delay. The enable therefore
comes from a register in the wrapper, loaded one cycle ahead with the next
cycle's enable. The units compute the wrapper's ``*_next`` inputs from the
D side of the registers that drive the macro's enable pins. The gate
registers are given in the table below.

======================  ================  ======  =====================  ===============  ====================
Wrapper                 Gate              Pin     Register               Loaded from      Equals
======================  ================  ======  =====================  ===============  ====================
``mcf_sram_sp_64x256``  ``u_clock_gate``  clk     ``gate_enable``        ``enable_next``  ``enable`` (ce_in)
``mcf_sram_tp_64x64``   ``u_write_gate``  wclk    ``write_gate_enable``  ``write_next``   ``write`` (wen_in)
``mcf_sram_tp_64x64``   ``u_read_gate``   rclk    ``read_gate_enable``   ``read_next``    ``read`` (ren_in)
======================  ================  ======  =====================  ===============  ====================

The macros need 50 ps of hold on every input. Rather than padding 3,776
inputs with delay cells, the SRAM clock pins are clocked early: at FF each
pin must lead the registers' mean clock arrival by 45 to 90 ps on the
routed layout, gate delay included. The SS lead is larger, since cell delay
scales, and the paths into the macros are budgeted with it (section 7).

The clock tree stage builds this as follows. The 26 gates are held out of
the register tree. Each gate is sized to ICGx4 and placed with its enable
register beside its macro pin before the tree is built, so that the register
is clocked by a nearby leaf and the gate drives a short wire into the 25 fF
pin. After the register subtrees are built, the gates of one macro are fed
by one BUFx8 clock buffer beside them. From release 1.5 the 18 buffers are
fed from the trunk's root through a tree of their own
(``flow/sram_clocks.tcl``). A BUFx16f on SLVT (``clock_sram_feed``) beside
the root buffer drives it, so the tree starts at a fixed point of the trunk
that every region's branch shares, and the taps stay equal. Each buffer is
then sized between BUFx4 and BUFx12f, on RVT, LVT or SLVT, to bring its
macro's lead toward 65 ps at FF where it lies more than 10 ps off. The
stage's window of 50 to 85 ps lies 5 ps inside the routed window because
routing moves the lead. Releases 1.1 to 1.4 hung the buffers on free
branches of the register tree. There they loaded the upper branches by
different amounts in each run and moved the mean arrival. At placement
density 0.62 the stage put 13 of the 18 buffers on one level-1 net, whose
wire delay on every register's path grew from 11.2 to 37.2 ps at SS
(clock 01 record).

The SRAM clock figures of flow 26, the layout of release 1.1,
are given in the table below against their limits. Flow 23 had been built
with a stage window of 45 to 90 ps, and five of its routed leads came out
over 90 ps, so the stage window was narrowed to 50 to 85 ps.

============================  ==================  ================================
Figure                        Limit               Flow 26, routed
============================  ==================  ================================
Lead at the SRAM clock pin    45 to 90 ps at FF   51.4 to 83.9 ps at FF,
                                                  86.0 to 137.2 ps at SS
Slew at the SRAM clock pin    227 ps at SS        35.4 ps at FF, 79.0 ps at SS,
                                                  worst pin
Gate enable setup slack       0 or more           141.9 ps at SS, worst gate
Hold slack into the macros    0 or more           43.2 ps at FF, worst input
============================  ==================  ================================

The slew limit is the range for which the macro views are characterized.
``make check-sram-clocks`` measures every figure of the table on every SRAM
clock pin (section 11), and gives release 1.5's figures on its release
layout.

6.7 Reset
---------

``rst_n`` is synchronized by a two-flop wrapper, bypassed by ``rst_n`` in test
mode, whose output feeds a two-stage registered reset tree and one reset
register per unit group (front end, memory side, search). Every other
register takes a synchronous reset or none, so every functional register can
be a scan flop. The units' registers are cleared from the fourth edge after
``rst_n`` is first seen low, and run again from the sixth edge after it
rises. The minimum
reset length of 8 cycles covers the synchronizer, the tree and one edge of
the units' synchronous reset with margin.

The handshake outputs ``hint_tready``, ``patch_tready``, ``preq_valid``,
``result_tvalid`` and ``result_tlast`` are each ANDed at the top with an
enable register of their interface, loaded from the synchronizer's output.
The synchronizer's flops are cleared asynchronously, so these enables fall on
the first edge after ``rst_n`` falls, three edges before the units' registers
are cleared, and no transfer completes once the logic behind a port is in
reset. Every output comes from a register and an AND gate, so no output of
the macro changes between clock edges and the neighbours never sample a
changing handshake. The top asserts that the units enter reset only after
every interface has closed. The path from ``rst_n`` through the
synchronizer's clear to the enables is an ordinary timed path of one cycle.

7. Timing budget
================

At the slow corner (SS, 0.63 V, 100 C) a register-to-register path gets 678 ps
less 20 ps of uncertainty, the scan flop's clock to output (73 ps in LVT,
about 100 ps in RVT for SDFHx1), about 25 ps of setup and 5% derate on data
and clock. About 500 to 520 ps remain for logic and wire. Paths into and out
of the macros carry a further 10% derate.

The paths that shape the RTL are listed below.

=============================================  ==========  =======================================
Path                                           Estimate    Implementation
=============================================  ==========  =======================================
SRAM read data to read-data register           240+40 ps   register beside the bank's pins
Read-data register, shift, alignment register  150 ps      in the bank's slice
Alignment, rotation, set select, lane input    300 ps      lane inputs near the notch corner
Lane input, differences, first compression     350 ps      stage A
Stage A, rest of the tree, partial sum         400 ps      stage B
Seeds to distance units, argmin of four        600 ps      two stages, seeds copied per lane
Weight multiply and accumulate                 650 ps      carry-save products, lane-sum stage
Hint input to first register                   388 ps      boundary register, no logic before it
Patch input to first register                  318 ps      boundary register, no logic before it
=============================================  ==========  =======================================

The paths that end at the SRAM macros or their clock gates lose the SRAM
lead, because those clock pins run ahead of the registers (section 6.6).
At SS the lead is up to about 140 ps (flow 26), the gate's delay included.
A path into a macro input gets 678 ps less 20 ps of uncertainty, the lead
and the 50 ps setup of the views. A gate samples its enable at its own
clock pin, one ICGx4 delay (about 50 ps at SS) ahead of the macro pin, so
the path from the gate's enable register gets 678 ps less 20 ps, the lead
and the gate's delay. Each leaves about 450 ps, of which about 400 ps are
budgeted as the table below gives. The enable register stands beside its
gate, so its path is mostly the register's clock to output.

=============================================  ==========================  ======================================
Path                                           Budget at SS                Implementation
=============================================  ==========================  ======================================
Register to SRAM input (address, data,         400 ps for clock to         budgeted with the SS lead
enables)                                       output, logic and wire
Gate enable register to SRAM clock gate        400 ps for clock to         register in the wrapper beside the
                                               output, wire and the        gate, loaded a cycle ahead
                                               gate's setup
=============================================  ==========================  ======================================

Flow 26 met the enable paths with at least 141.9 ps of setup slack at SS.

Hold into the macros is 50 ps at every corner on 3,776 macro inputs. The
SRAM lead of 45 to 90 ps at FF covers it without delay cells on the inputs.
Flow 26 kept at least 43.2 ps of hold slack into the macros at FF.

8. Floorplan
============

The outline is a 2:1 rectangle of W by H less a north-east notch of 0.35 W by
0.45 H, so its area is 0.8425 W H. The macros take 17,434 um2. At the plan's
cell area of 11,200 um2 and 63% utilization the outline needs about
45,450 um2, which gives W = 328 um and H = 164 um. The flow fits H to the
synthesized netlist at 63% of the L shape, rounded to the row grid, and W is
2 H.

The RTL is frozen with the outline that 63% of the L shape gives on the
synthesized netlist: W = 317.52 um and H = 158.76 um, the notch from
x = 206.388 um and y = 87.210 um (111.132 um by 71.550 um), and a die area of
50,409.5 um2. Later RTL changes name the report, review case or failing test
that asks for them.

The notch is left empty in every layer. The die is a polygon with the notch
cut out, so its edges are part of the die boundary. The macro regions are
listed below, as fractions of the outline where the flow scales them.

=========================  ===============================================  ==========================================
Region                     Place                                            Reason
=========================  ===============================================  ==========================================
Patch set 0                top edge, west of the notch                      beside the notch's west edge
Patch set 1                bottom edge, below the notch, flipped in y       read pins facing north
Hint tiles                 bottom edge, west end, pins facing each other    next to the hint pins
Luma queue                 two rows of four in the middle                   between clustering and the SAD array
Clustering                 west half                                        between the hint tiles and the luma queue
Scheduler, patch input     along both notch edges                           beside the request and patch pins
SAD array, search          around the notch's inner corner                  equidistant from both patch sets
Result output              east edge below the notch                        beside the result pins
=========================  ===============================================  ==========================================

Banks in a row are paired with their pin edges facing a shared channel,
because the read-data and alignment registers of both banks sit there. A
bank's data-pin span is its read and write data pins, y 0.05 to 31.8 um of the
macro, and the bit-slice script places each bank's read-data and alignment
registers in bit order within that span. The SAD lane-input and partial-sum
registers are placed in lane and bit order near the notch's inner corner. All
these locations are fixed before global placement and are checked again on
the routed database.

Pins are on M4 on vertical edges and on M5 on horizontal ones. Hints use the
west edge, patch requests and patches the two inner edges of the notch,
results the east edge below the notch, and clock, reset and test the south
edge. ``clk`` stands at x = 114.92 um, in the channel between hint tile 1
and patch set 1's first bank, and the clock trunk starts beside it
(section 6.2).

9. Power, IR drop and threshold voltage
=======================================

9.1 Grid, IR drop and threshold voltage
---------------------------------------

Signals route on M1 to M7. The grid has rails on M1 and M2, straps on M5
every 2.7 um and on M6 every 5.4 um, and M7 straps that are the block's
supply pins. M8 and M9 belong to the
SoC grid. Sign-off feeds each rail where the SoC's M8 straps cross the
block's M7 straps, at the pitch given in the integration notes. Static drop
is held to 3% per rail, counting 2.5 mW for each 64x256 and 1.2 mW for each
64x64 macro. Synthesis and repair may use LVT, RVT and SLVT cells, with SLVT
at most 35% of cells.

9.2 Power
---------

Power is measured by the sign-off power check at TT in mode func, with
extracted parasitics, on the testbench's workload run (``test=workload``,
``seed=2``). The run carries 48 blocks and includes their fill and drain.
Release 1.0 draws 200.6 mW on it (sign-off 04). Release 1.1 must draw at
most 160 mW on the same run, with every other target of this specification
unchanged, and release 1.2 at most 160 mW at 678 ps and 173 mW with the
run's clock at 625 ps.

The groups of each release are given in the table below in mW: release 1.0
(sign-off 04, flow 22), release 1.1 (sign-off 05, flow 26) and release 1.2
at both grades (sign-off 06, flow H).

=======================================  ===========  ===========  ===========  ===========
Group                                    Release 1.0  Release 1.1  1.2, 678 ps  1.2, 625 ps
=======================================  ===========  ===========  ===========  ===========
SRAM macros, views (estimate)            106.9        54.2         54.2         58.5
SRAM macros, fixed power (estimate)      34.6         34.6         34.6         37.5
Registers                                24.5         23.0         24.5         26.5
Clock tree                               9.2          8.4          8.9          9.7
Setup-repair buffers and inverters       10.7         11.0         12.3         13.3
Hold cells                               0.8          0.9          1.2          1.3
Other combinational                      13.7         13.1         12.6         13.6
Total                                    200.6        145.2        148.3        160.4
Leakage, all groups (within the above)   2.6          2.5          2.5          2.5
=======================================  ===========  ===========  ===========  ===========

At 625 ps the fixed power is the grade's 2.71 and 1.30 mW a macro. The
workload's energy is the same at both periods (343.9 and 343.6 nJ), so the
dynamic groups scale with the clock. Release 1.2 adds 617 registers for the
copies and early decodes of section 12.2, and more setup-repair buffers.

The SRAM views rows include the macros' leakage, so the leakage of all
groups is given apart and is not added to the total. The fixed power is the
2.5 mW per 64x256 and 1.2 mW per 64x64 macro that the IR-drop limit
assumes, which no clock gate changes. The views' part falls by the SRAM
clock gates.

The SRAM figures are estimates. The macros' views are typical only and
charge energy to every clock edge whatever the enables, so the gates remove
the share of edges in which the enable is low. A compiled SRAM that draws
little with its enable low would draw less in release 1.0 and gain less
from the gates.

The enables are asserted in the shares of cycles given in the table below,
over the whole workload run and over its steady state (41 whole block
intervals from the first result beat, power 01). The function is unchanged
in release 1.1, so the shares are those of release 1.0.

===========================  =========  =============  =============
SRAMs                        Clock pin  Whole run      Steady state
===========================  =========  =============  =============
Hint tiles                   clk        89.8%          100%
Luma banks, write            wclk       11.2%          12.5%
Luma banks, read             rclk       72.9%          81.2%
Patch banks                  clk        50.5 to 54.0%  55.8 to 60.5%
===========================  =========  =============  =============

The whole run's shares are about 0.9 of the steady state's, because of the
fill and drain. The steady-state power is therefore higher than the run's
figure, by about 6 mW as estimated in the Bluebottle-MCF architecture plan,
section 13. No power run over the steady-state window has been made.

10. Scan
========

Sixteen chains are balanced to within one flop and stitched by placement
after the first global placement. ASAP7's scan flops have only QN and no
asynchronous reset, so chains invert between stages, and the synchronous
reset allows every functional register to be scanned. The reset
synchronizer's flops are not scanned, so no chain ends on a synchronizer
stage. Shift mode is timed at 10 ns, and a shift simulation flushes every
chain of the routed netlist.

The clock tree stage stitches each chain again by clock leaf, keeping its
flops. It reads the chains from the placement stage's file
(``2_scan_chains.txt``) and writes the new order to a file of its own
(``scan_chains.txt``), so a rerun of the stage on a used build starts from
the same chains. No such rerun has been made yet to show it.

11. Sign-off and own checks
===========================

The installed sign-off command judges the macro, configured by
``signoff/bluebottle_mcf.toml``, which includes the locked limits, and the
1.6 GHz grade by ``signoff/bluebottle_mcf_1600.toml`` on the same layout. The
project's own scripts cover what the command does not measure: utilization
inside the notched outline, the SLVT share, pin edges and layers, macro
orientation, scan chain count and balance, the bit-slice locations in the
routed database, the refine turn-around (the assertion in ``mcf_search``),
a scan shift simulation of every chain and a short four-state reset
simulation in which no control output is unknown after reset.

The SRAM clocks of section 6.6 are checked on every SRAM clock pin, one
corner a session, on the routed layout or after the clock tree. The check
fails on a lead outside 45 to 90 ps at FF, a pin slew over 227 ps at SS, or
negative setup slack on a gate's enable or hold slack into the macro. The
power figure of section 9.2 is split into its groups from the sign-off
power folder, and the groups must add up to the report's total. The SRAM
enable shares are measured in the workload run, over the whole run and the
steady state. The views, SRAM clock, power breakdown and SRAM clock pulse
checks run for both grades, each with its grade's constraints, period and
power folder (``GRADE=1600``). The Verification document lists the scripts
and their make targets.

12. The 1.6 GHz grade
=====================

12.1 Targets
------------

Release 1.2 signs off the same layout at 625 ps (1.6 GHz) beside the
1.475 GHz grade. Function, ports, pins, outline, macro places, scan chains
and every target of the 1.475 GHz grade are unchanged. The corners and
derates are the same (SS 0.63 V 100 C with 5% OCV, macros 10%; hold at FF
and SS). The grade's targets are listed in the table below.

==================================================  ====================  ====================
Item                                                1.475 GHz grade       1.6 GHz grade
==================================================  ====================  ====================
Period                                              678 ps                625 ps
Uncertainty                                         20 ps setup, 8 ps     the same
                                                    hold
Hint input, result output, their readies, reset     270 ps                249 ps
and test ports
Patch input, request output, their readies          340 ps                313 ps
Scan shift                                          100 MHz, 16 chains    the same
Port register skew                                  33.9 ps               31.3 ps
Power at the workload run                           160 mW                173 mW
Static drop per rail, at the grade's power          3%                    3%
SRAM allowance of the drop, 64x256 and 64x64        2.5 and 1.2 mW        2.71 and 1.30 mW
Throughput, one block every 64 cycles               23.0 M blocks/s       25.0 M blocks/s
SLVT share, refine turn-around, layers, outline     as released           the same
==================================================  ====================  ====================

The port budgets keep their share of the period (39.8% and 50.1%), since the
neighbours run at the grade's clock. The SRAM allowance is power per access
and scales with the clock. The power goal keeps release 1.1's energy per
block with the leakage held: (160 - 2.6) x 678 / 625 + 2.6 = 173 mW. The
grade has its own sign-off configuration (``signoff/bluebottle_mcf_1600.toml``
with ``signoff/bluebottle_mcf_1600.limits.toml``), and every own check whose
limit follows the period or the constraints runs for both grades.

12.2 Timing budget at 625 ps
----------------------------

A register-to-register path at SS gets 625 ps less 20 ps of uncertainty, the
scan flop's clock to output, about 25 ps of setup and the 5% derate on data
and clock, which leaves about 450 to 470 ps for logic and wire. An input
path gets 625 ps less its budget, the uncertainty, the setup and the derate
on the whole clock latency, about 225 ps behind a patch pin and 290 ps
behind a hint pin, which the boundary register, the port buffer and the
input's hold cells share.

Timed at 625 ps, release 1.1's layout failed at 820 endpoints by up to
35.1 ps (grade 01 record). The fixes went to each family's cause, and no
stage was added. The table below gives them.

==========================================  ===========  ============================================================
Family                                      Worst at     Fix
                                            625 ps, 1.1
==========================================  ===========  ============================================================
Clustering, seeds to distance, argmin       -35.1 ps     absolute differences registered, all six pairs of seeds
                                                         compared at once, the nearest seed one-hot with a copy for
                                                         each load
Clustering, group sums, SAD quad and        -30.1 ps     synthesis margin: synthesis aims 50 ps inside the period,
partial sums, quadrant sums                              and 470 ps to the SAD array's adder stages, so that it maps
                                                         the carry-save trees for speed
Clustering, divider remainder               -22.7 ps     start and operand selects decoded a cycle early into one
                                                         register a divider, two quotient bits a step
Scheduler, ``preq_ready`` and stage         -30.3 ps     a skid register at the request port keeps ``preq_ready``
registers, descriptor queue                              out of the stage registers; slot and candidate selects
                                                         decoded a cycle early
Search, vector registers                    -13.9 ps     refine step kept in registers beside the neighbor number
Patch input boundary registers              -12.6 ps     hold cells trimmed to the hold margin on endpoints within
                                                         30 ps of setup, after every routed round
Luma bank write address                     -14.3 ps     a slot register of its own in the hint input (the figure
                                                         is flow C's)
==========================================  ===========  ============================================================

Every new register has an assertion that it equals what it stands for. Port
registers are held within 25 ps of the mean clock arrival after the tree and
on the routed extraction, by delay buffers on early leaves and moves of late
registers to nearby leaves (``flow/port_clocks.tcl``). A fourth routed round
repairs setup on the extraction after the hold round.

12.3 Cycle budgets
------------------

No stage was added, so the three budgets that bind a stage hold as in
release 1.1. They are listed in the table below.

=========================================  ===================  ====================================================
Budget                                     Limit                Release 1.2
=========================================  ===================  ====================================================
Refine turn-around                         10 cycles            8 cycles in all 48 searches of the workload run
Seed latency S and the hint tile write     write delayed by S   S = 10, unchanged; the tile access assertion holds
                                                                in every bench run
Covered cache latency at L = 4             the locked bench's   750 cycles keep 64.00 cycles a block; the largest
                                           750 cycles           setting that does is 763 cycles (762 in release 1.1)
=========================================  ===================  ====================================================

The covered latency grows by one cycle because a request may now wait in
the skid register while the port is held, which the latency runs do not
do. It was found by the bench's latency run with ``+latency=N`` from 750 to
768 cycles (64.05 cycles a block at 764).

13. Release 1.3: spare cells and port paths
===========================================

Release 1.3 keeps release 1.2's RTL, function, ports, pins, abstract,
outline, macro places, scan chain count, both grades' limits and every
target, and places spare cells through the standard-cell rows, so that a
later change can be made in the metal and via layers alone. The layout is
re-closed at both grades, and the findings that release 1.2 left open are
closed at their causes in the same layout.

13.1 Spare cells
----------------

Spare clusters stand on a grid of 15.02 by 15.66 um over the core, each on
the nearest pair of rows within half a pitch of its grid point that is clear
of taps, macros with their 2 um halos and a 1 um margin around every slice
region (a pair of facing bank columns with their channel, and the SAD array
from its first tier to its last). A point inside a slice region that finds
no room stands at the region's nearer end. The clusters are inserted by
``flow/spares.tcl`` after the global placement and before the port buffers
and the first repair, and are fixed from then on. The table below gives the
mix of a cluster.

=========  ==========================  ===========  =====
Kind       Cell                        Per cluster  Count
=========  ==========================  ===========  =====
inv        ``INVx1_ASAP7_75t_L``       2            226
nand       ``NAND2x1_ASAP7_75t_L``     2            226
nor        ``NOR2x1_ASAP7_75t_L``      2            226
aoi        ``AOI22x1_ASAP7_75t_L``     1            113
oai        ``OAI22x1_ASAP7_75t_L``     1            113
xor        ``XOR2x1_ASAP7_75t_L``      1            113
buf        ``BUFx4_ASAP7_75t_L``       1            113
flop       ``SDFHx1_ASAP7_75t_L``      2            226
tiehi      ``TIEHIx1_ASAP7_75t_L``     1            113
tielo      ``TIELOx1_ASAP7_75t_L``     1            113
gate       ``ICGx1_ASAP7_75t_L``       1 in 4       29
=========  ==========================  ===========  =====

The 113 clusters hold 1,611 cells of 213.6 um2, 1.69% of the
standard-cell area. The plan's estimate of about 80 clusters and 1.0% took
1.55 um2 a cluster and the rows alone; the kit's views give 1.82 um2, and a
grid of 15 um over the real rows keeps a cluster in every grid box beside a
macro halo as well as at the slice regions' ends. The spares are tied and
never switch, so they draw leakage alone (the spare group of the power
breakdown, section 9.2).

The cluster's TIELO drives one net, ``spare_<column>_<row>_low``, to every
input of the other spares, the flops' clock, data, scan input and scan
enable and the clock gate's clock, enable and test enable among them. TIEHI
and every other output stay open. The spares therefore have no functional
path, draw no clock power and stand in no scan chain and no clock tree. The
gates and tie cells are dont_touch, so that no repair sizes or removes them.
The flops are not, since a dont_touch flop stops the tree builder, and every
flow script that walks registers leaves ``spare_*`` out by name.

Every standard cell outside the slice regions lies within 10.3 um of a
cluster in x and 10.9 um in y; seven of them lie beyond 10 um, midway
between two clusters' rows, which stand 15.66 um apart. No cluster may
stand in a slice region, so the 18,224 cells inside the five slice regions
are reached from the regions' ends, up to 19.3 um away; 6,084 of them lie
beyond 11 um. The spare check (``make check-spares``)
counts the spares by kind and cluster, measures each cell's reach, reads
each spare's cell type, its tie and its open outputs, and confirms that no
spare is in a chain or on a clock net and that each stands where the
placement stage put it. A later change lists the spares that it uses in
``flow/spares_used.txt``, and the tie rules then apply to the others.

13.2 Port registers, input paths and chain ends
-----------------------------------------------

Sign-off times every port from the register nearest the mean clock arrival
at each corner and limits the port registers' distance from the mean to 5%
of the period. In release 1.2 a port register shared its leaf with other
registers and could stand anywhere within 25 ps of the mean, and the hold
cells on its input followed its arrival at FF a whole cell at a time, so
the input paths' setup moved by 8 to 43 ps between runs. Release 1.3 removes
that cause as follows.

- After the tree is built, the 966 port registers are taken off their
  leaves and grouped by clock gate, by kind (behind an input or ahead of an
  output) and by place, at most 16 registers within 12 um. Each group gets
  a leaf buffer of its own, hung on a tree net of its branch and sized so
  that its arrival lies within 5 ps of the mean at both corners; a group
  that stays early gets a delay stage of delay cells ahead of its leaf
  buffer (``flow/port_clocks.tcl``).
- Gated branches that the tree builder left more than 5 ps early at both
  corners get a delay buffer ahead of their gate, and late gates a faster
  threshold (``flow/gate_balance.tcl``). The gate balance and the leaf sizes
  are tuned again on each routed extraction.
- The routed rounds read the constraints only once the wires are extracted,
  and time setup from the slow corner's reference register and hold from
  the fast corner's, as sign-off picks them one corner a session
  (``flow/port_reference.tcl``).
- After each routed hold repair, each input path's delay cells are stepped
  down through the delay cells' sizes and thresholds, and taken out, while
  the path keeps its hold. The flow keeps 5.5 ps of allowance over
  its repair margin on input hold.
- A fifth routed round sizes the input registers' leaves to arrive 3 ps
  early at FF, inside the window, follows each input's delay chain through
  its port buffer, and puts each input delay cell on the fastest SLVT delay
  cell that keeps the path's hold. An SLVT delay cell takes 1.7 times its
  FF delay at SS, against 2.0 times for RVT. A sixth round repairs setup
  with a 20 ps margin on the extraction.
- From release 1.5, a close stage on the routed design (``flow/close.tcl``)
  times the ports from a fresh reference register at each corner, mends
  each input under the hold target plus 1.2 ps in the flow's reading by
  slower thresholds of its delay cells and port buffer, or by a delay cell
  where setup has room, takes out the input hold cells that hold allows
  with 2.0 ps kept in the flow's reading and those that sign-off's own
  hold spares (``flow/hold_spare.txt``, written by ``make hold-spare`` from
  the port path tables on sign-off's extraction), and moves logic with
  setup slack to a slower threshold with every wire kept (close 01
  record).
- Each chain's last flop is chosen after the tree, on a leaf within 10 ps
  of the mean at both corners, nearest ``scan_out``, and never a flop that
  loads an SRAM gate's enable or a synchronizer. As a port register it
  then gets a port leaf like the others.

The results on the release layout (flow J12, ports 02 record) are given in
the table below, against the plan's targets.

==========================================  ===================  ==========================================
Target                                      Plan                 Release layout
==========================================  ===================  ==========================================
Port registers from the mean, SS and FF     within 5 ps          -4.8 to +24.4 ps and -7.8 to +7.1 ps
Port register skew, both grades             5 ps inside the      24.4 ps at SS (9.5 and 6.9 ps inside)
                                            limit
Input hold cells not needed for +8.1 ps     none                 89 of 1,993 (69 removable together)
Worst input setup, density 0.60 and 0.62    moves by 10 ps at    moves by 15 to 41 ps (hint -22.3, patch
                                            most                 -14.9, request -22.1, result +41.2 ps)
==========================================  ===================  ==========================================

The skew target is met; the other three are missed and released at these
figures. The gated
branches and the tree above the port leaves move by 10 to 20 ps between
runs, which the leaves' tuning on estimates and routed extractions does not
fully follow, and the input hold allowance keeps about 2.5 ps more than
sign-off needs.


13.3 Reach of a spare
---------------------

A spare gate added to a cone costs about 25 to 35 ps at SS, gate and
detour together, so a metal-only change fits only where that slack exists.
The table below gives, for each unit and grade, the share of setup
endpoints (register data pins, clock gate enables, SRAM inputs and output
ports) with at least 35 ps of setup slack on the release layout, from
``make setup-reach`` on sign-off's SS extraction of flow J12 (the top level
row holds the reset synchronizer).

=================  =========  ================  ================  ================
Unit               Endpoints  35 ps, 1.475 GHz  35 ps, 1.6 GHz    Worst, 1.6 GHz
=================  =========  ================  ================  ================
``u_hint_in``      555        100.0%            99.4%             +16.4 ps
``u_cluster``      6,564      100.0%            90.5%             +3.3 ps
``u_sched``        3,381      99.9%             95.8%             +8.5 ps
``u_patch_in``     1,055      100.0%            100.0%            +43.9 ps
``u_patch_store``  4,337      100.0%            99.2%             +14.9 ps
``u_luma_queue``   2,192      100.0%            98.7%             +13.2 ps
``u_search``       297        100.0%            95.9%             +12.9 ps
``u_sad_array``    1,371      100.0%            93.8%             +14.9 ps
``u_result_out``   517        100.0%            99.8%             +23.5 ps
Top level          223        100.0%            99.5%             +34.8 ps
All                20,492     99.9%             95.4%             +3.3 ps
=================  =========  ================  ================  ================

At 1.475 GHz a spare fits almost anywhere. At 1.6 GHz the clustering
engine's sums and dividers and the scheduler's request stage are the cones
where a spare gate would most often miss.

13.4 Power
----------

The power at the workload run of both grades is given by group in the table
below, from ``make power-breakdown`` on sign-off 07's power folders, against
sign-off 06 (release 1.2).

===================================  ==========  ==========  ==========  ==========
Group                                1.2, 678    1.3, 678    1.2, 625    1.3, 625
===================================  ==========  ==========  ==========  ==========
SRAM macros, views                   54.22 mW    54.22 mW    58.53 mW    58.54 mW
SRAM macros, fixed power of limits   34.60 mW    34.60 mW    37.50 mW    37.50 mW
Registers                            24.48 mW    24.61 mW    26.51 mW    26.65 mW
Clock tree and gates                 8.92 mW     9.60 mW     9.66 mW     10.39 mW
Setup-repair buffers and inverters   12.29 mW    12.20 mW    13.31 mW    13.21 mW
Hold cells                           1.16 mW     1.07 mW     1.26 mW     1.16 mW
Other combinational                  12.60 mW    12.88 mW    13.64 mW    13.94 mW
Spare cells                          none        0.002 mW    none        0.002 mW
Total                                148.27 mW   149.18 mW   160.40 mW   161.38 mW
===================================  ==========  ==========  ==========  ==========

The clock tree grows by 161 cells (the port leaves, their delay stages and
the gate balance buffers) and draws 0.7 mW more. The 1,611 spare cells draw
1.8 uW of leakage at TT and nothing else, and the hold cells fall from
7,970 to 6,247.

13.5 Hand-off timing views
--------------------------

Each timing view is written one corner a session from the routed database,
and every arc holds both derates: setup and hold arcs take the late data
against the early clock and the late clock against the early data, as the
writer gives them, and the clock-to-output and clock tree arcs, which it
writes without any derate, are scaled by their port's derated over its
underated delay, late arcs by the late derate and early ones by the early.
The views check compares every arc with the routed layout's own timing under
both derates, within 2 ps, and fails on a view written one-sided. The top
therefore leaves the block's arcs out of its own derate (integration notes,
section 4).

14. Release 1.4: FRAME reset by a metal-only change
===================================================

Release 1.4 changes the FRAME register's reset value to the SoC's default
stream, 3840x2160, and makes the change in the metal and via layers of
release 1.3 alone. Every cell of release 1.3, its place and the fill, the
ports, pins, abstract, outline, macro places, scan chains, clock tree and
both grades' limits stay as released.

14.1 Function
-------------

The frame is kept as W - 1 and H - 1 blocks (interface, section 3.2). The
table below gives the reset values of the two registers and the seven bits
that change.

==================  ======================  ======================  =====================
Register            Release 1.3             Release 1.4             Bits that change
==================  ======================  ======================  =====================
``frame_last_x``    119 (0x0077), W = 120   239 (0x00EF), W = 240   3 and 7 rise, 4 falls
``frame_last_y``    67 (0x0043), H = 68     134 (0x0086), H = 135   2 and 7 rise, 0 and 6
                                                                    fall
==================  ======================  ======================  =====================

The registers' clock gate already opens on reset, and the wrap compares and
the write path are unchanged. rtl/, model/ and tb/ stay as release 1.3 had
them, so that make rebuilds the base layers from them. The change is the
patch ``eco/frame_reset.patch`` (the two constants of ``mcf_pkg``), and the
model and benches take it in ``eco/frame_reset_bench.patch``. Make applies
both to a copy of the sources, which every check of the function reads.

14.2 Base layers
----------------

The base is release 1.3's routed database, rebuilt by the unchanged flow
from release 1.3's RTL. Before the change is made, its finished DEF is held
to release 1.3's SHA-256 and its GDS to release 1.3's checksums, layer by
layer (``eco/base_release13_def.sha256``, ``eco/base_release13_gds.txt``,
``make base-check``), so that the change fits the layers that were
released. The changed RTL is synthesized only as the reference of sign-off's
equivalence check.

14.3 Gate forms
---------------

The registers whose reset value changes are found by name, since synthesis
names each register after its reset value. Their reset is synchronous and
folded by synthesis into the hold and load selects of each bit, so the ECO
forces the new value after the whole old cone: a bit that rises takes
``next | reset``, a bit that falls ``next & ~reset``. ``reset`` is tapped from
the nearest net of ``reset_front``'s tree that is high in reset and is wired
on M3 or below, with each load counted as 2 um more. Where a D net climbs to
M4, the force moves to the last gate's single-input term (bit 4 of
``frame_last_x``: its AOI21's B input, forced high).

A two-gate form (a NOR2 and an inverter in the data path) is taken where
the worst setup slack into the cut point, from every start point and at
both grades on sign-off's SS extraction of the base, is at least 50 ps, the
form's delay with its detour, plus a margin of 20 ps. A shorter bit takes
one gate in its data path, on the complement that an inverter of its cone
already has. The spares are the nearest free ones of the kinds needed, taken
by cluster. The table below gives each bit's form, from the ECO stage's own
report (``build/eco/spares.txt``) of the release build.

====  ====  =====================  =============  ======================  =======  ========
Bit   Goes  Form                   Slack, 625 ps  Spares                  Detour   Tap
====  ====  =====================  =============  ======================  =======  ========
x[7]  up    NAND2, reset inverter  55.4 ps        spare_10_3_nand0, inv0  6.6 um   net1688
y[6]  down  inverter, NOR2         73.5 ps        spare_9_3_inv0, nor0    3.8 um   net11584
x[4]  down  NOR2, inverter (B)     82.6 ps        spare_10_3_nor0, inv1   6.6 um   net1688
y[7]  up    NOR2, inverter         87.4 ps        spare_9_3_nor1, inv1    3.8 um   net11584
y[2]  up    NOR2, inverter         89.9 ps        spare_9_4_nor0, inv0    14.6 um  net11584
x[3]  up    NOR2, inverter         99.7 ps        spare_11_3_nor0, inv0   12.3 um  net1688
y[0]  down  inverter, NOR2         114.8 ps       spare_9_4_inv1, nor1    14.9 um  net11584
====  ====  =====================  =============  ======================  =======  ========

The slack is the worst into the cut point at 625 ps, the tighter grade,
before the change, and the detour is the farther spare's distance from its
register. Fourteen spares of four clusters are used, listed in
``flow/spares_used.txt``. The inverter that drove bit 7's D pin keeps its
place with its output open.

14.4 Wiring and masks
---------------------

The router moves neighbours and clock trunks of a routed database whatever
their wire type, so the ECO stage holds every other net: in a session from
the DEF, each net but the changed ones becomes special with its shapes as
special wires, the 24 changed nets (six cut nets, bit 7's old D net, now
the open output of its inverter, and the complement that its NAND2 reads,
14 new nets and the two reset taps) are routed on M2 and M3 alone,
and their wiring is spliced into the base DEF. The freed spare inputs are
cut from their clusters' low nets by taking out only the branches that led
to them, all on M1 to M3. No cell is added, removed, moved or resized, and
the fill stays as it is.

The masks cut again are M1, V1, M2, V2 and M3, in six windows of 10 um
(columns 14 to 17 and rows 5 and 6, from 140 to 180 um in x and 50 to 70 um
in y). M1 and V1 change only by the vias that land on the spares' pins.
Sign-off's DRC on this kit runs on a sample of the die's windows (103 of
512), which may hold none of the change, so the ECO's mask check
(``make check-masks``) runs the flow's KLayout deck on every changed window
and its neighbours, 22 windows, in both GDS, and fails on any marker that
release 1.3 did not hold there. Note that the deck flags M2 and M3 spacing
only corner to corner, so parallel spacing rests on the router's check of
the routed nets and on sign-off's routing check.

14.5 Timing and power
---------------------

The table below gives sign-off's figures of the changed layout against
release 1.3's (sign-off 08 and 07, both from an empty build).

================================  ======================  ======================
Figure                            678 ps                  625 ps
================================  ======================  ======================
Worst setup, func, SS             +37.6 ps (+34.5 ps)     +3.3 ps (+3.3 ps)
Worst cut point, setup            +78.3 ps (+108.4 ps)    +25.3 ps (+55.4 ps)
Hold, FF                          +9.7 ps (+9.7 ps)       +9.7 ps (+9.7 ps)
Port register skew, SS            24.4 ps (24.4 ps)       24.4 ps (24.4 ps)
Power at the workload             149.18 mW (149.18 mW)   161.39 mW (161.38 mW)
================================  ======================  ======================

The gates of the change cost their cut points 30 to 78 ps, and none sets
either grade's worst path. The worst setup at 678 ps, a port path, gains
3.1 ps because sign-off's port reference register changed: the new wires
beside 11 clock nets move the mean clock arrival by 0.4 fs, and the
register nearest it is another. Every endpoint that moved by more than
0.1 ps is named with its cause in the ECO 01 record.

15. Runs
========

The run table in ``runs/`` lists every flow run that decided something, with
its stage, slack, overflow, DRC count and area, and each figure in this
document that comes from a run names it there.
