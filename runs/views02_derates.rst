.. ===========================================================================
.. views02_derates.rst : timing views with both derates on every arc
.. ===========================================================================

=====================================================
Views 02: timing views with both derates on every arc
=====================================================

1. Run
======

The views were rewritten from flow H's routed database (release 1.2, commit
317e69c), one corner a session, by ``make liberty`` on 4 threads, and
checked by ``make check-views`` under both grades. No layout stage was run.
The writer was first studied in sessions of the same database, each loading
one corner, the SPEF of the flow and ``constraints/func.sdc`` without the
driving cell. Arcs were read at a 0 ps clock and data slew and a 4 fF load
beyond the block's own net, which is where such a session times, and
compared with the same session's paths.

2. What the writer does
=======================

The setup and hold arcs hold the session's derates on both sides. The
clock-to-output and clock tree path arcs hold none, whatever derates the
session sets. A few ports are given in the table below, in ps, with the
session's own figure under both derates and with every derate removed.

================================  =====  ======  =======  =========  ===========
Arc                               View   Writer  Both     No         Writer less
                                                 derates  derate     both
================================  =====  ======  =======  =========  ===========
``hint_tdata[0]`` setup, rise     slow   -217.6  -217.6   -244.8     0.0
``hint_tdata[0]`` hold, fall      slow   318.0   318.0    288.9      0.0
``preq_ready`` hold, fall         fast   187.1   187.1    172.6      0.0
``scan_in[0]`` setup, rise        fast   -101.0  -101.0   -116.5     0.0
``result_tdata[5]`` max, fall     slow   684.3   718.2    684.0      -33.9
``result_tdata[5]`` min, rise     slow   648.0   616.1    648.5      +31.9
``preq_valid`` max, fall          fast   305.6   320.7    305.4      -15.0
``scan_out[15]`` min, rise        fast   357.3   339.7    357.6      +17.6
Clock tree, earliest, rise        slow   274.5   260.8    274.5      +13.7
Clock tree, latest, rise          slow   457.4   480.3    457.4      -22.9
================================  =====  ======  =======  =========  ===========

Rise and fall edges alike, every setup and hold arc of the seven inputs
read (``hint_tdata[0]``, ``hint_tlast``, ``preq_ready``, ``patch_tdata[281]``,
``patch_tvalid``, ``result_tready``, ``scan_in[0]``) equals the late data
less the early clock plus the setup time, or the late clock plus the hold
time less the early data, within 0.23 ps at both corners. The six outputs
read (``hint_tready``, ``preq_valid``, ``preq_data[18]``, ``patch_tready``,
``result_tdata[5]``, ``scan_out[15]``) lie within 0.55 ps of the delays
without derates, which is 27 to 34 ps below the late arrival and 26 to 32
ps above the early one at SS, and 14 to 19 ps and 14 to 18 ps at FF. The
minimum period and pulse width checks of ``clk`` hold the derates (623.2 ps
against 586.5 ps at SS). Neither view is derated on one side alone.

Before this run the integration notes asked the top to derate the macro's
output delays itself. A top that does so with ``set_timing_derate`` on the
instance also scales the block's check arcs when it derates cell checks. In
OpenSTA 3.1.0, with a top of the macro and one port on each side, a top
derate of 5% on cell delays and checks gave ``hint_tdata[0]`` a hold arc of
304.9 ps where the block's is 321.0 ps.

3. Fix
======

``flow/timing_view.tcl`` keeps the writer and its session, then times every
output's early and late arrival and the earliest and latest clock sink
twice, with the derates and after ``unset_timing_derate``. Each
clock-to-output and clock tree path table is scaled by its port's ratio of
the two, the late arc by the late one and the early arc by the early one.
All 213 outputs gave 1.050 and 0.950 to within 0.000001 at both corners,
because every cell and net on those paths takes the same 5%. The setup and
hold tables are left as written. The views were read again by OpenSTA
3.1.0 and by Yosys 0.69 (``read_liberty -lib``) without a message. Timed
with propagated clocks in a top with no derate of its own on the instance,
``scan_out[3]`` arrived at 693.9 ps (late) and 594.1 ps (early) at SS, and
the block's own session gives 694.0 ps and 594.6 ps.

4. Check
========

