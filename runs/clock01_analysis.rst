=====================================================
Clock 01: the clock tree of release 1.4, by part
=====================================================

1. Runs
=======

Release 1.4's clock tree is the tree builder's own H-shaped tree, with the
gated branches, the SRAM clock buffers and the port leaves added after it by
``flow/gate_balance.tcl``, ``flow/sram_clocks.tcl`` and
``flow/port_clocks.tcl``. This record splits every clock arrival of that
tree into its parts, as the first step toward the planned tree of release
1.5, and derives a latency budget for that tree.

Two layouts were read. Each was timed by ``flow/clock_arrivals.tcl`` in one
timer session a corner, on sign-off's own extraction and with the
``constraints/func.sdc`` of commit 8a0792a, and summed by
``scripts/clock_check.py``. The runs are listed in the table below.

=====  ===============================================  ==========================================
Run    Layout                                           Extraction
=====  ===============================================  ==========================================
R14    Release 1.4, ``build/eco/6_final.def`` of the    Sign-off 08, ``parasitics/SS.spef`` and
       release build of 8a0792a (placement density      ``FF.spef`` of ``bluebottle_mcf``
       0.60, flow J12 with ECO 01)
D62    Commit 8a0792a rebuilt with                      ``signoff run signoff/bluebottle_mcf.toml
       ``PLACE_DENSITY=0.62`` (``make final``           --only parasitics -D flow=build/flow``
       and the base GDS on 4 threads, synthesis
       reused from the release build)
=====  ===============================================  ==========================================

The configuration of 8a0792a names the ECO stage's ``design.json``, so the
D62 extraction ran after ``make eco-sources``; the parasitics check passed
(3 of 3 items). D62 gives the mean arrivals of run V12 of the ports 02
record (section 5) exactly, 401.6 ps at SS and 231.0 ps at FF, and is taken
as that run. The R14 clock tree is also that of the base layers
(``build/flow/6_final.def``), since ECO 01 changed no cell.

The mean of the script equals sign-off's. Sign-off's mean is taken over
every register clock pin that the clock reaches on a rising edge, clock
gates and SRAM macros left out, each midway between its early and late
arrival (16,609 pins), and not over the port registers alone. Its port
registers are the registers at the end of a timed path from an input and
those that start a path to an output with an output delay, which takes in
scan chain ends, the reset synchronizer and the interface enables. The
script finds the same 968 port registers as sign-off 08's audit, pin for
pin. The figures are compared in the table below.

==========================  ======================  ======================  ===============================
Figure                      Sign-off 08             R14, this script        Register
==========================  ======================  ======================  ===============================
Registers in the mean       16,609                  16,609
Mean arrival, SS and FF     418.688, 228.254 ps     418.69, 228.25 ps
Port registers              968                     968, the same pins
Port skew, SS               24.4 ps                 +24.4 ps                ``u_cluster.lane_x[56]``
Port skew, FF               7.8 ps                  -7.8 ps                 ``u_hint_in.boundary_data[63]``
==========================  ======================  ======================  ===============================

2. Parts of the arrival
=======================

Each arrival is the sum of seven parts. Pin and root is the clock port's
arrival behind its driving cell and the root buffer's arc. The upper tree
holds the buffers between the root and a register's clock gate, or, for an
ungated register, every buffer but the last. The clock gate is the ICG's
arc, and the leaf levels are the buffers below the gate, or the last buffer
of an ungated register. Balance cells (``gate_balance_*``) and port cells
(``port_leaf_*`` and their delay stages) are counted apart, and wire is the
sum of the net delays along the path. The regions are those of
``flow/clock_regions.tcl``; the south-edge group holds the 38 port
registers at the 32 scan chain ends, the two synchronizer flops behind
``rst_n`` and the four interface enables behind the synchronizer's
``test_mode`` bypass, wherever they stand. The means of R14 by region are
given in the table below, in ps.

===========  ======  ======  =====  ======  =====  ======  =====  =====  =====  ======  ==========
Region       Count   SS      Root   Upper   Gate   Leaf    Bal.   Port   Wire   FF      FF range
                     mean                                                       mean
