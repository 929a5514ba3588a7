.. ===========================================================================
.. design_review.rst : plan review findings and their coverage
.. ===========================================================================

=====================
Plan review findings
=====================

1. Scope
========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below was shown with a failing case,
and the plan was corrected before the RTL was written. The last column names
the test or run that covers the finding in this repository, and section 4
says which of them have been run. Section 3 holds the cases of a second
review, made after the RTL existed. Sections 5 and 6 hold the review of
release 1.1, which gates the SRAM clocks and more registers to lower the
power at the same targets, and the state of its coverage. Sections 7 to 14
hold the reviews of releases 1.2 to 1.5 and their coverage in the same
form.

2. Findings
===========

The findings, their severity and their fixes are listed in the table below.

=====  =================================================  ========  ===============================================  ==============================================
No.    Failing case                                       Severity  Fix                                              Test or run
=====  =================================================  ========  ===============================================  ==============================================
R1     Luma queue as two columns of four is 112 um tall   serious   Two rows of four, 56 um tall                     Floorplan check (macros legal and apart),
       in a 58 um region and overlaps patch set 0                                                                    early sign-off on the placed design
R2     768 slice registers of two banks do not fit the    serious   Span is all data pins (0.05 to 31.8 um); only    Slice check on the placed and routed
       12.3 um read-pin span of a 20 um channel                     pixels 0 to 17 (144 bits) are registered         databases
R3     45 ps clock to output assumed; SDFHx1 gives 73 to  serious   Budget at about 80 ps; SAD tree in two stages;   Placed timing at SS; turn-around assertion in
       105 ps, so a one-stage SAD tree needs 700 ps                 turn-around recounted at 8 of 10 cycles          every bench run; SLVT share script
R4     A 40 ps early SRAM clock built at SS shrinks to    minor     Offset set at the fast corner                    Hold at FF in the sign-off run; hold-buffer
       24 ps at FF and misses hold by 5 ps                                                                           count at the first clock tree
R5     SAD region overlaps the notch by 940 um2           minor     Region limited to x 213 or less above y 90       Floorplan check: notch empty
R6     Tile write delayed by the divider latency alone    serious   Delay equals the seed latency S                  Workload run meets the throughput goal; tile
       meets pass 2 of block n, and X * L reaches 260                                                                access assertion in the cluster
R7     A uniform pan leaves clusters 1 to 3 empty, and    serious   Each block's seeds are held until its final      Bench runs with a uniform pan and empty
       they take the next block's seeds                             division                                         clusters, back to back with differing blocks
R8     The luma ring covers about 750 cycles of cache     serious   Covered latency stated as 16 T less request      Bench runs at the stated cache latency and
       latency, not 16 blocks of requests                           time, 45 beats and 62 SAD cycles                 beyond it
R9     With a registered reset tree, ready and valid      serious   The four handshake outputs fall with rst_n       Bench: reset in every cycle of a transfer,
       stay high for R + 1 edges after rst_n falls                  itself                                           with a no-transfer-in-reset assertion
R10    After a reset of the block alone, earlier patches  serious   Shared reset of the cache path; patches echo     Bench: cache model drops in-flight patches at
       still arrive and every later block is misjudged              the request tag; a mismatch is flagged           reset; a wrong echoed tag expects the flag
R11    With scan_en held at 1, gated flops get no hold    serious   The flow's repair constraints leave scan_en and  Sign-off shift mode, hold at FF; scan shift
       repair on their scan links                                   test_mode free                                   simulation of every chain
R12    A register behind a closed clock gate misses the   minor     The internal reset is ORed into every gate       Four-state reset simulation; gate-level runs
       synchronous reset, so preq_valid can rise                    enable                                           from random starts
=====  =================================================  ========  ===============================================  ==============================================

3. Second review
================

A second reading of the plan and the requirements gave the cases below. Each
was worked on the design as built, and the table gives the outcome.

=====  =================================================  ========  ===============================================  ==============================================
No.    Failing case                                       Severity  Outcome                                          Test or run
=====  =================================================  ========  ===============================================  ==============================================
S1     Shift mode holds scan_en at 1, so registers        serious   Already handled: the sign-off timer times the    Sign-off constrained (clock/shift: no register
       behind clock gates get no clock in the timer                 gated registers in shift mode, and no register   without a clock), slack hold/shift/FF
       and their scan hold is never checked                         clock pin is left without a clock
S2     A block that ends late makes its seed division     serious   Already handled: seeds pre-empt a final          Cluster unit bench, one block after each gap
       meet the previous block's final division, so                 division, which restarts from a snapshot of its  from 0 to 70 cycles; stalls run
       pass 2 starts late or on unfinished seeds                    sums and held seeds