``flow/view_arcs.tcl`` writes ``bluebottle_mcf_slow_arcs.tsv`` and
``bluebottle_mcf_fast_arcs.tsv`` beside the views, as part of ``make
liberty``. It times the routed database apart from the writer, with
``constraints/func.sdc`` and both its derates, a 20 ps slew on every input
and 4 fF on every output, no uncertainty, and port delays counted from the
clock edge at ``clk``. Each input's setup and hold arc is read from its
slack and each output's arcs from its arrivals. ``make check-views`` reads
every arc of each view at the same point (the output load plus the pin's
own capacitance, which is how the view's load axis counts) and fails where
one differs from the table by more than 2.0 ps, where the table and the
view do not hold the same arcs, or where a table is missing or unread. The
largest differences of flow H's new views, view less table, are given in
ps in the table below. Each view holds 1,503 setup, 1,503 hold, 426
clock-to-output max, 426 clock-to-output min and 4 clock tree arcs.

=====================  ================================  ================================
Arc                    Slow view                         Fast view
=====================  ================================  ================================
Setup                  -1.6 (``scan_in[12]``, rise)      -1.6 (``scan_in[12]``, fall)
Hold                   +0.2 (``result_tready``, rise)    +0.1 (``result_tready``, rise)
Clock-to-output max    +0.6 (``scan_out[13]``, fall)     +0.4 (``scan_out[1]``, fall)
Clock-to-output min    -0.8 (``scan_out[14]``, rise)     -0.3 (``scan_out[15]``, fall)
Clock tree             0.0                               0.0
=====================  ================================  ================================

The setup differences come from the writer's tables, which add the effects
of the clock and the data slew as if they were apart. At 0 ps on both they
equal the session's figures. The check gave this line under both grades::

    check_views: PASS lef, abstract against its table, liberty fast and slow with every arc within 2.0 ps of the layout's, sdc, netlist and spef

The check was run on the bad inputs in the table below and failed on each.
The second column gives the first fault that its FAIL line named, and the
third the largest difference of that view.

==============================================  ==============================================  ========
Input                                           First fault                                     Largest
==============================================  ==============================================  ========
Fast view, late clock-to-output arcs derated    426 of 426 clock-to-output max arcs off         -38.1 ps
early (the new fault)
Views of release 1.2 as committed               426 of 426 clock-to-output max arcs off,        -35.3 ps
                                                each view
Fast view written with the early derate alone   1503 of 1503 setup arcs off (hold -12.2 ps)     -18.9 ps
Slow view written with the late derate alone    1503 of 1503 setup arcs off                     +33.6 ps
Slow arcs table missing                         table unread (No such file or directory)
One table line damaged                          line 5 unread
==============================================  ==============================================  ========

The new fault in both sign-off configurations prints::

    check_views: FAIL liberty_fast: 1 (426 of 426 clock-to-output max arcs off the layout's by more than 2.0 ps)

The three faults of the views check that stood before still print their
own lines. The arcs script stops where the port delays would count from a
register, as they do once the tree is marked built.

5. Arcs against the committed views
===================================

The committed views are flow H's, written before this change. Read at the
check's point, the arcs moved as the table below gives, in ps. The setup,
hold, minimum period and pulse width arcs and every transition table are
unchanged.

=====================  ============================  ============================
Arc                    Slow view, largest move       Fast view, largest move
=====================  ============================  ============================
Clock-to-output max    +35.5 (``scan_out[10]``)      +19.2 (``scan_out[14]``)
Clock-to-output min    -33.9 (``scan_out[10]``)      -18.5 (``scan_out[14]``)
Clock tree, latest     +23.7                         +13.3
Clock tree, earliest   -14.1                         -7.5
=====================  ============================  ============================

The views check's least output margins moved by at most 2.1 ps, because it
now reads the load as the view defines it and takes no derate of its own
(slow output setup +85.1 to +83.8 ps at 678 ps).

6. Not checked
==============

The committed views are not renewed here, so the rebuilt check of sign-off
fails on the two Liberty files until ``make update-views`` copies them from
the release build. The clock tree figures of the integration notes,
section 4, come from the old views. Read as the views check reads them
(rising edge, 20 ps slew), they become 267.8 and 488.0 ps (slow) and 141.9
and 269.8 ps (fast), against 281.9 and 464.8 ps and 149.4 and 257.0 ps
before. The mean arrival is unchanged (419.24 and 223.08 ps). The tables
rest on the flow's SPEF, not on sign-off's extraction, and on the SRAMs'
typical views, so they are estimates. The timer reaches no check and no
output from the falling edge of ``rst_n``, so neither the view nor the table
holds an arc for it. The faults were planted by hand in a copy of the project and
its views, and sign-off's faults check was not run.
