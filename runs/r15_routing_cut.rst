r15: the tables' pin faces and the routing cut of 0.25
======================================================

Since release 1.0 global routing had kept 20% of M4 to M7 back instead of
the platform's 25%, because at 25% a few gcell edges overflowed at the tap
tables' pin faces. These runs found the cause and moved the cut back to
0.25 (commit 547f90d). They started from the sources of run r14 and ran
from synthesis to GDS in a folder of their own, with the sign-off
command's slack and routing checks on the last layout.

Cause
-----

At 0.25 the r14 layout overflowed 5 edges at the first global route and 1
after repair. Three were horizontal edges just inside table 0's east face
(x 39.9 to 41.0 um, y 66.7 to 73.5 um, capacity 6, usage 7), on M6, which
is the only horizontal layer that a table leaves free (it blocks M2 and
M4). The wires on them were read data running from the east-face pins
back west, to tap registers that placement had left west of the pin
faces: 42 of table 0's registers and 34 of table 1's in the input strip
and 15 in the gap between the tables, 91 of 416. The first placement puts
about half the tap registers over the tables, drawn toward the west input
pins, and spreading pushes those over the tables' west halves out to the
west. The pin face itself is dense but not the limit: 256 read pins over
12.24 um is 20.9 pins per um, against 20.8 tracks per um on M4 and M5.

Fix
---

Each table's 208 tap registers, found as the flops that the table's output
pins feed, are held in a placement region 4 um wide and 30 um long in front
of the read pins, reaching toward the middle of the core. At 0.36 um2 a
scan flop that fills it to 63%, about the placement density. The route
also drops the router's congestion markers once the first route is
counted: the router wrote the first route's markers again into the report
of the route after repair when that one had no overflow, so the
after-repair figure had been unreliable (a scratch run with a cut of 0.6
before the repair route showed 7,554 markers, so the count still sees a
real overflow).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 8 40 14 12 14 12

   * - run
     - change and its reason
     - overflow, first / after repair
     - router violations
     - wire (um)
     - setup / hold, flow's own (ps)
   * - 1
     - r14 layout at 0.25
     - 5 / 1
     - 0
     - 402,256 (global)
     - +29.7 / +13.8
   * - 2
     - region over the whole kernel band
     - 191 / 95
     - 0
     - 484,308 (global)
     - +25.7 / +12.3
   * - 3
     - 4 um strip along the whole table face
     - 3 / stale count
     - 0
     - 407,353 (global)
     - +33.4 / +14.0
   * - 4
     - run 3 and a strip for each bank's read registers
     - 2 / stale count
     - 0
     - 423,894 (global)
     - +29.6 / +13.4
   * - 5
     - run 3 with the after-repair count mended
     - 3 / 1
     - 0
     -
     - +34.1 / +12.6
   * - 6
     - 4 x 30 um strip in front of the read pins
     - 13 / 1
     - 0
     - 314,537
     - +37.2 / +13.4
   * - 8
     - run 6 at a cut of 0.2, for comparison
     - 1 / 0
     - 0
     - 314,377
     - +42.0 / +13.7
   * - 11
     - run 6 with the incremental route kept (committed)
     - 13 / 0
     - 0
     - 314,585
     - +38.1 / +13.1

A region also keeps every other cell out, so the one over the whole
kernel band (run 2) emptied the band and overflowed badly. The bank strips
of run 4 added wire, cost setup and did not clear the edges over bank 1,
so they were dropped. Runs 7, 9 and 10 repeated others while the count was
being mended and are left out.

Sign-off's slack and routing checks on run 11:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   setup +42.4 ps at SS, hold +12.2 ps at FF, wire length 314,590 um

What is left
------------

The first route at 0.25 still leaves 13 edges, each one track over, in a
row on M6 over bank 1, where only M6 runs horizontally and a third of the
bank's pin logic sits east of the bank. The route after repair clears them,
and they were not worked on. At a cut of 0.2 the fenced layout leaves one
vertical edge just east of table 0's strip at the first route. The full
sign-off, CI, the early check and equivalence did not run on these
layouts; they run on the integrated layout of the release.