===========  ======  ======  =====  ======  =====  ======  =====  =====  =====  ======  ==========
west         6,980   415.4   32.2   237.9   15.5   70.8    5.1    1.8    52.0   224.1   208 to 251
north        2,070   425.9   32.2   247.5   9.2    69.6    0.0    8.4    58.9   230.4   219 to 248
south        6,980   419.4   32.2   209.8   20.3   100.3   0.1    0.4    56.3   231.4   223 to 248
result       541     424.1   32.2   208.4   23.4   84.2    9.0    13.4   53.5   233.6   220 to 237
south edge   38      420.4   32.2   215.1   15.5   66.2    1.6    34.4   55.4   227.5   222 to 234
all          16,609  418.7   32.2   226.3   17.0   83.5    2.5    2.5    54.7   228.3   208 to 251
===========  ======  ======  =====  ======  =====  ======  =====  =====  =====  ======  ==========

At FF the same parts are 15.6, 110.0, 8.7, 41.4, 1.4, 1.3 and 49.9 ps over
all registers. A buffer level costs 44 ps at SS and 21.5 ps at FF, a ratio
of 2.05, while the wire is 54.7 ps at SS and 49.9 ps at FF, a ratio of 1.1.
The 10,033 gated registers pass 4.44 upper levels, the gate (28.1 ps at SS,
14.4 ps at FF) and 2.67 leaf levels; the tree builder gave even a gate of
72 registers a subtree of three levels. The 6,576 ungated registers pass
6.11 upper levels and one leaf, so both kinds carry about nine cells from
the port. The 61 register gates' groups have mean arrivals from 410.6 to
427.4 ps at SS. The 26 SRAM clock pins arrive 92.6 to 131.7 ps ahead of the
mean at SS and 46.9 to 75.8 ps ahead at FF.

3. Latest branch
================

At SS the latest register is ``u_search.read_valid_q`` at 463.4 ps,
+44.7 ps from the mean, in the north arm. Its branch passes
``clkbuf_6_49__f_clk``, a BUFx4 that takes 82.5 ps at SS and 39.9 ps at FF,
against 33 to 57 ps for the other upper levels on the path. The tree builder
sized it for four leaf buffers, and the port clock stage then hung seven
port leaves (``port_leaf_73`` to ``port_leaf_89``) on its net, which carries
7.7 fF at SS. Its 155 registers arrive at 442.2 ps on average (+23.5 ps),
and its four leaf buffers hold the nine latest leaves of the layout. The
port clock stage put 108 port leaves on 53 tree nets, up to eight on one,
and never sized the driver of a tap again. At FF the latest register is
``u_hint_in.pixel_data[61]`` at 251.2 ps (+23.0 ps), at the end of the pixel
gate's three-level subtree behind ``gate_balance_12``, where one leaf of the
gate's 192 registers arrives 23 ps after the gate's mean.

The port registers are listed by group in the table below, as offsets from
the mean in ps; 196 of the 968 lie more than 5 ps from it.

===========  =========  ==============  ==============  ====
Group        Registers  SS              FF              Over
                                                        5 ps
===========  =========  ==============  ==============  ====
west         190        -3.4 to +2.0    -7.8 to +1.9    9
north        527        -4.8 to +13.0   -6.2 to +7.1    174
south        80         -2.1 to +3.0    -5.1 to +2.0    1
result       133        -1.2 to +4.7    +0.2 to +5.1    2
south edge   38         -4.3 to +24.4   -6.5 to +5.5    10
===========  =========  ==============  ==============  ====

The north arm's patch input registers (``u_patch_in.beat_data_q``) stand up
to +13.0 ps late at SS and +7.1 ps at FF, and the widest register,
``u_cluster.lane_x[56]``, is a scan chain end in the west arm at +24.4 ps.
The south-edge group is not at the south edge: its chain ends stand in all
four regions.

4. Two densities
================

The mean moved by -17.1 ps at SS and by +2.8 ps at FF between R14 and D62.
The change of each part's mean is given in the table below, in ps.

==========  ======  ======  =====  =====  =====  =====  =====  =====  =====
Region      SS      SS      Root   Upper  Gate   Leaf   Bal.   Port   Wire
            R14     D62
==========  ======  ======  =====  =====  =====  =====  =====  =====  =====
all         418.7   401.6   -0.9   -33.4  -1.5   +0.7   +3.0   -0.2   +15.2
west        415.4   396.9   -0.9   -33.1  -0.9   +2.3   +7.3   +0.1   +6.7
north       425.9   415.3   -0.9   -30.8  -2.0   +2.0   +1.3   -1.8   +21.6
south       419.4   402.2   -0.9   -35.3  -2.0   -0.3   +0.2   +0.1   +21.0
result      424.1   401.0   -0.9   -26.8  +0.2   -8.8   -9.0   -4.3   +26.5
south edge  420.4   403.5   -0.9   -27.6  -4.1   -5.3   +2.9   +8.7   +9.3
==========  ======  ======  =====  =====  =====  =====  =====  =====  =====

