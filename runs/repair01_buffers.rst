===========================================
Repair 01: setup-repair buffers and causes
===========================================

1. Run
======

The release 1.0 layout (flow 22, commit 4b0b8c0, rebuilt from an empty
``build/`` at commit 2092bc1 with four threads) holds 10,053 buffers and
inverters that setup repair named ``rebuffer<n>``: 4,726 buffers, 5,322
inverters and 5 CKINVDCx20, 780.2 um2 in all. The 10,048 buffers and
inverters of the sign-off power table are these less the CKINVDCx20. Seven
delay cells carry the same name but come from hold repair, and they are
counted with the hold cells. The four-thread rebuild gives the same
``6_final.def`` as the release build, so its figures are those of flow 22.

``make repair-breakdown`` (``mk/repair.mk``) runs
``scripts/repair_breakdown.tcl`` in the router on ``6_final.odb`` with its
extraction, and writes ``repair_breakdown.txt``, ``repair_trees.csv`` and
``repair_cells.csv`` into ``build/flow/repair/``. It fails on a missing
stage DEF, on a component line that it can't parse, on a component count
that differs from the section's header, and on a database cell that the
finished DEF lacks. Both faults were planted once: a missing
``4_groute.def`` and a component of ``3_cts.def`` cut over two lines each
ended the run with exit status 1 and the message below.

.. code-block:: text

   repair_breakdown: no DEF build/flow/4_groute.def
   repair_breakdown: .../3_cts.def line 54502 not parsed:     - rebuffer100 BUFx4_ASAP7_75t_R

2. Method
=========

A cell was made by the first stage whose DEF, and every later one, lists
it. A tree is the set of repair cells below one original net, found by
walking up from each cell through other repair cells. Its source is the
driver behind any hold cells and port buffers in front of it. Its fan-out
counts every input pin and port past the tree. Its unit and the family it
serves (a register bus or macro with the indices dropped) are those of the
registers and macros among its loads, scan pins left out, or of those
reached through up to six levels of logic.

Power is read at the typical corner from the router's power engine. The
register outputs, SRAM read data and input ports take their toggle rates
from an RTL run of the workload test (seed 2, 3,422 cycles), which
``tests/trace/activity_dump.sv`` traces, and the logic between them takes
propagated rates. The whole design then reads 200.5 mW against 200.6 mW in
sign-off 04, and the repair cells 11.6 mW against 10.7 mW. Every power
figure below is this estimate. It rests on typical SRAM views and on
propagated rather than simulated logic activity.

Each tree gets the first class that fits it.

.. list-table::
   :header-rows: 1

   * - Class
     - Rule
   * - port
     - source is an input port
   * - seeds
     - source is a seed or held seed register, or the tree serves the
       seed lane copies
   * - patch lanes
     - source is a patch alignment register, or the tree serves the SAD
       lane-input registers
   * - notch corner
     - driver and loads reach more than 5 um into both arms of the L, past
       the notch's inner corner at (206.4, 87.2) um
   * - SRAM pins
     - serves SRAM pins
   * - long wire
     - half perimeter of driver and loads over 100 um
   * - weak driver
     - driver of size x1 or smaller
   * - other
     - the rest

3. Breakdown
============

The stages made the cells that stand in the routed layout as follows. No
detailed-route repair round added one: the round on the extraction only
resized, and the port-skew round repairs hold alone.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Area (um2)
   * - placement
     - 6,871
     - 527.7
   * - clock tree
     - 1,488
     - 117.2
   * - global route
     - 1,694
     - 135.2
   * - detailed route
     - 0
     - 0

Of the placement cells, setup repair after legal placement inserted 888
(RSZ-0040). The rest, about 6,000, are the timing-driven global placer's
own buffering, which it keeps by default (``GPL-1013 Total timing-driven
delta area: 765.44 (+7.03%)``).

The classes hold the cells and power below.

.. list-table::
   :header-rows: 1

   * - Class
     - Trees
     - Cells
     - Area (um2)
     - Power (uW)
     - Placement
     - Clock tree
     - Global route
   * - port
     - 44
     - 1,126
     - 102.6
     - 50
     - 1,042
     - 82
     - 2
   * - seeds
     - 415
     - 628
     - 46.3
     - 97
     - 324
     - 232
     - 72
   * - patch lanes
     - 896
     - 1,747
     - 110.2
     - 1,598
     - 1,368
     - 41
     - 338
   * - notch corner
     - 430
     - 1,299
     - 114.8
     - 3,716
     - 973
     - 205
     - 121
   * - SRAM pins
     - 367
     - 760
     - 66.7
     - 3,387
     - 566
     - 89
     - 105
   * - long wire
     - 280
     - 1,327
     - 117.9
     - 637
     - 928
     - 192
     - 207
   * - weak driver
     - 1,500
     - 2,104
     - 144.6
     - 1,680
     - 1,100
     - 440
     - 564
   * - other
     - 482
     - 1,062
     - 77.0
     - 443
     - 570
     - 207
     - 285

