==============================================
Flows 18 to 20: port skew, port buffers, setup
==============================================

1. Failure
==========

Flow 18 was the first run with both the scan chains stitched by clock leaf
(flow 15h) and the notch pins on their edges (flow 17). The flow's own
report missed setup by 0.6 ps at the slow corner, and sign-off, run with
``--only slack,clocks,electrical``, failed two checks:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 232 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: preq_ready
   PASS  slack        48 of 48 items passed, 233 s
   FAIL  clocks       9 of 10 items passed, 1444 s
           fail port_skew/func/SS/clk: 0.037737 ns (at most 0.0339), u_patch_store.g_set[0].g_bank[2].read_data_q[133]$_DFF_P_/CLK at 0.4453, mean 0.4075; 7 of 1030 port registers over
   figures: period_ns=0.678 setup_slack_ns=0.000749 hold_slack_ns=0.007839

2. Causes
=========

The register named in the port skew is the last flop of scan chain 6, which
drives ``scan_out[6]`` and so counts as a port register in functional mode.
Flow 15 stitched each chain leaf by leaf from ``scan_in``, and the chain
ended wherever the last leaf lay. In flow 18 the chains' end flops were
clocked up to 38 ps after the mean arrival at the slow corner (chains 5, 6,
8, 9 and 10), against the limit of 5% of the period.

``preq_ready`` had been given a buffer at placement like every other port,
but the setup repair that follows removed 822 buffers, that one among them.
The notch pins' move had changed the placement enough for the repair to
choose it, and flow 14's repair had kept it.

3. Fixes
========

The clock tree stage now takes the first and the last flop of each chain
from leaves clocked within 10 ps of the mean arrival at the fast corner,
about 18 ps at the slow one, and the last one nearest the chain's
``scan_out`` pin. The placement stage marks the port buffers as fixed
cells after ``buffer_ports``, so that no repair removes or resizes them.

