.. ===========================================================================
.. synth01_cells.rst : cell count at L = 4 and its split by unit
.. ===========================================================================

================================
Synthesis 01: cells by unit
================================

The first synthesis of the full RTL (flow 01, with fully pipelined dividers)
gave 74,003 cells, of which the eight dividers were about 20,400. The plan
gives the eight dividers 4,000 cells, which is an iterative divider, so the
divider was rewritten as one (603 cells each, 9 cycles, two quotient bits a
cycle), and the cluster gained a snapshot of each block's final sums. The
whole then came to 59,566 cells at the slow corner, with every register
kept.

The split by unit below comes from synthesizing each unit as the top with
``tools/synth.tcl`` and a bare 678 ps clock, at the commit of flow 13.

===================  =========
Module               Cells
===================  =========
mcf_cluster          31,574
mcf_sched            7,251
mcf_patch_store      5,923
mcf_sad_array        4,806
mcf_result_out       2,225
mcf_patch_in         2,147
mcf_luma_queue       2,069
mcf_hint_in          1,864
mcf_search           1,107
Sum                  58,966
Whole macro          59,566
===================  =========

L = 4 is the top of the accepted range of 2 to 4, and the placed design has
83,153 cells (sign-off's placed_cells), so no larger lane count was open and
a smaller one would move further from the planned 80,000. The per-unit runs
were made by hand and are not a make target.