S3     Sixteen blocks admitted by the luma ring do not    serious   Already handled: the descriptor queue has 16     Backpressure run: requests held for 38 block
       fit a 14-entry descriptor queue when requests                entries, one per luma slot                       periods and results for 48, every result
       are held                                                                                                      checked after release
S4     rst_n gates the handshake outputs between clock    serious   Fixed: each interface's outputs are gated by a   Reset runs: outputs low from the second edge at
       edges, so a neighbour samples a changing ready                register loaded from the reset synchronizer,     which rst_n is low, no change between edges;
       or valid that no reset repairs                               so they fall on the first edge after rst_n       top-level assertion that the units enter reset
                                                                    falls and never between edges                    after every interface has closed
=====  =================================================  ========  ===============================================  ==============================================

4. Coverage status
==================

Every covering test or run named above has been run on the design as built,
with the results below. Figures name the sign-off run recorded in
``runs/signoff.csv``.

=====  =========================================================================
No.    Result
=====  =========================================================================
R1     Macros legal and apart in the sign-off placement and macros checks
R2     Slice check passes on the routed database: 3,248 registers in span, in
       bit order and at their placed locations
R3     Setup met at SS in both modes; the turn-around assertion holds in every
       bench run (8 cycles as built); SLVT 15.3% of cells
R4     Hold met at FF in both modes; SRAMs clocked 39 to 165 ps ahead of the
       registers at the fast corner (flow 06 record)
R5     Notch empty of cells and wires in the floorplan check
R6     Workload run gives 64.00 cycles a block; the tile assertion holds
R7     Directed run with pans and empty clusters back to back passes against
       the model
R8     Bench settings of 750 and 900 cycles (latencies of 751 and 901 cycles,
       integration notes, section 6) keep 64.00 cycles a block and read 71.21
       in the run's window
R9     Superseded by S4: the outputs now close on the first edge of reset from
       a register, and the reset runs check that no transfer completes from
       the second edge
R10    Errors run sets the tag and framing bits; the cache model drops
       in-flight patches at reset
R11    Hold met in shift mode at FF (sign-off slack), and the shift simulation
       flushes all 16 chains of the routed netlist
R12    Four-state bench runs show no unknown control output after reset;
       gate-level runs from three random starts and all ones pass, and the RTL
       reset runs from random starts pass with every assertion active
=====  =========================================================================

5. Release 1.1 review
=====================

Release 1.1 (Bluebottle-MCF architecture plan, section 13) was reviewed
before its design work from the requirements and the plan alone. Every
finding was confirmed against the plan, the sign-off power report of
release 1.0 and the kit's views before the plan was changed. The
findings and their fixes are listed in the table below.

=====  =================================================  ========  ===============================================  ==============================================
No.    Failing case                                       Severity  Fix                                              Test or run
=====  =================================================  ========  ===============================================  ==============================================
P1     A gate in place of the SRAM clock buffer adds its  serious   The gate's delay is counted when its tap is      ``make check-sram-clocks`` at the clock tree
       own delay. Into a 25 fF pin at FF, ICGx4 takes               picked. The gate is ICGx4, placed at the pin,    stage and on the routed layout; sign-off hold
       about 38 ps and ICGx1 85 ps, against 24 ps for               and fed by a buffer of its own at the tap. The   at FF and electrical (slew)
       BUFx12f, so a 45 ps lead falls to 31 ps or turns             lead of 45 to 90 ps at FF is measured on every
       into a 16 ps lag. Hold into a macro input fed                SRAM clock pin after the clock tree and on the
       straight from a flop drops from +16 ps to +2 ps              routed layout, and the pin slew at SS
       or -45 ps, and an ICGx1 gives the pin 399 ps of
       slew at SS against the views' 227 ps
