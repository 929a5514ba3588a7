================================================
Flow 01 and 02: congestion at the notch's corner
================================================

1. Run
======

The first synthesis of the full RTL (71,850 cells, 17,299 registers) went
through floorplan, placement and clock tree, and global routing stopped with
GRT-0116. The outline was 326.2 by 163.1 um with the notch from x 212.0 and
y 89.6 um, at 63% of the L shape.

2. Failure
==========

The router reported the cut below the notch as short of tracks:

.. code-block:: text

   [WARNING GRT-9012] 6% of the die asks for more than detailed routing can
   fill, up to 136% near (208.6, 87.8) um ... 21 gcell edges short of free tracks
   [WARNING GRT-1285] 2186 nets must cross the edge of the area from (0.0, 0.0)
   to (220.6, 163.1) um, but at these settings the router counts 1850 tracks

The congestion report placed every short edge at x 211.5 to 212.6 um, at the
notch's inner corner (y 88 to 89.5 um) and on the top edge of patch bank 5
(y 48 um). All patch data, the read data of patch set 1 and the lane inputs of
the SAD array meet there, and patch set 1 closes M1 to M4 below it.

3. Fix
======

The flat global-route share of 0.25 on M2 to M7 was replaced by shares per
layer (``ROUTING_LAYER_ADJUSTMENTS``): 0.40 on M2, which keeps room for pin
access, 0.25 on M3 and 0.10 on M4 to M7, which carry the buses across the
corner.

4. Result
=========

The following table compares the two runs at global route.

.. list-table::
   :header-rows: 1

   * - Run
     - Global route
     - Edges short
     - WNS (ps)
     - TNS (ns)
   * - Flow 01
     - GRT-0116
     - 21
     - -240.5 (after the tree)
     - -261.0
   * - Flow 02
     - routed
     - 0
     - -399.0
     - -485.2

Flow 02 routed with 1,754 edges over 115% and none short. Its slack was worse
for two other causes. Synthesis had relaxed the whole clock to the
pass-2 cluster sums (FLOW-042, clock missed by 382 ps), and the reset's
exception on the handshake outputs was bounded from the reference register's
clock arrival, which added 452 ps of latency to the launch. Both were mended
in flow 03.
