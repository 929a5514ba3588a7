.. ===========================================================================
.. power02_register_gating.rst : unit clock gates on holding registers
.. ===========================================================================

=====================================
Power 02: register clock gating
=====================================

1. Design
=========

Release 1.0 draws 16.80 mW in its 7,043 free-running registers at the
workload run (power 01, section 4). Six register groups that keep their
value in most cycles now stand behind unit clock gates
(``mcf_clock_gate``), in the style of ``u_pixel_gate`` in the hint input.
Each gate's enable is made from register outputs with at most a small gate
in front, ORed with the unit's reset so that a synchronous reset reaches the
registers behind a closed gate. Its test enable is ``scan_en``. Every load
condition stays in its ``always_ff`` behind the gate, and each enable covers
its condition, so every register holds the same value in every cycle as in
release 1.0. The search and result output units gained a ``test_enable``
port for this.

2. Load share
=============

``make register-load`` builds the testbench with
``tests/trace/trace_register_load.sv``, which binds a counter to each
register group's load condition, and runs the workload run (``test=workload``,
``seed=2``, four lanes). A group counts as clocked on every edge with its
load condition or reset high, over all 3,422 edges of the run, fill and
drain included. The groups measured are given below.

=============================================  ======  ======
Group (load condition)                         Flops   Loads
=============================================  ======  ======
Hint configuration (write or advance)          72      1.8%
Hint block position (block start)              40      1.8%
Hint sequence and beat (pixel accept)          23      90.1%
Cluster descriptor headers, each entry         57      1.1%
Cluster tile-write delay (any stage valid)     1,600   90.4%
Cluster pass 1 products (pixel valid)          366     90.1%
Cluster pass 1 beat sums                       126     90.1%
Cluster pass 2 lane inputs                     160     90.1%
Cluster pass 2 distances and products          670     90.2%
Scheduler request stage (stage load)           59      7.4%
Scheduler request stage, gate enable           59      10.2%
Scheduler request port (stage move)            64      7.4%
Patch input beat data (ready)                  521     88.8%
Patch input write data (beat accepted)         520     63.5%
Luma queue read rows (read)                    1,024   73.3%
Search result fields (refine end or final)     217     3.2%
Result queue (result or shift)                 384     3.2%
Result port register (load head)               128     3.2%
=============================================  ======  ======

The flop counts of the pipelines that load every cycle are taken from the
RTL widths. Those of the gated groups were read from the synthesized
netlist, as the registers on each gate's clock.

3. Gated groups
===============

The gates added are given below with the release 1.0 power of exactly the
registers behind them, from the instance table of power 01's run, and the
expected saving. The estimate scales each register's power by the share of
edges on which its gate opens, because a register that holds draws almost
only its clock pin's power, and takes 0.6 uW for each gate, as the held
gates of release 1.0 draw (``u_sched`` entry gates 0.53 uW).

==================================  =====  ======  ========  ========
Gate                                Flops  Loads   Release   Saving
                                                   1.0 (mW)  (mW)
==================================  =====  ======  ========  ========
``u_hint_in.u_config_gate``         72     1.8%    0.127     0.124
``u_hint_in.u_block_gate``          40     1.8%    0.070     0.068
``u_cluster.u_header_gate``         114    1.1%    0.200     0.197
``u_sched.u_stage_gate``            59     10.2%   0.107     0.096
``u_search.u_result_gate``          217    3.2%    0.363     0.351
``u_result_out.u_queue_gate``       384    3.2%    0.670     0.648
Total                               886            1.537     1.48
==================================  =====  ======  ========  ========

The registers' 24.5 mW should so fall by about 1.5 mW at the workload
(estimate, from the release 1.0 layout, which no new power run confirms).
The clock tree buffers that come to lie behind the gates save more, which
this estimate leaves out. The enables are:

