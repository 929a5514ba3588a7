.. ===========================================================================
.. signoff01_first_full.rst : first whole sign-off runs
.. ===========================================================================

==============================
Sign-off 01: first whole runs
==============================

The first whole sign-off ran on the layout of flow 07. It passed 26 checks and
failed three: ``structure``, ``slack`` and ``record``::

    FAIL  structure    fail unread_input: 48 unread inputs not listed under [[allow]] ...
    FAIL  slack        fail setup/func/SS: -0.023648 ns (at least 0), patch_tuser[4] to
                       u_patch_in.beat_user_q[4]$_DFF_P_/D; 76 of 35560 endpoints miss
    ERROR record       runs/signoff.csv has no row for bluebottle_mcf

The unread inputs are depth bits 15:0 of pixels 1 to 3, which the weight does
not use (pixel 0's carry the configuration value). They are listed under
``[[allow]]`` with that reason. The setup miss was on the patch input
boundary registers, where sign-off's port arrival came out up to 25 ps worse
than the flow's own. Flows 08 to 10 repaired it (flow 08 record). The record
check needs ``--record`` once.

The second whole run, on flow 10 with ``--record``, passed 27 checks and
failed two::

    FAIL  ir           fail drop/VDD: 4.2396 % (at most 3), 29.7 mV at u_luma_queue.g_bank[7].u_bank.u_ram
                       fail drop/VSS: 4.091 % (at most 3), 28.6 mV at u_luma_queue.g_bank[1].u_bank.u_ram
    ERROR faults       error scan_link_tied_low: the command fails without the fault

The drop rose from under 1% to 4.2% once the grid was fed only where the
SoC's M8 straps cross the M7 straps (integration notes, section 3), in place
of over every M7 pin. Flow 13 mended it (flow 11 record). The fault's clean
run failed because the Makefile included the check targets before it set the
flow's folder, so a file rule named ``/scan_shift/cells_R.v``. The includes
moved to the end of the Makefile, and ``--only faults`` then passed 3 of 3.

==========================  ============  ============
Figure                      Sign-off 01   Second run
==========================  ============  ============
Setup slack, func, SS       -23.6 ps      +4.0 ps
Hold slack, worst           +8.4 ps       +5.2 ps
IR drop, VDD                passed (1)    4.24%
Checks failed               3             2
==========================  ============  ============

(1) Fed over every M7 pin, which is not the SoC's feed.
