.. ===========================================================================
.. signoff02_pass.rst : whole sign-off run on flow 14
.. ===========================================================================

=====================================
Sign-off 02: whole run on flow 14
=====================================

Flow 14 is the layout of the frozen RTL after the second review's case S4
(handshake outputs closed by a register on the first edge of reset, in place
of the combinational rst_n gate and its two-cycle exception) and the luma
register files' own grid of flow 13. The whole sign-off run, with
``--record``, passed every check that applies. Its lines::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 38 s
    PASS  placement    4 of 4 items passed, 38 s
    PASS  design       14 of 14 items passed, 44 s
    PASS  structure    7 of 7 items passed, 44 s
    PASS  coverage     3 of 3 items passed, 54 s
    PASS  grid         7 of 7 items passed, 55 s
    PASS  bench        15 of 15 items passed, 58 s
    PASS  macros       11 of 11 items passed, 86 s
    PASS  crossings    3 of 3 items passed, 119 s
    PASS  equiv        6 of 6 items passed, 142 s
    PASS  mutants      2 of 2 items passed, 219 s
    PASS  parasitics   3 of 3 items passed, 254 s
    PASS  electrical   13 of 13 items passed, 255 s
    PASS  corners      11 of 11 items passed, 262 s
    PASS  slack        48 of 48 items passed, 262 s
    PASS  lvs          7 of 7 items passed, 310 s
    PASS  gatesim      24 of 24 items passed, 334 s
    PASS  rtl          7 of 7 items passed, 406 s
    PASS  routing      6 of 6 items passed, 471 s
    PASS  power        3 of 3 items passed, 583 s
    PASS  drc          3 of 3 items passed, 640 s
    PASS  ir           2 of 2 items passed, 702 s
    PASS  exceptions   3 of 3 items passed, 1474 s
    PASS  clocks       10 of 10 items passed, 1475 s
    PASS  constrained  19 of 19 items passed, 1475 s
    PASS  sdc          20 of 20 items passed, 1475 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    PASS  faults       3 of 3 items passed, 12 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bluebottle_mcf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Removing the two-cycle exception left no exception that needs a proof
(exceptions 4, excepted endpoints 0, against 6 and 10 on flow 10). Setup at
SS rose from +4.0 to +13.7 ps and the drop fell from 4.24% to 2.71% between
the second whole run and this one.

===========================  ============  ============
Figure                       Flow 10       Flow 14
===========================  ============  ============
Setup slack, func, SS        +4.0 ps       +13.7 ps
Hold slack, worst            +5.2 ps       +8.4 ps
IR drop, worst rail          4.24%         2.71%
Placed cells                 83,153        80,756
Checks failed                2             0
===========================  ============  ============

Not checked by this run: the project's own floorplan check, which fails on
the notch pins (pending row ``check_floorplan``), and the random-start
assertion runs (pending row ``random_start_assertions``).
