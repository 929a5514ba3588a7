.. ===========================================================================
.. views01_handoff.rst : hand-off views of flow 14 read and checked
.. ===========================================================================

=========================================
Views 01: hand-off views of flow 14
=========================================

1. Run
======

The views were written by ``make views`` from ``build/flow/6_final.odb`` of
flow 14, the layout of the whole sign-off run 02 (the DEF's SHA-256 begins
``e437e760``, as in that run's inputs). Each view was then read as the SoC
integration reads it: the abstract and the constraints by ``make
check-views``, the netlist and SPEF by OpenSTA 3.1.0 with the committed
constraints (``make time-views``), and the abstract once more by OpenROAD
26Q2 and by the block's router. The figures below come from this run.

2. Abstract
===========

The router's abstract writer closes the notch on every layer it finds in the
block, M8, M9 and Pad included, so the first abstract had 239 obstructions
in the notch. It also grows every wire into the obstructions, the pins' own
wires too, which left 968 of the 1,016 signal pins under an obstruction on
their own layer (all but the 48 unread depth bits). The abstract is now cut
by ``scripts/abstract_outline.py``: obstructions are clipped to the L
outline, each signal pin gets its way in from its edge cut free, one
spacing wider on each side, the implant and base layers are left out, and
the outline is given as an OVERLAP polygon. The abstract before and after is
compared in the table below.

=====================================  ================  ================
Figure                                 Writer's output   Committed view
=====================================  ================  ================
Size                                   3,670,435 bytes   955,753 bytes
Obstructions                           85,359            18,519
Obstructions in the notch              239               0
Layers above M7 with a shape           M8, M9, Pad       none
Signal pins under an obstruction       968               0
OVERLAP shape                          none              L polygon
=====================================  ================  ================

The 589 ``preq_*`` and ``patch_*`` pins stand 0.096 um inside the notch
edges in the abstract. The way from each to its edge is free of obstruction
on its layer (M4 on the notch's west edge, M5 on its south edge). Every
other pin lies on its edge, on M4 on the west and east edges and M5 on the
south edge, and the supply pins VDD and VSS are M7 straps only.

The kit's technology LEF leaves the OVERLAP layer commented out. Read with
it, OpenROAD warned ``ODB-0176 error: undefined layer (OVERLAP) referenced``
and kept no obstruction of the macro at all, while the block's router kept
every obstruction but the OVERLAP shape. With a run-time copy of the
technology LEF that defines the layer, both read 18,519 obstructions. The
top must therefore read such a copy, as ``views/README.rst`` says.

3. Timing views
===============

Each corner was written in a session of its own, from the functional
constraints without the driving cell and with the flow's SPEF. Both views
hold the 1,016 ports. Every input has setup and hold arcs to ``clk`` except
``scan_en`` and ``test_mode``, which the mode holds at 0, and the 48 unread
depth bits of the ``[[allow]]`` list. Every output has an early and a late
clock-to-output arc. The clock pin's figures at a 20 ps slew are given in
the table below.

=====================================  ============  ============
Figure                                 Slow view     Fast view
=====================================  ============  ============
Mean clock arrival at the registers    426.7 ps      226.4 ps
Clock tree path, earliest sink         272.5 ps      149.0 ps
Clock tree path, latest sink           481.3 ps      255.4 ps
=====================================  ============  ============

The mean arrival is what the port budgets count from and what the top
balances to. It is written into each view's header, since the clock tree
path arcs give the earliest sink (an SRAM, clocked ahead by the planned
offset) and the latest one.

The clock-to-output arcs are written without the SDC's derates (the slow
view gives 560.5 ps to ``result_tdata[5]`` at 4 fF, the block's own late
arrival is 560.6 ps without derates and 588.6 ps with them), while the
setup and hold arcs hold them. A top that derates the macro's delays by 5%
as any cell's therefore times the outputs as the block does.

The check reads each arc at a 20 ps slew and a 4 fF load, derates the
clock-to-output arcs, and counts the budgets of ``constraints/func.sdc``
from the mean arrival, late (1.05) in setup checks and early (0.95) in hold
checks, as the timer counts a delay given from a reference pin, with the
SDC's 20 ps and 8 ps uncertainty. The least margins were::

    liberty_slow: input setup +33.7 (patch_tdata[138]), input hold +16.8 (scan_in[14]),
                  output setup +48.9 (scan_out[15]), output hold +86.5 (preq_data[18])
    liberty_fast: input setup +166.9 (preq_ready), input hold +14.4 (hint_tdata[58]),
                  output setup +210.6 (patch_tready), output hold +45.3 (result_tdata[109])

Some arcs were compared with the port slacks of sign-off run 02
(``timing/func/SS`` and ``FF``, the least slack of any path that starts or
ends at the port), as the table below gives them in ps. The table was
printed by ``scripts/check_views.py`` with the arguments of ``make
check-views`` and ``--compare build/signoff/bluebottle_mcf/timing/func`` (the folder of that run)
``--ports`` followed by the ports.

====================  ======  ======  ==========  ==========
Port                  Corner  Check   Sign-off    Liberty
====================  ======  ======  ==========  ==========
``hint_tdata[0]``     slow    setup   +106.7      +123.2
``patch_tdata[95]``   slow    setup   +14.1       +35.4
``preq_ready``        slow    setup   +21.1       +40.9
``preq_ready``        slow    hold    +30.8       +34.2
``hint_tready``       slow    setup   +111.5      +93.5
``patch_tready``      slow    setup   +153.8      +130.5
``result_tdata[5]``   slow    setup   +258.8      +239.9
``result_tdata[5]``   slow    hold    +97.4       +97.2
``preq_ready``        fast    hold    +15.8       +19.6
``patch_tdata[95]``   fast    hold    +32.3       +36.7
``preq_valid``        fast    hold    +55.8       +55.7
``result_tdata[5]``   fast    hold    +45.7       +47.2
====================  ======  ======  ==========  ==========

Hold agrees within 12 ps on inputs and 3 ps on outputs. In setup the inputs
read 7 to 21 ps better in the views and the outputs 12 to 23 ps worse.
Sign-off counts the budgets from its reference register's own late arrival,
466.6 ps behind the clock pin at SS (478.9 ps from the source through the
BUFx2 driving cell that it puts on ``clk``), where the view's derated mean
gives 448.0 ps. The later reference costs the inputs and credits the outputs
about 19 ps, and the driving cells that sign-off counts at the inputs make
up most of the rest.

4. Constraints
==============

``write_sdc`` gave 2,274 lines that listed every port, named the router in
their header and dropped the 10% derates on the SRAM macros' library cells.
The view is now written from ``constraints/func.sdc`` itself, with the
helper that finds the mean arrival replaced by the register it chose with
both corners loaded, ``u_sched.g_entry[11].entry_q[68]$_DFF_P_/CLK``. Sign-off
chose ``u_luma_queue.source_rows_q[476]$_DFF_P_/CLK`` at SS alone. The file
has 80 lines, and the check found 1,015 ports with their budgets (270 ps on
``hint_*``, ``result_*``, reset and scan ports, 340 ps on ``preq_*`` and
``patch_*``, minimum 0) and every derate of ``func.sdc``.

5. Netlist and parasitics
=========================

The netlist's 183,986 instances are the DEF's 183,986 components with the
same cells, and the SPEF's 87,959 nets and 80,774 instances all carry
netlist names. OpenSTA timed them once at the slow corner::

    Found 1125 unannotated drivers.
    views slow: setup WNS 10.6 ps, hold WNS 23.3 ps, setup TNS 0.0 ps

The unannotated drivers are 1,088 unread SRAM read-data bits and 37 cell
outputs that drive no pin. The worst setup path runs from ``patch_tdata[288]``
to ``u_patch_in.beat_data_q[288]``. The slacks are compared in the table
below.

=========================  ===========  ===========  ===========
Slack at SS                Views, sta   Flow finish  Sign-off 02
=========================  ===========  ===========  ===========
Setup                      +10.6 ps     +9.9 ps      +13.7 ps
Hold                       +23.3 ps     +23.3 ps     +23.4 ps
=========================  ===========  ===========  ===========

The views and the flow's final report share the flow's SPEF, so they agree
within 1 ps. Sign-off extracts its own parasitics.

6. Checks and faults
====================

``signoff run signoff/bluebottle_mcf.toml --only rebuilt,faults --out
build/so_views -D flow=build/flow`` gave::

    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  faults       5 of 5 items passed, 20 s

The two new faults printed ``check_views: FAIL lef: 1 (1 obstructions on M4
in the notch)`` and ``check_views: FAIL liberty_fast: 1 (1 ports without
their arcs (hint_tlast))``. The check was also run once on each of the bad
copies in the table below, and failed on each.

==========================================  ================================================
Damage                                      Message
==========================================  ================================================
notch pin moved 0.1 um further in           ``lef: 1 (patch_tdata[0] 0.196 um inside the notch edge)``
OVERLAP shape removed                       ``lef: 1 (no OVERLAP shape)``
obstruction on M8                           ``lef: 1 (obstruction on M8)``
slow view's mean arrival set to 480 ps      ``liberty_slow: 1 (input setup 22.3 ps over its budget at patch_tdata[138])``
patch budget 300 ps in the SDC              ``sdc: 522 (patch_tlast budget 300.0/0.0, not 340/0)``
SPEF instance renamed                       ``spef: 1 (1 instances not in the netlist (...))``
==========================================  ================================================

7. Not checked
==============

The GDS is not read by ``check-views``, since sign-off's DRC and LVS read
it. The Liberty margins rest on the flow's SPEF and on the SRAMs' typical
views, so they are estimates. The notch pins' 0.096 um stays open in
signoff/pending (``check_floorplan``), and ``check-views`` allows exactly
that much until it is closed. The committed views are those of flow 14.
When the layout is rebuilt, ``make views`` and ``make update-views`` renew
them from the run that is signed off, and the rebuilt check fails until
they do.