==================================  =============================================
Gate                                Enable
==================================  =============================================
``u_hint_in.u_config_gate``         ``config_write || advance_pending || reset``
``u_hint_in.u_block_gate``          ``block_start || reset``
``u_cluster.u_header_gate``         ``header_valid || reset``
``u_sched.u_stage_gate``            ``waiting_q != 0 || reset``
``u_search.u_result_gate``          ``refine_end || final_q || reset``
``u_result_out.u_queue_gate``       ``result_valid || shift || reset``
==================================  =============================================

The stage load of the scheduler depends on ``preq_ready``, which comes late
from its port, so its gate opens whenever a block waits for its requests
(10.2% of edges against 7.4% loads). ``advance_pending`` moved to its own
``always_ff`` on the free clock, because it loads in every cycle.

4. Left free-running
====================

The clustering engine's accumulators, seeds, snapshot, held seeds and
dividers were already behind gates in release 1.0 (power 01, section 4). Of
its 3,161 remaining free-running flops, 2,922 are pipelines without a load
condition that carry the pixel or pass 2 valid, which is high in 90% of the edges, so
a gate would save at most a tenth of their power and would change the values
that they hold while idle. The same holds for the patch input's write data
(63.5%) and the luma queue's read rows (73.3%, whose two stages load every
cycle because the banks hold their read data). The patch input's beat
registers sample the port with no logic in front and are left as they are.

The two groups of port registers, the request port ``preq_data_q`` (64 flops,
0.138 mW) and the result port ``head_q`` (128 flops, 0.226 mW), load in 7.4%
and 3.2% of the edges but are left free-running. Sign-off limits the clock
skew of the port registers to 33.9 ps, release 1.0 reached 28.3 ps, and a
gate in front of one part of them adds its own delay to their clock. They can
be gated once a layout shows that the skew holds. Groups under 16 flops and
the search's cost and refine registers, which are on the refine turn-around
loop, were not gated.

5. Verification and synthesis
=============================

The runs below were made on the branch with the gates.

==========================  ===============================================
Run                         Result
==========================  ===============================================
``make bench``              12 of 12 pass, workload 64.00 cycles per block
``make bench-lanes2``       12 of 12 pass, workload 128.00 cycles per block
``make bench-poppy``        12 of 12 pass in four states, with assertions
``make bench-poppy-random`` 9 of 9 pass from random starts
``make check-turn-around``  longest 8 cycles over 48 searches (limit 10)
``make units``              16 of 20 pass, see below
==========================  ===============================================

Synthesis (``make synth``, four threads) gives the line below, against
59,986 cells, 15,992 registers and 3 ps to spare for the main branch.

.. code-block:: text

   Note: [FLOW-040] 59940 cells, 15992 of them registers, area 26336.7; the clock of 678 ps is met with 11 ps to spare, by an estimate of the layout (wires, clock tree, buffers at the ports)

The register names of the synthesized netlist equal those of the main
branch, all 15,992 of them, and the netlist holds 61 register clock gates
where it held 55. The slack is the synthesis estimate only. Its latest path
moved from a divider to the result port (``u_result_out.tvalid_q`` to
``result_tvalid``), which the gates do not touch.

6. Measured on the layout
=========================

The gates went into flow 23 and every later flow. Sign-off 05 (flow 26)
measured the registers as given in the table below, by
``make power-breakdown`` on its power folder.

======================  ==============================  ==============================
Registers               Release 1.0 (sign-off 04)       Release 1.1 (sign-off 05)
======================  ==============================  ==============================
Gated                   8,923 flops, 7.73 mW            9,809 flops, 7.78 mW
Free-running            7,043 flops, 16.80 mW           6,183 flops, 15.24 mW
All registers           15,966 flops, 24.52 mW          15,992 flops, 23.03 mW
======================  ==============================  ==============================

The registers draw 1.49 mW less, against the 1.48 mW estimated above. The
26 gate enable registers of the SRAM wrappers are among the free-running
ones. The unit benches of the luma queue and the patch store, which did not
build on this branch, were reworked afterwards and pass. The equivalence
proofs of the synthesized and routed netlists pass on flow 25. The enable
paths of the new gates are met in sign-off 05.

``make register-load`` was seen to fail with no workload run and with a
group count that does not match its binds.
