=====================================
Flow 15: hold cells by endpoint cause
=====================================

1. Run
======

The flow 14 layout (commit 071c17a, rebuilt once more with the same
netlist bit for bit) holds 10,922 hold cells of 705.0 um2: 10,518 delay
cells and 404 buffers named by hold repair. Flow 15 breaks them down by the
pins that they serve and by cause, and changes the clock tree stage where
the cause is clear. Every run starts from the flow 14 placement.

``scripts/hold_breakdown.tcl`` runs in the place-and-route tool from the
project's root, like a stage script, with ``RUN_DIR`` pointing at a run and
the settings of ``flow/config.mk`` in the environment. It writes
``hold_breakdown.txt``, ``hold_endpoints.csv`` and ``hold_cells.csv`` into
the run. The figures below are its tables.

2. Method
=========

Each hold cell is traced forward through other hold cells to the pins that
it serves. For each served pin the worst early path through it is timed at
both corners on the extracted wires. The slack less the delay of the hold
cells on that path is the slack without them, and the corner with the
least of it is the one that asked for the cells. A second pass without
derates and uncertainty gives the nominal slack and the nominal skew
between the launch and capture registers.

A served pin is a scan link (SI), a data input (D), an SRAM pin, an output
port or another pin (reset, scan enable). The causes are taken in the order
of the table below, and a cell that serves several pins counts under the
pin with the least slack without hold cells.

.. list-table::
   :header-rows: 1

   * - Cause
     - Rule
   * - needless
     - slack without hold cells at least 5 ps (the repair margin)
   * - port input
     - path from an input port (minimum input delay 0 at the mean clock arrival)
   * - early SRAM
     - path from an SRAM read port
   * - gate skew, leaf skew
     - capture clocked later than launch, with 5 ps left at zero skew (gate
       skew where the two registers sit behind different clock gates)
   * - margin
     - slack without hold cells from 0 to 5 ps
   * - pessimism
     - fails with the 8 ps uncertainty and 5% derates, passes without them
   * - direct, short logic
     - fails at zero skew, with no logic or with logic on the path

The stage that inserted a cell is read from the clock tree and global
route DEFs of the same run.

3. Breakdown of flow 14
=======================

The scan links carry 56% of the hold cells. Of the 15,948 links, 7,273 join
flops on different clock leaves and 4,829 flops behind different clock
gates, because the chains are stitched by location before the tree exists:

.. code-block:: text

   hold_breakdown: 6_final, 10922 hold cells of 705.0 um2, 6839 pins served, margin 5 ps
   hold_breakdown: 15948 scan links, 7273 across clock leaves, 4829 across clock gates

The table gives the hold cells of flow 14 by class and cause.

.. list-table::
   :header-rows: 1

   * - Class
     - Needless
     - Port input
     - Early SRAM
     - Gate skew
     - Leaf skew
     - Margin
     - Pessimism
     - Direct
     - Total
   * - Scan link
     - 2,371
     - 26
     - 0
     - 3,323
     - 148
     - 45
     - 224
     - 2
     - 6,139
   * - Data
     - 1,689
     - 1,955
     - 809
     - 123
     - 15
     - 0
     - 0
     - 0
     - 4,591
   * - SRAM pin
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Output port
     - 5
     - 0
     - 0
     - 0
     - 0
     - 91
     - 85
     - 0
     - 181
   * - Other
     - 0
     - 11
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 11
   * - Total
     - 4,065
     - 1,992
     - 809
     - 3,446
     - 163
     - 136
     - 309
     - 2
     - 10,922

The causes read as follows.

- Scan neighbours on different branches (3,471 cells). A typical link runs
  from ``u_sched.g_entry[8].entry_q[89]`` behind one entry's clock gate to
  ``u_sched.g_entry[14].entry_q[89]`` behind another, captured 12.5 ps
  later at nominal delays.
- Input ports (1,992 cells, 726 data inputs at about 2.7 cells each). The
  minimum input delay of 0 counts from the register at the mean clock
  arrival, which shares only the root of the tree with the port registers,
  so the 5% derates act on the whole latency (46 ps between the two at
  the fast corner on ``patch_tdata[161]``).
- Early SRAM clocks (809 cells). The SRAMs lead the registers by 37 to
  77 ps at the fast corner but by 70 to 152 ps at the slow one, where their
  typical views give the read data early. Patch banks 0 and 1 of set 1,
  152 ps ahead, took about 800 of these cells in flow 15a.
- Needless (4,065 cells). Their paths keep 5 ps without them on the final
  extraction. They were inserted on estimates: 1,326 at the clock tree,
  1,442 at global route and 1,297 in the repair round before rerouting.
- Margin, pessimism and direct shifts (447 cells) are few. Gate skew
  between data registers takes 123 cells.

4. Changes
==========

4.1 Scan chains by clock leaf
-----------------------------

The clock tree stage stitches each chain again after the tree, in the same
flops. It takes a chain's flops leaf by leaf, in nearest-neighbour order
inside a leaf, and moves on to the nearest leaf that is clocked no later.
A leaf clocked more than 2 ps later costs as much as 4 um of wire for each
further ps. Links across leaves fell from 7,273 to 1,282 and links across
gates from 4,829 to 755, and the hold cells on scan links from 6,139 to 865
(flow 15h).

