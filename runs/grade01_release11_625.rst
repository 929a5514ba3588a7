=====================================================
Grade 01: release 1.1's layout timed at 1.6 GHz
=====================================================

1. Run
======

The routed layout of release 1.1 (flow 26, rebuilt from an empty build for
sign-off 05, commit 3c01f06) was timed by sign-off's slack and clocks checks
under the 1.6 GHz grade's configuration (signoff/bluebottle_mcf_1600.toml,
constraints/func_1600.sdc, 625 ps, port budgets 249 and 313 ps), with
sign-off's own SS, TT and FF extraction. The families below come from
sign-off's endpoint table of func mode at SS, read by
``scripts/timing_families.py``.

.. code-block:: text

   signoff run signoff/bluebottle_mcf_1600.toml --only slack,clocks -D flow=<flow 26> -j 4
   timing_families: setup worst -35.1 ps, TNS -8.43 ns, 820 failing of 35867 endpoints

Under the locked configuration the same layout gave +3.0 ps of setup and
+7.8 ps of hold (sign-off 05). At 625 ps hold is +7.8 ps as well, since it
does not depend on the period, and the clocks check passed with a port
register skew of 25.1 ps against the grade's 31.3 ps.

2. Failing families at 625 ps
=============================

Each row gives a unit's register family, its failing endpoints, its worst
slack and the start of that path. Port paths form families of their own.

=============  ========================================  =====  ======  ==========================================
Unit           Family                                    Count  Worst   Worst path starts at
=============  ========================================  =====  ======  ==========================================
clustering     ``distance``                              191    -35.1   ``seed_x`` lane copy
scheduler      ``preq_data_q``                           4      -30.3   ``stage_y_q``
clustering     ``group_sum_y``                           26     -30.1   ``lane_product_y``
clustering     ``snapshot_x``                            6      -29.8   ``g_cluster[0].weight``
clustering     ``lane_nearest``                          5      -28.4   ``distance``
scheduler      ``stage_mean_q``                          5      -26.5   ``request_slot_q``
SAD array      ``g_lane.partial_sum_q``                  13     -24.6   ``quad_sum_q``
SAD array      ``g_lane.quad_sum_q``                     87     -24.5   ``source_lane_q``
scheduler      ``preq_data_q`` from ``preq_ready``       45     -23.0   port ``preq_ready``
clustering     divider ``remainder`` (x and y)           107    -22.7   ``seed_issue``
scheduler      ``job_entry_q``                           28     -22.3   ``job_slot_q``
scheduler      stage registers from ``preq_ready``       44     -20.6   port ``preq_ready``
SAD array      ``g_lane.quad_carry_q``                   12     -17.8   ``source_lane_q``
clustering     ``g_cluster.weight``, ``snapshot_y``      9      -17.1   ``group_weight``, ``sum_y``
search         ``vector_x_q``, ``vector_y_q``            5      -13.9   ``refine_q``
patch input    ``beat_data_q``, ``beat_user_q`` (ports)  134    -12.6   ports ``patch_tdata``, ``patch_tuser``
clustering     ``g_quadrant.sum_x``                      34     -12.4   ``beat_sum_x``
clustering     divider ``shift_bits``                    20     -11.9   ``seed_issue``
=============  ========================================  =====  ======  ==========================================

3. Causes read from the paths
=============================

The distance path runs from a lane's seed copy through both absolute
differences and their 17-bit sum. The nearest-seed path compares the four
sums in a two-level tournament whose second compare waits on the first
one's select. Both divider families start at ``seed_issue``, one register
whose fan-out selects the operands of eight dividers through five levels of
inverters before the division step. The group sums, the SAD array's
quad and partial sums and the quadrant sums are carry-save trees that
synthesis mapped as slow forms: its estimate of the layout put them inside
the period with a few picoseconds to spare, so it sized them no faster,
and the layout's repair can resize cells but not restructure an adder.
``preq_ready`` reaches the load enables of the request and stage registers
through an OR gate and an inverter that each drive some 65 pins. The patch
input registers have no logic in front of them, but carry up to three hold
cells (214 ps at SS on ``patch_tdata[383]``) with 20 to 35 ps of hold slack
left at FF, so their setup is lost in the hold cells.

4. What was not run
===================

Power and static drop of this layout at 625 ps were not run; the grade's
first routed layout measures them (flow C in the closure record).
