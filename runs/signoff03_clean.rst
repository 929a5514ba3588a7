===========================================
Sign-off 03: flow 20 from a clean checkout
===========================================

1. Run
======

``make signoff THREADS=8`` ran in a fresh clone of commit 2572a96 with an
empty ``build/``. It rebuilt the design from synthesis to GDS and the
hand-off views (flow 20), ran the whole ``signoff run --record`` and then
every own check. The flow took about 4 minutes and the sign-off run 29.

2. Verdict
==========

The sign-off run failed one check, the port register skew, by 2.8 ps:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      4 of 4 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 44 s
   PASS  size         2 of 2 items passed, 45 s
   PASS  structure    7 of 7 items passed, 53 s
   PASS  design       14 of 14 items passed, 54 s
   PASS  coverage     3 of 3 items passed, 60 s
   PASS  grid         7 of 7 items passed, 66 s
   PASS  bench        15 of 15 items passed, 69 s
   PASS  macros       11 of 11 items passed, 106 s
   PASS  crossings    3 of 3 items passed, 142 s
   PASS  equiv        6 of 6 items passed, 162 s
   PASS  mutants      2 of 2 items passed, 240 s
   PASS  parasitics   3 of 3 items passed, 290 s
   PASS  electrical   13 of 13 items passed, 290 s
   PASS  slack        48 of 48 items passed, 299 s
   PASS  corners      11 of 11 items passed, 301 s
   PASS  gatesim      24 of 24 items passed, 342 s
   PASS  lvs          7 of 7 items passed, 359 s
   PASS  rtl          7 of 7 items passed, 490 s
   PASS  routing      6 of 6 items passed, 576 s
   PASS  power        3 of 3 items passed, 663 s
   PASS  drc          3 of 3 items passed, 747 s
   PASS  ir           2 of 2 items passed, 778 s
   PASS  exceptions   3 of 3 items passed, 1662 s
   FAIL  clocks       9 of 10 items passed, 1663 s
           fail port_skew/func/SS/clk: 0.03669 ns (at most 0.0339), u_hint_in.boundary_data[63]$_DFF_P_/CLK at 0.4442, mean 0.4075; 1 of 1030 port registers over
   PASS  constrained  19 of 19 items passed, 1663 s
   PASS  sdc          20 of 20 items passed, 1664 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       8 of 8 items passed, 54 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL bluebottle_mcf (not signed off): 29 passed; failed: clocks; not applicable: frozen, antenna, levels, record

Every own check passed: floorplan (utilization 69.9%), slices (3,248
registers), SLVT share (29.7%), scan shift (16 chains), hand-off views,
turn-around (8 cycles), the SoC placement trial, and the four-state and
random-start reset runs. ``make signoff`` therefore exited 2.

The figures of this run were recorded in ``runs/signoff.csv`` and are
replaced by those of sign-off 04. The fix of the port skew is described in
the record of flows 18 to 22, section 5.

3. Release run
==============

A ``signoff run --release`` on the same checkout was started and then
stopped after its IR check, once the fix of flow 22 was ready, so it has no
verdict. Its checks up to then gave the same results as above.
