==============================================
Ports 01: port paths of flows H and V measured
==============================================

1. Runs
=======

Flow H is release 1.2's layout. Flow V is the same flow with the placement
density at 0.62 in place of 0.60 (grade 02 record, section 7), and only its
finished DEF and sign-off's extraction of it were kept, not its database.
``make port-paths`` timed each layout at both grades, one corner a session,
with sign-off's own extraction and the grade's functional constraints:
flow H on ``build/flow/6_final.def`` with sign-off 06's parasitics, flow V
on its DEF with the parasitics of its sign-off runs at 678 and 625 ps.
``make port-paths-compare`` then compared the two runs at each grade. Each
session took 4 to 6 minutes.

Every port's worst slack in the tables equals the endpoint tables of the
same sign-off runs within 0.01 ps, at SS and FF and at both grades, on both
layouts. The whole design's figures also agree with sign-off's, as the
table below shows in ps.

=====================================  ==============  ==============  ==============  ==============
Figure                                 H, 678 ps       H, 625 ps       V, 678 ps       V, 625 ps
=====================================  ==============  ==============  ==============  ==============
Setup, func, SS (tables)               +30.17          +4.17           +41.96          +12.58
Setup, func, SS (sign-off)             +30.17          +4.17           +41.96          +12.58
Hold, func, FF (tables)                +8.05           +8.05           +4.71           +4.71
Hold, func, FF (sign-off)              +8.05           +8.05           +4.71           +4.71
Widest port register at SS (tables)    30.2            30.2            19.8            19.8
=====================================  ==============  ==============  ==============  ==============

The widest port register of flow H, 30.2 ps at SS, is sign-off 06's port
register skew. The worst hold of flow H lies on a scan link, and that of
flow V on ``preq_ready``.

2. Input setup by interface
===========================

The worst setup slack of the input port paths at SS is given in the table
below in ps, with its change from flow H to flow V. The change is the same
at both grades, because the port budgets move with the period in both runs
alike.

=========  ==========  ==========  ==========  ==========  ======  ======  ======  ======  ======  ======
Interface  H, 678 ps   V, 678 ps   H, 625 ps   V, 625 ps   Change  P0      P10     P50     P90     P100
=========  ==========  ==========  ==========  ==========  ======  ======  ======  ======  ======  ======
hint       +62.1       +100.5      +30.1       +68.5       +38.4   -9.4    +8.8    +15.2   +39.8   +93.0
patch      +30.2       +58.1       +4.2        +32.1       +27.9   -23.7   +4.3    +19.9   +37.8   +51.0
preq       +33.9       +42.0       +7.9        +16.0       +8.1    +8.1    +8.1    +8.1    +8.1    +8.1
result     +78.5       +121.4      +46.5       +89.4       +43.0   +43.0   +43.0   +43.0   +43.0   +43.0
=========  ==========  ==========  ==========  ==========  ======  ======  ======  ======  ======  ======

The percentiles are those of the per-port differences (flow V less flow H)
of the 211 used hint inputs and the 522 patch inputs. The 48 hint inputs of
unused depth bits drive nothing and are not timed. Three interfaces move by
more than 10 ps:

.. code-block:: text

   port_paths: FAIL H_1475 keeps 400 hold cells on inputs not needed for +8.1 ps of hold; V_1475 keeps 101 hold cells on inputs not needed for +8.1 ps of hold; hint input setup moved +38.4 ps; patch input setup moved +27.9 ps; result input setup moved +43.0 ps

3. Causes of the swing
======================

An input's setup slack follows its capture register's clock arrival from
the mean and, with the opposite sign, the delay of the hold cells on its
path. The median change of each, from flow H to flow V, is given in the
table below in ps at SS, with the rest (wires and other cells) that
remains of each input's change.

=========  ============  ===================  ======================  ========
Interface  Setup slack   Register arrival     Hold cell delay         Rest
=========  ============  ===================  ======================  ========
hint       +15.2         -16.9                -28.1 (412 to 354)      +4.1
patch      +19.9         -1.0                 -17.6 (1,684 to 1,063)  +2.5
=========  ============  ===================  ======================  ========

The hint registers of flow V stand 17 ps earlier, but their inputs carry
28 ps less in hold cells, so their setup gains 15 ps. The patch registers
barely move, and their setup follows the hold cells (a correlation of 0.90
across the 522 inputs). Both causes that release 1.3 removes are therefore
seen: the port registers' arrival and the hold cells that follow it.

4. Hold cells on the inputs
===========================