P2     The gate samples its enable one gate delay plus    serious   The enable comes from a register beside the      The enable setup column of
       the SRAM lead before the register clock. At SS               gate, loaded one cycle ahead with the next       ``make check-sram-clocks``; sign-off slack
       that costs 97 ps (ICGx4) to 218 ps (ICGx1) of the            cycle's enable, and its path has a row of its    (gating checks) in func at SS
       400 ps of the SRAM input paths, and up to 81 ps              own in the timing budget (Bluebottle-MCF
       more at a 90 ps lead at FF. Patch bank P0's                  design specification, section 7)
       enable also runs 150 to 260 um from the notch
       corner
P3     The plan's SRAM power could not be rebuilt from    minor     The SRAM row is split into the views' part and   ``scripts/power_breakdown.py``
       the views, which give about 107 mW for the 18                the fixed part, and each item states what it     (``make power-breakdown``) on the sign-off
       macros where the report gives 141.5 mW. The                  should save: about 52 mW from the SRAM gates,    power folder, its groups reconciled to the
       34.6 mW between is the fixed macro power that                about 148 mW in all before the other items       report's total
       the IR-drop limit assumes, beyond any gate's
       reach
P4     The workload run contains the fill and drain of    minor     Both releases are measured on one and the same   ``make sram-duty`` over the whole run and over
       its 48 blocks, so its enable shares are about 0.9            run, and the steady-state shares stand beside    the steady-state window
       of those at one block every 64 cycles, and its               the whole run's in the records
       power lies about 6 mW below the steady state
=====  =================================================  ========  ===============================================  ==============================================

Cases that held were also worked through: a gated cycle leaves the macro as
a cycle with its enable low does, no luma word is read and written in one
cycle, the enable keeps over 100 ps of hold at FF, and a reset in mid-
traffic and the first access after it behave as in release 1.0. The review
eased no requirement.

6. Release 1.1 coverage status
==============================

The covering tests and runs of section 5 stand as given below, on flow 26
and its whole sign-off run, sign-off 05.

=====  =========================================================================
No.    Result
=====  =========================================================================
P1     Routed flow 26: leads of 51.4 to 83.9 ps at FF on all 26 SRAM clock
       pins (86.0 to 137.2 ps at SS), pin slew at most 35.4 ps at FF and
       79.0 ps at SS, hold into the macros at least 43.2 ps at FF. Flow 23,
       with the clock tree stage aiming at 45 to 90 ps, had routed five
       pins to 91 to 94 ps, so the stage now aims at 50 to 85 ps. The check
       fails on a planted ICGx1 in place of one ICGx4 (planted fault
       ``sram_gate_undersized``). Sign-off 05 passes hold at FF and
       electrical
P2     Routed flow 26: gate enable setup slack at least 141.9 ps at SS.
       Sign-off 05 passes slack in func at SS, gating checks included
P3     Sign-off 05: 145.2 mW by the power check, against 200.6 mW for
       release 1.0, split by group in the design specification, section 9.2,
       and reconciled to the report's total by ``make power-breakdown``,
       which fails on a truncated table (planted fault
       ``power_table_truncated``)
P4     Enable shares over the whole run and the steady state measured by
       ``make sram-duty`` in the workload run; the function is unchanged in
       release 1.1, and ``make sram-clock-activity`` shows every SRAM clock
       pin pulsing in exactly its enabled share of the run's cycles
=====  =========================================================================

7. Release 1.2 review
=====================

Release 1.2 (Bluebottle-MCF architecture plan, section 14) was reviewed
before its design work from the requirements, the plan and the timing,
power and latency figures of release 1.1. Each finding was checked against
the plan and a re-timing of the rebuilt release 1.1 layout before the plan
was corrected. The findings and their fixes are listed in the table below.

=====  =================================================  ========  ===============================================  ==============================================
No.    Failing case                                       Severity  Fix                                              Test or run
=====  =================================================  ========  ===============================================  ==============================================
G1     The static drop scales with power. 2.80% on VDD    serious   The grid is planned for the grade from its       Sign-off ir under both configurations, each
       at 145.2 mW reaches 3.0% near 155 mW on release              first routed layout. The drop per mW and its     at its grade's workload power; the drop per
       1.1's grid, and the grade's estimate is 154 to               peaks are measured there, the SRAM allowance     100 mW and the peak places of the grade's
       157 mW before any timing fix, so the 173 mW goal             scales with the clock (2.71 and 1.30 mW), and    first routed layout and of the release
       would admit 3.34% and the grade would fail the 3%            the drop at the grade's power binds, not the     (``scripts/ir_map.py``)
       limit once its fixes add a few mW                            power goal
G2     The ``preq_data_q`` family's worst slack was       minor     Row corrected, and the patch input row names     Both grades' worst paths read by family on
       given as the ``preq_ready`` path, which would                its cause (up to three hold cells, 214 ps at     every candidate layout
       have missed the 1.475 GHz grade by 3.9 ps;                   SS)                                              (``scripts/timing_families.py``)
       re-timed,
       that path is -23.0 ps at 625 ps and the -30.3 ps
       endpoint is reached by a register path
G3     Closing 625 ps gives register paths 53 ps at       minor     Gains stated by path kind; the swing is removed  Port paths' setup at both grades on two runs
       678 ps, but patch and request port paths only                at its cause, the port registers' clock          that differ in one setting; port register
       26 ps and hint and result port paths 32 ps, since            arrival and the hold cells on the inputs         skew at both grades
       their budgets scale with the period; a 40 ps
       swing between runs would still fail the
       1.475 GHz grade
G4     The dynamic share was given as 117 mW, which is    minor     Dynamic 108 mW stated; the goal is               Power breakdown by group at both grades
       108 mW already scaled to 625 ps, and the energy-             (160 - 2.6) x 678 / 625 + 2.6 = 173 mW, with     (``make power-breakdown``, ``GRADE=1600``)
       per-block goal scaled the leakage with the clock             the SRAM allowance scaled as power per access
=====  =================================================  ========  ===============================================  ==============================================

Checked and found sound in the same review: the port budgets of 249 and
313 ps, the port register skew limit of 31.3 ps, the throughput of 25.0 M
blocks a second, the turn-around budget, and the 12 cycles of covered cache
latency, of which a stage for each failing family would take about 8 or 9.
The review eased no requirement.

8. Release 1.2 coverage status
==============================

The covering tests and runs of section 7 stand as given below, on flow H
and its whole sign-off runs under both configurations, sign-off 06.

=====  =========================================================================
No.    Result
=====  =========================================================================
G1     Flow C, the grade's first routed layout, read 3.08% on VDD and 2.39% on
       VSS at 159.4 mW (1.93% and 1.50% per 100 mW), peaking at (148, 103) um
       beside a group of large repair buffers between two M5 straps; release
       1.1 read 2.80% and 2.49% at 145.2 mW (1.93% and 1.71%). With the M5
       straps at 2.7 um, sign-off 06 reads 1.53% and 1.38% at 148.3 mW under
       the locked configuration and 1.66% VDD, 1.50% VSS at 160.4 mW under the grade's,
       with its SRAM allowance of 2.71 and 1.30 mW (grade 02 record, section 6)
G2     The worst path of every family read at both grades on flows C to I
       from sign-off's endpoint tables (grade 02 record, section 1)
G3     The port paths' setup at both grades on flows H and I and on each run
       again with the placement density at 0.62 (grade 02 record, section 7):
       every input path meets both grades, but the swing between two runs is
       still 8 to 43 ps at 625 ps. Its causes are named there and are not
       removed. Port register skew in sign-off 06 is 30.2 ps at SS, within
       the 1.475 GHz grade's 33.9 ps and the 1.6 GHz grade's 31.3 ps
G4     ``make power-breakdown`` at both grades on sign-off 06's power
       folders: 148.3 mW and 160.4 mW, with the fixed SRAM allowance at
       34.6 mW and 37.5 mW (design specification, section 9.2)
=====  =========================================================================

9. Release 1.3 review
=====================

Release 1.3 (Bluebottle-MCF architecture plan, section 15) was reviewed once
before its design work, from the requirements, the plan and the kit's cell
views for sizes and delays, working cases across ordinary operation, limits
and mode changes, and the budgets. Each finding was checked against the plan
and the figures of release 1.2, and the plan was corrected. The findings and
their fixes are listed in the table below.

=====  =================================================  ========  ===============================================  ==============================================
No.    Failing case                                       Severity  Fix                                              Test or run
=====  =================================================  ========  ===============================================  ==============================================
E1     Spares of R at the smallest drive: an R NAND2      serious   Spare gates and flops LVT at x1 (buffer x4),     Setup shares by unit at both grades on the
       takes 54 ps at 2 fF against 23 ps for an LVT                 outside the SLVT share; the specification        release layout (``make setup-reach``); the
       NAND2x1, and an R flop's clock to output is 23 ps            gives, per unit and grade, the share of          spare check reads each spare's cell
       slower than the LVT cell's, so a spare added to a            endpoints with at least 35 ps of setup slack
       cone closed with a few ps at 625 ps fails setup
E2     ``patch_tdata[281]`` kept four hold cells, of      serious   A hold cell is needed where, without it,         Per input path, sign-off's hold at FF and its
       which sign-off needs three: without one, its hold            sign-off's hold at FF falls below +8.1 ps;       hold cells, before and after, at both grades
       at FF falls to about +5 ps, below the block's                that path's gain is at most one cell             (``make port-paths``)
       +8.1 ps, so "no unneeded hold cell" contradicted
       the hold margin
E3     Hold cells on an input follow its hold at FF in    serious   Port registers on leaves of their own within     Both density runs timed by sign-off's
       steps of 40 to 70 ps at SS, and that hold                    5 ps of the mean at both corners; one delay      extraction at both grades; port register
       follows the port register's arrival, which could             structure per input sized from sign-off's FF     arrival at both corners on both runs
       move by 25 ps; matching extractions alone moves              extraction in the smallest steps; the swing      (``make port-paths-compare``)
       no arrival, and the swing had no setting and no              measured per interface between placement
       measure                                                      densities 0.60 and 0.62
E4     Views derated one-sided are optimistic: an         serious   Each view written from a session holding both    The views check compares every arc with the
       input's hold arc is the clock latency plus the               derates, the clock and data parts of each arc    routed layout's timing under both derates,
       hold time less the data delay, and takes the                 taking opposite ones; the integration notes      and fails on a view written one-sided
       clock late and the data early                                ask the top to leave the block's arcs out of     (planted fault ``timing_view_one_sided``)
                                                                    its own derate
E5     The chains are stitched before the tree exists,    serious   After the tree, each chain's last flop is        Port register skew at both grades; the scan
       so a last flop near the mean arrival cannot be               exchanged for one near the mean at both          check (16 chains, balance, shift simulation)
       chosen then                                                  corners; balanced chains, none ending on a
                                                                    synchronizer
E6     A cluster's area was given as 1.3 um2; the kit's   minor     Figures corrected                                The spare check's count and area
       views give about 1.55 um2
E7     The spare check's rule "inputs tied, outputs       minor     A later change lists the spares that it uses,    The spare check, seen to fail on planted
       open" fails for every spare a later change uses              and the tie rules apply to the others            faults
E8     A dont_touch spare flop stops the tree builder     minor     Gates carry dont_touch; flops are kept out of    The flow's clock tree stage on the spared
                                                                    the rounds by name                               placement
E9     No spare clock gate: a changed enable on part of   minor     One clock gate of the design's gate cell in      The spare check's count by kind
       a gated group needs a new gate or a hold mux per             every fourth cluster
       bit
=====  =================================================  ========  ===============================================  ==============================================

The review eased no requirement.

10. Release 1.3 coverage status
===============================

The covering tests and runs of section 9 stand as given below, on flow J12
(the release layout), its whole sign-off runs under both configurations
(sign-off 07) and the density run V12 (ports 02 record). G3's row of
section 8 is covered by E3's run.

=====  =========================================================================
No.    Result
=====  =========================================================================
E1     Every spare gate and flop is LVT at x1 and the buffer x4 (``make
       check-spares``). The share of setup endpoints with at least 35 ps of
       slack is 99.9% at 678 ps and 95.4% at 625 ps, by unit in the design
       specification, section 13.3
E2     Per input, sign-off's hold at FF and its hold cells at both grades
       (``make port-paths``): ``patch_tdata[281]`` keeps two cells, both
       needed, and +66 ps of setup at 625 ps (+5.4 ps in release 1.2); 89
       of the 1,993 input hold cells are not needed by the rule, so the
       target is missed and released at that figure (ports 02 record,
       section 5)
E3     J12 and V12, at densities 0.60 and 0.62, timed by sign-off at both
       grades: each interface's worst input setup moves by 15 to 41 ps, and
       the port registers stand -4.8 to +24.4 ps from the mean at SS and
       -7.8 to +7.1 ps at FF on J12. The target is missed and released at
       that figure; G3 is not closed (ports 02 record, section 5)
E4     ``make check-views`` compares every arc of both views with the routed
       layout's timing under both derates within 2 ps and passes at both
       grades; it fails on a fast view whose late clock-to-output arcs take
       the early derate (planted fault ``timing_view_one_sided``, views 02
       record). The writer had already derated the setup and hold arcs on
       both sides; its clock-to-output and clock tree arcs carried no derate
       at all, and are now scaled by both
E5     Chain ends chosen on leaves within 10 ps of the mean at both corners,
       never on an SRAM gate's enable register or a synchronizer. Port
       register skew in sign-off 07: 24.4 ps at SS under both grades, 9.5 ps
       inside 33.9 ps and 6.9 ps inside 31.3 ps, set by chain 4's last flop
       (``u_cluster.lane_x[56]``). The scan check passes
       with 16 chains of 1,037 to 1,038 flops and 226 spare flops left out
E6     113 clusters, 1,611 cells, 213.6 um2 (1.82 um2 a cluster without its
       clock gate), 1.69% of the cell area, counted by ``make check-spares``
E7     ``flow/spares_used.txt`` is empty; the spare check fails on a spare
       moved, a spare input left open and a spare flop in a chain (planted
       faults ``spare_moved``, ``spare_input_open``, ``spare_flop_chained``)
E8     The spare flops carry no dont_touch and stay out of every round by
       name; the tree is built on the spared placement with the spare flops'
       clocks tied low, and no spare stands in a chain file or on a clock net
E9     29 clusters hold a clock gate, where column + 2 row is a multiple of
       4 (``make check-spares``)
=====  =========================================================================


11. Release 1.4 review
======================

Release 1.4 (Bluebottle-MCF architecture plan, section 16) was reviewed
once before its design work, from the requirements, the plan, the
implementation's files for figures and the sign-off command's notes,
working cases across ordinary operation, limits and mode changes, and the
budgets. Each finding was checked against the plan, the sign-off notes and
release 1.3's figures, and the plan was corrected. The findings and their
fixes are listed in the table below.

=====  =================================================  ========  ===============================================  ==============================================
No.    Failing case                                       Severity  Fix                                              Test or run
=====  =================================================  ========  ===============================================  ==============================================
F1     Sign-off's DRC on this kit checks 103 of the       serious   The GDS comparison lists the changed 10 um       The ECO's DRC of the changed windows and their
       die's 512 windows of 10 um. The change lies in a             windows, and the flow's KLayout deck runs on     neighbours in both GDS (``make check-masks``),
       handful of windows, so the chance that none is               every changed window and its neighbours in       with its window list, in the change record
       checked is about 13%, and a rule that only the               both GDS; no marker may stand in the changed
       deck holds could stand in the new masks under                one that release 1.3 did not hold there
       SIGNOFF PASS
F2     On a routed database the router also moves         serious   Every other net held: in a session from the      Sign-off's frozen check with the layers above
       neighbours and clock trunks, whatever their wire             DEF the held nets become special with their      M3 at both grades; the changed nets' loads and
       type. The registers stand beside the hint port               shapes, the changed nets alone are routed on     every endpoint compared with release 1.3 at
       registers, whose leaves release 1.3 tuned, so a              M2 and M3 and spliced into the patched DEF;      both grades
       moved leaf shifts port timing and skew, and the              the frozen check keeps the wires and vias of
       masks grow to M4 to M7 unseen by a keep list                 every layer above M3; no margin given back
       without wires
F3     The rebuilt release 1.3 database was the only      serious   Checksums of release 1.3's final DEF and of      The base check before the ECO stage, seen to
       base, so a later tool version that legalizes one             its GDS layer by layer are committed, and the    stop on a base that differs (planted fault
       cell differently passes every check while the new            ECO stage stops unless the rebuild matches       ``base_cell_moved``)
       masks fit a base that was never released                     them
F4     The spare gates follow the whole old cone, so the  minor     Each bit's gate form chosen from the worst       The ECO stage's slack tables of the seven cut
       FRAME write's handshake, address decode and the              setup slack into its cut point from every        points and the taps' loads, before and after,
       16-bit decrement reach the D pins through them;              start point and into every load of each tapped   at both grades
       the plan budgeted only the reset path                        net, at both grades; one gate in the data path
                                                                    where the slack is short
F5     Sign-off draws its mutants at random, and no       minor     Two planted faults put back the old constants    Sign-off's planted faults
       setting adds one, so the reset constants may not             (W = 120, H = 68); each must fail the bench      ``frame_width_reset_120`` and
       be drawn                                                                                                      ``frame_height_reset_68``
=====  =================================================  ========  ===============================================  ==============================================

The review eased no requirement. It also found four faults in release
1.3's records, mended in this release: the ports 02 record gave J12's setup
at 678 ps as +30.46 ps where sign-off 07 reads +34.50 ps on the release
layout, and labelled the density run V12 by its folder name; the
integration notes described an ECO round that would take the fill out and
reroute none of a metal-only change's nets; and the open items that need
new base layers are to stay listed as open.

12. Release 1.4 coverage status
===============================

The covering tests and runs of section 11 stand as given below, on the
release build of the change and its whole sign-off runs under both
configurations (sign-off 08, ECO 01 record).

=====  =========================================================================
No.    Result
=====  =========================================================================
F1     The change touches M1, V1, M2, V2 and M3 in six windows of 10 um. The
       deck ran on those and their neighbours, 22 windows, in both GDS and
       found the same 25,507 markers in each on the metal layers, none new
       (``make check-masks``; 26,332 with every layer, in a working build). The deck flags M2 and M3 spacing only corner to
       corner, so parallel spacing of the new wires rests on the router's
       check of the routed nets and on sign-off's routing and DRC checks
F2     Every net but the 24 changed ones was held as special wiring while
       they were routed on M2 and M3. Sign-off's frozen check passes at both
       grades with ``base_layers``, ``pins``, ``pin_order``, ``outline``,
       ``ports``, ``clock_tree`` and the layers V3 to V9, M4 to M9 and Pad
       kept. Endpoints outside the changed cones and the taps' loads that
       moved by more than 0.1 ps are named with the wire that moved them in
       the ECO 01 record
F3     The base check holds the rebuilt DEF to release 1.3's SHA-256 and the
       GDS to its 38 layer checksums and hierarchy, and stops the ECO stage
       on a base with one cell moved by a site (``base_cell_moved``)
F4     The slack tables of the cut points (every start point) and the taps'
       loads at both grades are in ``build/eco/slack_*.txt`` and in the ECO
       01 record. One bit, ``frame_last_x[7]`` with 55.4 ps at 625 ps, took
       one gate in its data path; the other six took a NOR2 and an inverter
F5     The bench fails on both planted faults, in the directed run and in
       reset_traffic (``BENCH FAIL`` with the block after (239, 134) at
       (240, 134) or (0, 135) where (0, 0) is due)
=====  =========================================================================


13. Release 1.5 review
======================

Release 1.5 (Bluebottle-MCF architecture plan, section 17) was reviewed
once before its design work, from the requirements, the plan, the
implementation's files for figures and the sign-off command's notes,
working cases across ordinary operation, limits and mode changes, and the
budgets. Each finding was checked against the plan, the sign-off notes and
the figures of releases 1.3 and 1.4, and the plan was corrected. The
findings and their fixes are listed in the table below.

=====  =================================================  ========  ===============================================  ==============================================
No.    Failing case                                       Severity  Fix                                              Test or run
=====  =================================================  ========  ===============================================  ==============================================
H1     Sign-off times every port from the register        serious   The mean's move between the two density runs is  Both density runs timed by sign-off at both
       nearest the mean clock arrival, and the mean at              a target of at most 3 ps at SS. Every subtree    grades: the mean, each port register's arrival
       SS moved by 17.1 ps between the two density runs             is built to a fixed depth and trimmed to a       and each interface's worst input setup, with
       (418.7 and 401.6 ps, ports 02 record). With only             fixed delay from its tap, so the mean follows    the differences by port as a distribution
       the port leaves tied to the trunk, input setup               the trunk, and the port leaves are trimmed to
       counted from the mean still moves by 14 to 17 ps             the measured mean on every routed extraction
       against 10 ps, and a change of reference register
       alone moved 2,063 port checks by up to 3.2 ps in
       release 1.4
H2     Equal delay to the taps does not give equal        serious   Every region's and gated group's subtree is      The project's clock check: register arrivals
       arrival at the registers. The tree builder                   built to the level count of the largest group    by region and gated group at SS and FF, and
       balances neither regions nor gated branches (the             and trimmed to one fixed delay from its tap at   the clock group's power, on the release layout
       sign-off command's notes give 84 ps of skew with             both corners; the padding counts against the
       72 gates on this kit), the west arm holds about              clock group's power cap; the arrivals are
       9,300 endpoints against 517 in the result column,            reported by region and group in place of a
       and gated groups of 40 to 1,024 flops lie one or             latest-register target
       two leaf levels apart, 73 to 147 ps at SS, so a
       latest-register target of 430 ps was out of reach
H3     ``make signoff`` ran the metal-only stage, whose   serious   Both configurations judge the flow's own layout  Sign-off of both configurations on the release
       base check holds release 1.3's checksums, the                and the plain sources, without a frozen table,   build; the spare check with every spare tied;
       base and mask checks stood among the grade                   patches, a used-spare list or the base and mask  the base-checksum target's output equal to the
       checks, and both configurations judged the                   steps. Release 1.5's checksums, written from     committed checksums
       changed layout from a frozen start. A new base               the release build, are committed in a commit
       differs from release 1.3's, so sign-off could not            that changes no flow input, for the next change
       pass; the patches no longer apply to the folded
       sources, and the used-spare list would exempt 14
       spares from the tie rules
H4     The latency baseline mixed two measures: 401.8 ps  minor     The target is set on sign-off's mean, from       Sign-off's clock figures; the views check; the
       is the timing views' mean, sign-off's is 418.7               418.7 ps to at most 360 ps; the integration      integration notes, section 4
       ps, and the 492.8 ps latest sink carries the late            notes and timing views give the new latency as
       derate. A cut of 40 ps or more also changes what             a change from release 1.4, with what the top
       the top balances to (in the sign-off command's               must do
       notes, a top balanced to a latency 40 ps off
       missed hold by 27 ps)
H5     The 625 ps grade's binding path runs from          minor     Both gates are fed from one branch, and the      Sign-off's worst paths at 625 ps; the pair's
       ``sum_x`` to ``snapshot_x`` between two                      pair's common-path credit is reported before     path report
       clustering gates (+3.34 ps), which no port budget            and after
       touches, so lower port derates gain nothing there
H6     The trunk had taps for the west, notch and east    minor     A south-edge tap at the ``clk`` pin for those    Port register arrivals by tap in the project's
       ports only, but the chain ends that set release              port leaves                                      clock check
       1.3's worst port offset (+24.4 ps), the
       ``scan_in`` heads and the ``rst_n`` and
       ``test_mode`` registers stand behind south-edge
       pins
H7     With release 1.4's bench locked, a rebuild of an   minor     Older releases are rebuilt in a clone of their   The README, Rebuilding a release
       older release's commit in the working checkout               own commit, where the current lock does not
       fails the lock check                                         apply
=====  =================================================  ========  ===============================================  ==============================================

The review eased no requirement.

14. Release 1.5 coverage status
===============================

The covering tests and runs of section 13 stand as given below, on the
release layout of commit 6b418fc (sign-off 09), the density pair of the
ports 03 record, and the release layout with the close stage, commit
2e988bc (sign-off 10), whose clock cells are those of 6b418fc: sign-off 10
read the same mean arrival (353.1 ps at SS, 224.7 ps at FF) and port
registers within 9.9 ps of it.

=====  =========================================================================
No.    Result
=====  =========================================================================
H1     Run, partly met. Between densities 0.60 and 0.62 sign-off's mean at SS
       moved by 1.9 ps, and 0.3 ps at FF, against at most 3 ps. Each port
       register's own arrival moved by -7.4 to +10.3 ps at SS, 54% of them
       within 3 ps, so the 3 ps target is missed, and the worst input setup of
       the hint and patch interfaces moved by 4.9 and 8.4 ps, inside 10 ps,
       while the single inputs ``preq_ready`` and ``result_tready`` moved by
       10.6 and 16.2 ps, over it (ports 03 record)
H2     Run. The clock check reports every register's arrival by region and gated
       group at SS and FF on the release layout (clock 02 record); the regions'
       means lie within 4.5 ps of each other at SS. The clock group's power is
       11.33 mW against a cap of 9.6 mW, over it
H3     Covered. Both configurations judged ``build/flow`` and the plain sources
       without a frozen table, patches or base and mask steps (sign-off 09), the
       spare check passed with every spare tied, and release 1.5's checksums
       were written by ``make base-checksums`` from the release build with
       the close stage and committed in 2e988bc (``eco/base_release15_*``)
H4     Covered. Sign-off's mean fell from 418.7 to 353.1 ps at SS and from 228.3
       to 224.7 ps at FF; the integration notes give the change and what the top
       must do, and the views carry the new latency
H5     Run. The cluster sums' gates and the snapshot gate share one clock net.
       The path from ``sum_x`` to ``snapshot_x`` at 625 ps had 33.83 ps of
       common-path credit and +3.34 ps of slack in release 1.4, and has 33.95 ps
       of credit and +15.5 ps of slack in release 1.5 (``make gate-pair-report
       GRADE=1600``)
H6     Run. The south-edge tap at the ``clk`` pin feeds the registers of the
       pin's channel and the reset synchronizer; the chain ends, ``rst_n`` and
       ``test_mode`` registers (the clock check's south-edge group) stand -5.9
       to +5.0 ps at SS and -6.4 to +9.3 ps at FF from the mean
H7     Covered by the README, Rebuilding a release, whose steps rebuild every
       release from 1.5 to 1.0 in a fresh clone of its own commit, away from the
       locked copies of the working checkout
=====  =========================================================================

15. Findings on release 1.5's RTL and documents
===============================================

Release 1.5's RTL and documents were checked against the interface
specification by running its legal modes and by measuring its stated cycle
figures at the ports. The findings are listed in the table below.

=====  =================================================  ========  ===============================================  ==============================================
No.    Failing case                                       Severity  Fix                                              Test or run
=====  =================================================  ========  ===============================================  ==============================================
K1     Scan shift (``scan_en`` and ``test_mode`` high)    serious   Each unit's reset flags are cleared while its    The unit benches shift at random points in
       opens every gate, and the RTL's assertions fired             ``test_enable`` is high and the top's while      mid-job, then reset and check a job in full;
       in it: ``gate_closed_when_idle`` in all eight                ``scan_en`` is high, so the assertions stand     the divider bench fails on the old RTL by
       dividers at the first shift edge, ``job_held``               down in shift and start again after the next     ``gate_closed_when_idle``; synthesis equal
       and ``radix_four_step`` in shift, and                        reset; every property is unchanged               byte for byte and the layout equal to release
       ``job_done_shown`` after it, because the flags                                                                1.5's (bench 06 record)
       that start the assertions stayed set through the
       shift
K2     The documents gave a search time of 60 cycles      minor     Search time 52 + 8 + 1 = 61 cycles; one latency  Port traces of the bench runs and the latency
       (61 as built), two definitions of the cache                  definition in the integration notes with its     sweep at both lane counts (bench 07 record)
       latency 32 cycles apart with figures under                   measured figures; the first request's edge
       neither, request timing from an internal point               after beat 63; the request port's rules, when
       only, no transfer rule for the request port, no              ``test_mode`` may change, 80 requests
       rule for changing ``test_mode``, no bound on                 outstanding and the mode decision's reset
       outstanding requests, and no reset rule for the              stated; the cross-reference corrected
       mode decision, and cited the wrong section for
       the schedule
K3     The documents gave the interval beyond the         minor     The integration notes give the band at L = 4,    Long stream runs at 425 latencies at each lane
       full-rate cache latency as one cycle a block for             up to 3 cycles in 16 blocks above the rule, and  count, checked against the notes' statement
       every 16 cycles of excess, with the wait in one              that the wait can be spread over up to four      (``make latency-stream``, bench 08 record)
       interval after every 16th block; at L = 4 from               intervals in 16 blocks (five at L = 2) within
       769 to 786 cycles the mean is up to 3 cycles in              22 cycles of the full-rate figure
       16 blocks above that, and within 22 cycles of
       the full-rate figure the wait is spread over
       several intervals
=====  =================================================  ========  ===============================================  ==============================================
