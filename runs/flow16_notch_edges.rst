===============================================
Flows 16 and 17: notch pins on the notch edges
===============================================

1. Problem
==========

The 589 ``patch_*`` and ``preq_*`` pins of flows 04 to 14 stood 0.096 um
inside the notch's edges, and the floorplan check failed on every one of
them. The SoC's router reaches these pins from the notch, where the
reference cache's data banks sit, so the pins must end on the notch edge.
Flow 12 had drawn them flush and the detailed router left 1,178 violations,
one short and one end-of-line spacing fault at each pin, against the notch.
The router models the area outside an L-shaped die as an obstruction with
wide-metal spacing, so no wire can mend a fault between that obstruction and
a fixed pin that touches it.

2. Attempts
===========

Each attempt below was first tried on the global route of flow 14, with the
notch pins lengthened on the database to reach their edge, and then judged by
the detailed router's violation count and by the floorplan check on the
routed DEF. The router's own messages and settings for the first attempt are
quoted in the tools notes (``tools/README.rst``, section 4).

.. list-table::
   :header-rows: 1

   * - Attempt
     - Form
     - Router violations
     - Floorplan check
   * - A1
     - The router's own setting that lets metal reach the die's edge
     - 1,178 (589 short, 589 end-of-line)
     - not run
   * - A2
     - Die taken as its bounding box during detailed routing, nothing in
       the notch
     - 0
     - fail: 148 wire shapes in the notch
   * - A3
     - Bounding box, notch held by obstructions on M1 to M7 at the layers'
       spacing
     - 1,181 (592 short, 589 end-of-line)
     - not run
   * - A4
     - As A3, obstructions with a minimum spacing of 12 nm and of 24 nm
     - 589 short, in each run
     - not run
   * - A5
     - As A3, every obstruction with zero spacing
     - 0
     - pass; one signal wire touches the notch edge on M5
   * - A6
     - As A3, zero spacing on the pin layers M4 and M5 only
     - 0
     - pass; no signal wire nearer than 18 nm to the notch
   * - A7
     - As A3, zero spacing only in a window 0.2 um deep in front of each
       pin, reaching 96 nm past the pin's sides
     - 0
     - pass; one signal wire end 62 nm from the notch inside a window
   * - A7 narrow
     - As A7, windows reaching 60 nm and 36 nm past the pin's sides
     - 134 and 1,698 (pins against the wide obstruction)
     - not run
   * - A8
     - As A7, with guards inside the die beside each pin, 72 nm deep,
       30 nm from the pin's sides
     - 0
     - pass; no signal wire nearer than 36 nm to the notch

A1 failed as flow 12 had: the setting acts on the die's outer edges only,
and the notch stays an obstruction. A2 showed that the router closes once
the notch is no longer the die's outline, but its wires strayed into the
notch. A3 and A4 showed that any spacing on an obstruction turns a pin that
touches it into a short. Zero spacing on every layer (A5) let ordinary wires
run along the notch edge, which leaves the top no room on those layers. A6
keeps the layers' spacing on M1 to M3, M6 and M7, where no pin lies, and
zero spacing only on the two pin layers. Flow 16 ran the whole flow with
A6, and sign-off's routing check then failed 19 places where ordinary wires
on M4 and M5 came within the notch's wide-metal spacing of 72 nm (section
4). That check accepts the pins on the edge but judges every other wire
against the notch as an obstruction.

A7 keeps the layers' spacing on M4 and M5 too, except in a window in front
of each pin. The window must reach 72 nm past the pin's sides, or the pin
faces the wide obstruction sideways (A7 narrow), and so it still lets a wire
on the next track end near the notch. A8 closes those tracks with guards in
the die, between the pins of a window and the pin's end-of-line keep-out
(25 nm to the side) away from it. A guard 12 nm from the pins broke that
keep-out at all 1,178 pin ends.
3. Fix
======

``flow/notch.tcl`` holds the notch as in A8 around every detailed route, in
the route stage and in each repair round, and restores the L-shaped die
before anything is written. The obstructions and guards exist only during
detailed routing and are not part of any view. ``flow/pins.tcl`` draws the
notch pins from the edge to 0.336 um inside it, where the router had joined
them in every run since flow 04. Flow 16 ran the whole flow from the
floorplan with A6, and flow 17 routed the same global route again with A8.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow 14
     - Flow 16 (A6)
     - Flow 17 (A8)
   * - Notch pins inside their edge
     - 589, 0.096 um
     - none
     - none
   * - Router violations after detailed route
     - 0
     - 0
     - 0
   * - Wire shapes in the notch
     - 0
     - 0
     - 0
   * - Nearest other wire to the notch
     - 36 nm (M2)
     - 0 nm (M5)
     - 36 nm (M2)
   * - Floorplan check, routed DEF
     - fail (589 pins)
     - pass, utilization 69.4%
     - pass, utilization 69.4%
   * - Setup, slow corner, flow's final report
     - +9.93 ps
     - -2.77 ps
     - -4.42 ps

The change of pins moves the placement and the tree, so the slack of flows
16 and 17 is a new draw of the same design, not an effect of the notch form.
Flows 18 onward carry the form into the whole flow with the scan and port
changes of flow 15 and later (``runs/table.csv``).

4. Sign-off on flows 16 and 17
==============================

Sign-off's routing check on flow 16 failed on the ordinary wires near the
notch, and passed on flow 17. Its DRC check passed on flow 16, whose notch
pins already touched the edges.

.. code-block:: text

   flow 16:
   FAIL  routing      5 of 11 items passed, 747 s
           fail rules/Metal_Spacing/M4: 7 in .../routing/violations.txt: _009879_ and obstruction: ... at 206.363 90.108 um
           fail rules/Metal_Spacing/M5: 6 in .../routing/violations.txt: _009854_ and obstruction: ... at 229.212 87.179 um
   PASS  drc          3 of 3 items passed, 1368 s
   flow 17:
   PASS  routing      6 of 6 items passed, 290 s

5. Not checked
==============

The notch form was not tried at the top level, since no SoC database is
part of this project. The SoC placement trial (``make check-soc-place``)
reads the abstract only. The router's own check of the finished database,
with the L-shaped die, still marks each notch pin as touching the notch
(1,178 markers), while sign-off's routing check accepts pins on the die's
edge and passes.