At FF the same changes over all registers are -0.2, -13.9, -0.5, +0.4,
+1.6, -0.1 and +15.6 ps. Two changes of the tree account for the move. At
0.62 the tree builder built one level fewer on most branches: the cells on
a register's path fell from 8.92 to 8.33 on average, and the upper tree lost
33.4 ps at SS and 13.9 ps at FF. The SRAM clock stage then put 13 of the 18
SRAM clock buffers on the one level-1 net ``clknet_1_0_0_clk``, against 3 in
R14, and that net's wire grew from 11.2 to 37.2 ps at SS (10.8 to 36.2 ps at
FF) on every register's path. A buffer level is twice as slow at SS as at
FF and a wire is not, so the cells that were saved moved the SS mean down
and the FF mean hardly, and the added wire moved both up alike. The
ungated registers carry -8.7 ps of the SS move and no gated group more than
-1.3 ps; the north arm, whose wire grew most, moved least at SS and rose by
10.9 ps at FF. D62's port registers lie from -19.9 to +17.1 ps from the mean
at SS and from -26.6 to +17.8 ps at FF; the ports 02 record gives V12's
lowest offsets as -9.8 and -14.8 ps because its list of port registers left
out the reset synchronizer. D62's SRAM clock pins lead by 37.3 to 109.1 ps
at FF, outside the 45 to 90 ps window of specification section 6.6.

5. Budget of the new tree
=========================

The proposal below keeps R14's stage delays and takes one upper level and
the third leaf level out of the gated path, with less wire on the trunk.
The budget is given in the table below, as the arrival added by each part
at SS and FF, in ps.

============================================  =====  =====  =====
Part                                          Cells  SS     FF
============================================  =====  =====  =====
Pin and root                                  1      32     16
Trunk to the region tap, wire included        3      145    83
Region level to the gate, wire included       1      52     28
Clock gate                                    1      28     14
Leaf levels, wire included                    2      90     50
Register clock pin                            8      347    191
============================================  =====  =====  =====

The trunk takes 40 ps a buffer at SS (19.5 ps at FF) and 25 ps of wire to
each of the five taps, the region level 44 ps and 8 ps of wire, and each
leaf level 39 ps with 12 ps of leaf wire in all. That leaves 13 ps of the
360 ps target at SS for routing, which moved the wire by 15 ps between the
two densities. An ungated register takes a buffer in place of the gate,
sized to the gate's 28 ps, so that every register passes eight cells. A
port register's branch must match the mean in cell levels and lie within
about 4 ps of it in wire: a branch 10 ps shorter in cells and 10 ps longer
in wire at SS arrives on time at SS and about 4 ps late at FF. The taps
take no load after the tree is sized, so port leaves and SRAM clock
buffers need taps of their own or a sizing pass after them.

6. Clock check
==============

``make check-clock`` runs the same split on the grade's layout and
extraction and fails when a port register lies more than 5 ps from the mean
at SS or FF. On R14 it fails under both grades, as release 1.4 was signed
off at 24.4 ps; with the planted fault ``port_register_clock_moved`` it
names the moved register. The lines below are from those runs.

.. code-block:: text

   R14, 1.475 and 1.6 GHz grades
   clock_check: FAIL u_cluster.lane_x[56]$_DFF_P_/CLK +24.4 ps at SS and +5.5 ps at FF from the mean; 196 of 968 port registers lie more than 5 ps from it
   R14 with port_register_clock_moved
   clock_check: FAIL u_hint_in.boundary_data[0]$_DFF_P_/CLK -409.5 ps at SS and -223.7 ps at FF from the mean; 196 of 968 port registers lie more than 5 ps from it
   R14 with CLOCK_SPEF_DIR pointing at no extraction
   clock_check: FAIL slow: cannot read /nonexistent/SS.spef

A planted fault must fail a check that passes without it, so the fault is
judged only once a layout passes the check.

7. Not run
==========

The typical corner was not split; sign-off reads the clock slew there. Only
the 1.475 GHz configuration's extraction was read, since the extraction
does not depend on the period. V12 itself was built at an earlier commit
and was not read again; D62 stands for it. The parts are taken at the
midpoint of the early and late arrival, which the symmetric 5% derates
leave at the underated delay. The budget is derived from R14's stage
delays and was not built. The timer reads the die outline's points as a
vector object, which ``flow/clock_regions.tcl`` now takes; before that fix
every register north of the notch's lower edge fell into the south body.