With the port buffers fixed, flow 19 missed setup by 2.2 ps in the flow's
report, on the patch inputs, whose window between the 340 ps input delay at
the slow corner and the hold cells at the fast corner is the narrowest in
the design (flow 15 record). One further repair round on the routed
database (``make eco``) left 0.3 ps. The misses all appear after the reroute
of a repair round, so the repairs were set to aim at a margin, and three
values were run to the finished layout.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup margin of the repairs
     - Setup, slow (flow's report)
     - Setup TNS
     - Hold, fast
   * - Flow 19
     - 0 ps
     - -2.21 ps
     - -19.62 ps
     - 8.71 ps
   * - Flow 19, ECO round
     - 0 ps
     - -0.28 ps
     - -0.28 ps
     - 8.71 ps
   * - Flow 20a
     - 5 ps
     - -31.85 ps
     - -4,850.56 ps
     - 7.95 ps
   * - Flow 20
     - 10 ps
     - +7.95 ps
     - 0
     - 8.52 ps
   * - Flow 20c
     - 15 ps
     - -6.53 ps
     - -7.41 ps
     - 7.93 ps

The outcome does not follow the margin. Flow 20a read -256 ps at the start
of global routing and its repairs left -31.9 ps; its worst path was not
read before the run was overwritten. In flow 20 the worst path at that
point (-220 ps) was the asynchronous reset into the synchronizer, through
hold cells of the clock tree stage, and the global route's repair mended
it. Flow 20 keeps the margin of 10 ps. The same settings give the
same layout at 7 and at 8 threads, bit for bit.

4. Result
=========

On flow 20 the own checks pass: floorplan (utilization 69.9%), slices,
SLVT share (29.7%, was 15.9% in flow 15h, since the repairs now aim higher),
scan shift on all 16 chains, hand-off views, turn-around and the SoC
placement trial. The whole sign-off of flow 20 from a clean checkout is
recorded in ``runs/signoff03_clean.rst``.

The hold cells of flow 20, counted by ``scripts/hold_breakdown.tcl`` on
the finished database, are given by class and cause below. Against flow 15h
they fall from 6,844 to 6,235 (408.7 um2). Those for input ports rise from
1,964 to 2,286. In flow 18 the hold repair had resized the buffer of
``patch_tdata[75]`` into a delay cell (``input13209``, HB1xp67); with the port
buffers fixed it adds a cell behind the buffer instead.

.. code-block:: text

   hold_breakdown: 6_final, 6235 hold cells of 408.7 um2, 3261 pins served, margin 5 ps
   hold_breakdown: 15948 scan links, 1307 across clock leaves, 783 across clock gates
   hold cells      needless  port_input  early_sram   gate_skew   leaf_skew      margin   pessimism      direct short_logic    total
   scan                 467          30           0         340          12           4           5           2           0      860
   data                1566        2243         549         593          62           2           0           0           0     5015
   sram                   1           0           0           0           0           0           0           0           0        1
   port                 327           0           0           0           0          19           0           0           0      346
   other                  0          13           0           0           0           0           0           0           0       13
   total               2361        2286         549         933          74          25           5           2           0     6235

5. Port skew of flow 20
=======================

The whole sign-off of flow 20 from a clean checkout (commit 2572a96,
``runs/signoff03_clean.rst``) passed every check but one:

.. code-block:: text

   FAIL  clocks       9 of 10 items passed, 1663 s
           fail port_skew/func/SS/clk: 0.03669 ns (at most 0.0339), u_hint_in.boundary_data[63]$_DFF_P_/CLK at 0.4442, mean 0.4075; 1 of 1030 port registers over

The register is a hint data register in the middle of a scan chain, so the
chain ends of section 3 do not cover it. A check of the flow's own
extraction (the arrival of every register's clock pin at the slow corner
against the mean) read it 40.3 ps late, about 10% above sign-off's figure,
and found no other port register beyond 29 ps.

Flow 21 moved late port registers at the clock tree stage, with the reset
and test ports left out of the fan-out (with them, every register counted
as a port register and 781 were moved, which cost 107 ps of setup). At that
stage no port register stood more than 14 ps from the mean at the fast
corner, so none moved, and the register grows late only through the
repairs and the routing. The change was not kept.

Flow 22 moves such registers on the routed extraction instead, in a second
round of the route stage (``flow/port_skew.tcl``): a port register more
than 28 ps from the mean in the flow's extraction moves to the nearest leaf
behind the same clock gate whose registers lie within 10 ps of the mean, and
hold is repaired. Only ``u_hint_in.boundary_data[63]`` qualified, and it
moved 9.8 um to ``clknet_leaf_109_clk``. A first version matched leaves by
name only and moved five cluster registers from gated leaves onto free
ones, which would have clocked them every cycle; leaves are now matched by
the clock gate above them. Flow 22 reads +3.93 ps of setup and +8.52 ps of
hold in the flow's report, and its worst port register 33.2 ps late in the
flow's extraction. Its whole sign-off is recorded in
``runs/signoff04_release.rst``.

The table follows the hold cells, power and slacks from flow 14 to the
signed-off flow 22. Flows 14 and 15h were judged by ``--only
slack,electrical,clocks,power``, flow 22 by the whole sign-off 04.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow 14
     - Flow 15h
     - Flow 22
   * - Hold cells
     - 10,922
     - 6,844
     - 6,298
   * - Hold cell area (um2)
     - 705.0
     - 459.5
     - 412.4
   * - Sign-off setup, func SS (ps)
     - +13.7
     - +2.4
     - +5.5
   * - Sign-off hold, func FF (ps)
     - +8.4
     - +8.6
     - +8.1
   * - Sign-off power (mW)
     - 198.6
     - 198.5
     - 200.6
   * - SLVT share
     - 15.3%
     - 15.9%
     - 29.7%

The power rose by 2 mW and the SLVT share doubled once the repairs aimed at
10 ps of setup (flow 20), while the hold cells fell over the same runs.

6. Weakness
============

The setup of the port paths moves by 10 to 40 ps between runs that differ
in one setting or one instance name, and so does the result of the
repairs. A change to the flow or the netlist can therefore miss setup
again, and the margin of 10 ps is no rule for other netlists.

The clock tree stage reads each chain's flops from ``scan_chains.txt`` and
writes the new order back to it. Run again on a used build, it starts from
its own earlier order and gives another layout than an empty build does.
The first copies of the flow 22 views came from such a build and differed
from the rebuilt ones. Every figure in this record and in the sign-off
records comes from an empty build.
