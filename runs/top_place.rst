Top level through placement
===========================

``jabiru_afd`` was taken through synthesis, floorplan, power grid and placement (``make jabiru_afd-place``, 4
threads) with the partitions as black boxes. Each partition came in as an abstract LEF and one Liberty model per
corner, written from its placed database (``lane-place-2``, ``fairshare-place-2``) in a session with that corner
alone, from an SDC without a driving cell.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-place-1``
   * - Commit
     - 2ba0ad7
   * - Die
     - 151.20 x 302.40 um
   * - Channels between bands
     - 3.396, 3.310, 3.386 and 3.348 um, south strip 5.454 um
   * - Top's own cells after synthesis
     - 2,585 (401 um²)
   * - Top's own cells placed, taps aside
     - 3,430 (551 um²), with 2,471 taps in 2,189 row segments
   * - Utilization of the top's own cells
     - 7.3% at floorplan of the 7,523 um² outside the partitions
   * - WNS and TNS at SS
     - +0.4 ps, 0 ps
   * - Hold at FF, ideal clocks
     - -2.7 ps (TNS -895 ps)
   * - Run time
     - synthesis 14 s, floorplan 17 s, power grid 43 s, placement 144 s

The floorplan script places tap cells in every row segment of the west and east columns, the channels and the south
strip, and stops if a segment has none, since the stock tap insertion leaves rows under 14 um beside a block
without taps. It reported ``2471 taps in 2189 row segments``.

The hold misses are the descriptor and APB inputs into their first station flops, with ideal clocks and a minimum
input delay of 0. Hold repair follows the clock tree.

The stack of bands sets the die. The fair-share band is 73.44 um tall, against about 27 um planned, so the channels
come out at their least width of about 3.3 um, well under the 12 um limit, and the die is 7 um wider than the bands
need. The top has 3,430 cells against 10,000 planned, so its utilization is 7.3% against the 52% target. No logic
is added to reach a size, so this stays open until the outline is set again after the fair-share partition shrinks.

Setup at the top is timed against the partitions' Liberty models, which leave out paths inside them. The fair-share
model's own setup arc on ``cfg_*`` is about 840 ps, taken from a partition that still misses by 262 ps.

The early sign-off on the placed top (``signoff run signoff/jabiru_afd.toml --early build/jabiru_afd/4_place.odb``)
judged the taps with every cell::

    PASS  placement    2 of 2 items passed, 3 s
            note: only taps were judged, by the rows and by the 3430 of 3430 cells that lie on one
    PASS  constrained  19 of 19 items passed, 40 s
    PASS  exceptions   3 of 3 items passed, 41 s
    PASS  sdc          23 of 23 items passed, 41 s
    SIGNOFF PARTIAL jabiru_afd (not signed off): 5 passed

A second run (``top-place-2``, commit 656f42d) took the fair-share partition's new views from ``fairshare-place-3``.
The outline and channels are unchanged. Setup at SS is +41.4 ps (TNS 0), hold at FF -2.4 ps (TNS -871 ps), and the
top has 3,422 placed cells. The fair-share model's register-port arcs are shorter, which moved the top's worst path.