Flows 15a to 15c moved the chain's last buffer towards scan_out even where
that buffer or inverter also fed logic. The equivalence check failed on
four chains:

.. code-block:: text

   registers without partner (none found): golden _6286_[7], golden _6442_[0],
   candidate u_result_out.head_q[114]$_DFFE_PP_, candidate u_result_out.head_q[59]$_DFFE_PP_
   NOT-EQUIVALENT (exit 1)

Only the buffers that serve scan_out alone are now moved, and an inverter
makes up the chain's polarity where a shared inverter stays behind. Flows
15d, 15h and 15i were proved equivalent to the RTL.

4.2 SRAM clock lead, not kept
-----------------------------

Flows 15b to 15g clocked the SRAMs 30 ps ahead at the fast corner and put
buffers in series where one level up the branch overshot. The leads fell to
27 to 45 ps (fast) and 42 to 97 ps (slow), the early SRAM cells to none and
all hold cells to 5,144 (flow 15d). The paths into the SRAMs took 2 cells.
The same change moved the patch input registers' clock 20 to 30 ps earlier
at the slow corner, and sign-off failed setup on the patch and scan inputs:

.. code-block:: text

   fail setup/func/SS: -0.010199 ns (at least 0), scan_in[2] to u_hint_in.boundary_data[153]$_DFF_P_/SI;
   105 of 35568 endpoints miss, by 0.5197 ns in all

The lead is back at 45 ps. Flow 15b measured its leads against a register
mean taken before the series buffers, so that they came out 18 to 33 ps.
Flows 15b to 15f named a series buffer and its net alike, which stopped the
power check of sign-off on flow 15d. Flow 15g, with the buffer renamed,
missed setup by 6.5 ps in the flow's own report where flow 15f had met it
by 10.9 ps. The setup of the
port paths thus moves by up to 17 ps between runs that differ in one
instance name.

4.3 Other attempts
------------------

Flow 15e repaired setup once more after the hold repair of the routing
round. Setup was met at that point and missed only after rerouting, so the
layout came out as flow 15d's. Flow 15i weighed a later leaf at 10 um a ps
and came out with 6,712 hold cells and 0.7 ps of setup at sign-off, against
6,844 and 2.4 ps for flow 15h. ``HOLD_SLACK_MARGIN`` stays at 5 ps, since
flat timing at the top reads hold inside a block 4 to 6 ps worse.

5. Result
=========

The table compares flow 14 with flow 15h, the layout kept. Sign-off ran
``--only slack,electrical,clocks,power`` on both.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow 14
     - Flow 15h
   * - Hold cells
     - 10,922
     - 6,844
   * - Hold cell area (um2)
     - 705.0
     - 459.5
   * - Hold cells on scan links
     - 6,139
     - 865
   * - Scan links across leaves
     - 7,273
     - 1,282
   * - Cell area, flow (um2)
     - 29,699
     - 29,417
   * - Routed utilization (floorplan check)
     - 69.5%
     - 68.9%
   * - Flow setup, slow and fast (ps)
     - 9.9 and 154.9
     - 0.4 and 147.1
   * - Flow hold, slow and fast (ps)
     - 23.3 and 8.7
     - 23.7 and 8.8
   * - Sign-off setup, SS and FF (ps)
     - 13.7 and 156.0
     - 2.4 and 146.6
   * - Sign-off hold, SS and FF (ps)
     - 23.4 and 8.4
     - 23.6 and 8.6
   * - Sign-off power (mW)
     - 198.6
     - 198.5
   * - Combinational and sequential power (mW)
     - 24.0 and 24.4
     - 23.8 and 24.5
   * - Clock skew and port skew (ps)
     - 64.0 and 30.8
     - 57.3 and 23.5
   * - Sign-off clocks, electrical, slack, power
     - pass
     - pass

The flow 15h hold cells by class and cause follow.

.. code-block:: text

   hold cells      needless  port_input  early_sram   gate_skew   leaf_skew      margin   pessimism      direct short_logic    total
   scan                 382          29           0         426          16           0          12           0           0      865
   data                2574        1917         929         293          40           0           0           0           0     5753
   sram                   0           0           0           0           0           0           0           0           0        0
   port                   3           0           0           0           0          83         122           0           0      208
   other                  0          18           0           0           0           0           0           0           0       18
   total               2959        1964         929         719          56          83         134           0           0     6844

Setup at sign-off fell from 13.7 to 2.4 ps, on the patch inputs, whose
window between the 340 ps input delay at the slow corner and the hold
cells at the fast corner is the narrowest in the design. It is still met.
The power is 0.1 mW lower, since the hold cells draw little of it. The
power and the SRAM paths rest on typical-only SRAM views and are
estimates.

6. Not done
===========

The needless cells (2,959 in flow 15h) come from repairs on estimates in
the clock tree and global route stages, and the input port cells from the
port budget and the derates on the unshared clock path. Neither was
changed. The early SRAM cause remains (929 cells) with the 45 ps lead. On
flow 15h the scan shift test (16 chains of 997 to 998 flops), the slice
check, the SLVT share (15.9%) and the equivalence check pass. The floorplan
check fails as in flow 14, on the 589 notch pins alone.
