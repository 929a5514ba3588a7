=====================================
Flow 04: first routed block and views
=====================================

1. Run
======

Flow 04 took the netlist after the cluster unit added its lane sums a stage
ahead (60,029 cells, 15,879 registers, clock missed by 2 ps in the synthesis
estimate) through every stage to the hand-off views. The bit-slice step was
left out of this run, since its script stopped on the new SAD registers; the
scan swap and stitch ran. The outline was 317.5 by 158.8 um.

2. Results
==========

The figures below are from the final extraction, one rule set for both
corners, with the SRAMs' typical views (estimates).

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
   * - slow
     - -20.4
     - -22.2
     - 1.9
   * - fast
     - 126.4
     - 0
     - 2.6

Detailed routing closed with no violation. Cell area was 29,677 um2, 60% of
the core. The SRAM clocks were hung 16 to 53 ps ahead of the registers at the
fast corner. The stream merge, abstract, Liberty views of both corners,
netlist, SPEF, hand-off SDC and picture were all written.

3. Findings
===========

The abstract first blocked every layer over the whole bounding box, the
notch included, since it was written with ``-bloat_occupied_layers``. It is
now written from the drawn shapes, so the notch stays free for the SoC's
cache banks.

The early sign-off (``--early`` on the placed DEF) passed lock, taps,
exceptions, constraints and SDC in both modes, and noted the multicycle paths
of the reset to the handshake outputs as needing the project's own proof.
