==============================================
Flow 12: patch pins flush with the notch edges
==============================================

1. Run
======

The 589 patch and patch-request pins stand 0.096 um inside the notch's
edges, and the floorplan check fails on them. Flow 12 lengthened each pin
from 0.240 to 0.336 um, so that its shape reached the notch edge while its
inner end stayed where the router had joined it clean since flow 04. The
same run carried the register files' own M5 straps (flow 11 record).

2. Result
=========

The floorplan check passed on the routed DEF, and sign-off's routing check
(``--only routing``) passed with no marker. Detailed routing, however, ended
with 1,178 violations, two at each lengthened pin, against the
notch's obstruction:

.. code-block:: text

   violation type: Short
   	srcs: net:patch_tdata[0] obstruction:
   violation type: Lef58SpacingEndOfLine
   	srcs: net:patch_tdata[0] obstruction:
   	bbox = (206.3880, 95.1920) - (206.3880, 95.2960) on Layer M4

Of them, 1,046 lie on M4 (the 523 patch pins on the notch's west edge) and
132 on M5 (the 66 request pins on its south edge). The router models the
notch as an obstruction that begins at the die edge, so a pin shape that
touches the edge always overlaps it. No placement of the pin's inner end
changes that, and flow 03 had found the same with pins of the original
length.

The table compares the pin forms.

.. list-table::
   :header-rows: 1

   * - Run
     - Pin shape
     - Router violations
     - Sign-off routing
     - Floorplan check
   * - Flow 10
     - 0.240 um, 0.096 um inside
     - 0
     - pass
     - fail, 589 pins inside
   * - Flow 12
     - 0.336 um, touching the edge
     - 1,178
     - pass
     - pass

3. Decision
===========

The pins stay 0.096 um inside the notch's edges, and the floorplan check
keeps its pending entry. A router that checks spacing to the die's own
outline rather than to an obstruction drawn on the notch would take the
flush pins. This was not tried.