By the unit served, the clustering engine holds 4,285 cells (2.22 mW), the
SAD array 1,962 (2.01 mW), the patch store 1,556 (5.15 mW), the scheduler
1,065 (0.13 mW), the luma queue 294 (1.93 mW) and the other units and the
scan enable 891 (0.16 mW).

The largest groups by source and served family are these.

.. list-table::
   :header-rows: 1

   * - Source
     - Serves
     - Trees
     - Cells
     - Power (uW)
   * - ``u_patch_store`` alignment registers ``align_q``
     - SAD lane inputs ``patch_lane_q``
     - 834
     - 1,636
     - 1,528
   * - ``u_patch_in.write_data_q``, and its inverters
     - patch bank data pins
     - 596
     - 1,260
     - 4,887
   * - ``scan_en``
     - scan enables
     - 2
     - 1,067
     - 0.2
   * - ``u_hint_in.pixel_beat[0]``
     - luma bank write mask
     - 1
     - 98
     - 1,059
   * - ``u_hint_in.pixel_data``
     - luma bank data, pass-1 delay line
     - 113
     - 304
     - 762
   * - logic of the scheduler
     - request entries ``entry_q``, ``job_entry_q``, ``stage_mean_q``
     - 265
     - 810
     - 104
   * - seeds and quotients
     - distance units, seed lane copies
     - 321
     - 488
     - 83

The tree's slack with its buffers in place, at the slow corner, is large
for most of them.

.. list-table::
   :header-rows: 1

   * - Setup slack (ps)
     - Trees
     - Cells
     - Power (uW)
   * - below 10
     - 5
     - 38
     - 6
   * - 10 to 40
     - 194
     - 594
     - 476
   * - 40 to 100
     - 1,730
     - 3,774
     - 4,635
   * - 100 and over
     - 2,485
     - 5,647
     - 6,491

Of the 11.6 mW, the cells' internal power is 1.5 mW. The rest charges the
wires and pins that they drive, which any driver of the same wires would
charge. Removing buffers therefore gains at most their internal power and
input pins, and a larger gain needs shorter wires or fewer toggles.

4. Causes
=========

Placement under ideal clocks made two thirds of the cells. The placer's own
buffering runs at rough places, before the tree's real skew and the 45 to
90 ps SRAM clock lead exist, and its cells stay through every later repair,
which only adds. In the routed layout 5,647 cells sit on trees with 100 ps
or more of setup slack.

Registers cannot grow. ``SDF*`` is a don't-use pattern, so the repairs
never size a scan flop, and 15,914 of the 15,966 registers stay SDFHx1.
Trees driven by an x1 register hold 4,830 cells and 7.7 mW, and most start
with a buffer beside the flop (``rebuffer15684`` on ``align_q[117]``,
``rebuffer9566`` on ``write_data_q[497]``).

The patch write data crosses the notch's corner. Each bit of
``u_patch_in.write_data_q`` drives four bank pins, two in set 0 along the
north arm (y = 111 um) and two in set 1 along the south edge (y = 1 um),
with a median half perimeter of 188 um. Both sets' wires toggle on every
write (0.32 toggles per cycle), although only one set is written. The
path through ``rebuffer9566`` runs from the flop at (197, 152) um through a
buffer and three inverters, the last two at (185, 80) and (184, 16) um, to
``wd_in[241]`` of bank ``g_set[1].g_bank[3]`` at (273, 1) um, and keeps
93.6 ps of slack.

The patch rows reach the SAD lane inputs from both arms. The alignment
registers stand in their banks' slices, and the rotation and set select
muxes stand at the lane-input tiers below the corner, so every row bit
crosses up to 180 um (``align_q[117]`` at (64, 140) um to
``patch_lane_q[117]`` of lane 2 at (229, 65) um through a buffer and four
inverters, with 142 ps of slack). Sizing the registers did not shorten these (section 5).

The luma write mask is one register. The luma queue writes a beat's 32
bits into one half of a 64-bit word, with the data copied to both halves
and ``write_beat[0]`` choosing the half through the write mask.
``u_hint_in.pixel_beat[0]`` toggles on 90% of the cycles and drives 524
pins, the 512 ``wmask_in`` pins of the eight luma banks among them,
through 98 cells in 11 levels (89 ps of slack on ``wmask_in[63]`` of
bank 1). The tree's 1.06 mW is almost all pins and wires.

``scan_en`` drives 16,006 pins through 1,067 cells with over 3.5 ns of
slack, so these cells answer the slew and fan-out limits, not setup. They
draw nothing in functional mode.

The seeds change about once in 140 cycles (0.007 toggles per cycle). Their
488 cells to the distance units and lane copies draw 83 uW, so the seed
fan-out is a count and no power cause.

5. Trials
=========

Two settings were each run once through ``make final THREADS=4`` from the
release netlist, which synthesis rebuilt bit for bit, and the breakdown
was run on each.