A hold cell is needed where, without it, the hold slack at FF through it
falls below +8.1 ps. The count of hold cells (named ``hold*`` or of an HB
master) on the inputs of each interface is given in the table below, with
those that are not needed when taken one at a time and those that can be
taken out together, smallest first. The figures are the same at both
grades.

=========  ===============  ===============  ===============  ===============
Interface  H, all           H, not needed    V, all           V, not needed
                            (together)                        (together)
=========  ===============  ===============  ===============  ===============
hint       412              166 (154)        354              14 (14)
patch      1,684            231 (178)        1,063            87 (59)
preq       4                0 (0)            5                0 (0)
result     4                3 (1)            2                0 (0)
=========  ===============  ===============  ===============  ===============

``patch_tdata[281]``, the worst setup path of flow H, keeps four hold cells
and 27.45 ps of hold at FF. Without its HB1 cell (12.23 ps at FF) the hold
would be +15.2 ps, so that cell is not needed, but after it goes every
other cell is, so the path gains one cell, as the review expected. Its row
of the FF table, one cell a line, gives each cell's delay and the hold
without it:

.. code-block:: text

   input  patch  patch_tdata[281]  u_patch_in.beat_data_q[281]$_DFF_P_  6.87  27.45
     hold:hold21874:HB1xp67_ASAP7_75t_R:12.23:15.22:unneeded
     hold:hold26526:BUFx2_ASAP7_75t_R:12.48:14.97:unneeded
     hold:hold21875:HB2xp67_ASAP7_75t_R:21.97:5.48:needed
     buffer:rebuffer55338:BUFx3_ASAP7_75t_SL:10.22:17.23:unneeded
     hold:hold54100:BUFx4_ASAP7_75t_R:17.36:10.09:unneeded

Other buffers that drive one load on an input path are listed apart and
are not counted as hold cells. They are all setup repair buffers
(``rebuffer*``), 43 on flow H and 40 on flow V, of which 37 and 36 stand on
hint data inputs.

5. Port register arrival
========================

The clock arrival of the port registers, less the mean arrival of all
registers at the same corner, is given in the table below in ps. The mean
arrival is 436.6 ps at SS and 231.7 ps at FF on flow H, and 379.3 and
207.8 ps on flow V.

=========  =========  ==============  ==============  ==============  ==============
Interface  Registers  H, SS           H, FF           V, SS           V, FF
=========  =========  ==============  ==============  ==============  ==============
hint       213        -14.4 to +13.9  -11.2 to +4.5   -19.8 to +12.6  -9.8 to +4.9
patch      524        -13.5 to +10.5  -16.6 to +10.8  -4.7 to +12.3   -4.2 to +4.4
preq       67         -19.5 to +0.2   -1.4 to +3.4    -4.8 to -1.9    -0.6 to +3.1
result     131        -19.3 to +28.0  -1.5 to +22.9   -7.3 to -1.7    -0.6 to +3.7
scan       32         -14.4 to +30.2  -10.4 to +24.9  -15.4 to +14.3  -11.3 to +10.6
All        964, 966   -19.5 to +30.2  -16.6 to +24.9  -19.8 to +14.3  -11.3 to +10.6
=========  =========  ==============  ==============  ==============  ==============

The registers are those behind every data and scan input and ahead of
every output, as the port clock edits take them, so a register counts in
each interface that it serves. Neither layout holds the port registers
within 5 ps of the reference.

6. Checks of the scripts
========================

The merge failed on a fast table cut in mid-row (an unparsed cell), on one
cut at a row's end (no row count), on a run folder without its fast table,
and, with ``--limit 10``, on a copy of flow H's tables whose patch inputs
were given 15 ps more setup slack (patch input setup moved +15.0 ps).
Compared with itself, flow H passed. The session failed at once on an
extraction folder that does not exist:

.. code-block:: text

   port_paths: FAIL slow: cannot read /tmp/hports_bad/no_such_folder/SS.spef

7. Open and unchecked
=====================

Neither run meets the release 1.3 targets, which these layouts predate:
three interfaces move by 28 to 43 ps, both layouts keep hold cells that
are not needed, and the port registers spread over 22 to 50 ps. The
router's own timer could not serve for these tables (tools notes, section
4), so they are timed as sign-off times them, on the finished DEF. Flow V's
database was not kept, which the DEF replaces here. The count of hold cells
that can go together assumes that the cells of an input share one path,
which holds for every input with one endpoint and is short of the truth on
the few that fan out. Flows I and VI, the other pair of grade 02, were not
timed.