In trial a, the global placer keeps none of its own buffering
(``global_placement ... -keep_resize_below_overflow 0``, both calls in
``flow/place.tcl``). In trial b, the repairs may size the rising-edge scan
flops (``SDFL*`` in place of ``SDF*`` in the don't-use list of
``flow/libraries.tcl``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Trial a
     - Trial b
   * - Setup-repair cells
     - 10,053
     - 4,752
     - 7,822
   * - Their power (mW)
     - 11.61
     - 7.70
     - 10.44
   * - Electrical repair buffers
     - 114
     - 1,776
     - 130
   * - Hold cells
     - 6,298
     - 9,128
     - 7,208
   * - Synthesis buffers and inverters
     - 12,146
     - 12,839
     - 12,575
   * - Registers above x1
     - 50
     - 50
     - 1,354
   * - Design power, typical (mW)
     - 200.54
     - 197.82
     - 196.66
   * - Setup WNS, slow (ps)
     - +3.93
     - -0.71
     - -0.77
   * - Setup TNS, slow (ps)
     - 0
     - -2.18
     - -2.11
   * - Hold WNS, fast (ps)
     - +8.52
     - +8.40
     - +7.27
   * - Hold WNS, slow (ps)
     - +22.83
     - +23.04
     - +18.33
   * - Area (um2)
     - 29,864
     - 29,727
     - 29,531

Both trials miss setup in the flow's own report, on port input paths that
their settings do not touch directly.

.. code-block:: text

   trial a  Startpoint: preq_ready         Endpoint: u_sched.stage_mean_q[30]$_DFFE_PP_        -0.71
   trial b  Startpoint: patch_tdata[174]   Endpoint: u_patch_in.beat_data_q[174]$_DFF_P_      -0.77

Trial a removed 5,301 setup cells, but 4,492 cells came back as electrical
repair buffers and hold cells, among them 2,566 more hold buffers, most likely on scan links between flops
that now stand elsewhere, which were not traced. It saves 2.7 mW. Trial b
sized 1,304 registers up, took 2,231 setup cells away from the weak-driver,
seed, long-wire and other classes but almost none from the patch lanes or
the patch write data, and saves 3.9 mW (4.3 mW of logic less, 1.1 mW more
in the registers). Neither setting is committed, since each fails setup.

6. Proposals
============

The figures are expected changes against release 1.0 at the workload.
The RTL items were not tried.

.. list-table::
   :header-rows: 1

   * - Change
     - Cells
     - Power (mW)
     - Risk to timing
   * - Repairs may size the scan flops (trial b), with a setup repair
       round aimed at the patch and request port paths
     - -2,200
     - -3.9 (trial)
     - missed by 0.8 ps on a port path, hold at fast down 1.3 ps
   * - Per-set copies of ``write_data_q`` placed in slices by their set's
       banks, each loaded only when its set is written
     - about -600 of 1,260
     - about -1.5 net (half the 4.5 mW of switching, less 512 flops'
       clock behind the set's gate)
     - new slices and placement, patch port paths
   * - Luma rows written whole every second beat, with the first beat's
       32 bits held, so that ``wmask_in`` is constant
     - -98, and part of the 304 of ``pixel_data``
     - -1.1, and about -1.8 more once the write clocks are gated
       (Bluebottle-MCF architecture plan, section 13, item 1), if ``wclk`` carries half of the
       views' 65.6 mW, since each bank's write share falls from 11% to 5.5%
     - function changes inside the luma queue, whose read and write order
       must be checked again
   * - Global placement keeps none of its own buffering (trial a)
     - -5,300 setup cells, +1,660 electrical, +2,830 hold
     - -2.7 (trial)
     - missed by 0.7 ps on a port path
   * - Seed or ``scan_en`` trees
     - none proposed
     - under 0.1 either way
     - none

The patch lanes keep their buffers: the slices of the requirements fix
both ends of those wires, and a register stage half way would take one of
the two spare cycles of the refine turn-around.

7. Release 1.1
==============

Neither trial was kept, because each missed setup. Release 1.1 keeps the
repair settings of release 1.0. Its sign-off power breakdown (sign-off 05,
flow 26) counts 9,117 setup-repair buffers and inverters drawing 11.02 mW,
against 10,053 cells and 10.68 mW in release 1.0, and 6,373 hold cells
drawing 0.87 mW (6,298 and 0.75 mW). The setup-repair cells fell by 936
with the new clock tree, while their power rose by 0.3 mW. The RTL
proposals of section 6 (per-set copies of the patch write data, whole luma
words every second beat) were not tried, since each changes a unit whose
timing or order would need checking again.

8. Not run
==========

The trials stand in the run table as repair01a and repair01b. Neither
trial was signed off, and no combination of the two settings was
run. The hold cells added by trial a were not traced to their pins. The
power figures are the router's estimate on typical views with propagated
activity, and the sign-off power check was not run on any layout here. The
split of the 6,871 placement cells between the placer and the repair after
it comes from the log's count, since no DEF lies between them. The two
detailed-route rounds write no DEF between them and are read together.
