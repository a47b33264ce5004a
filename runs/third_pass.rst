Third pass: the RTL-freeze outline and closure
==============================================

The third pass rebuilds every level on the outline of the RTL freeze, at commit 2a7ba07's RTL. The outline's goal is
a die of at most 39,500 um² that holds the lanes at 52% and the fair-share partition at 58% starting utilization with
the top's least columns, channels and strip.

Outline
-------

Both partitions take the same width W, and the die is W + 4.32 + 2.70 um wide, rounded up to a row height, and twice
as tall. A lane's row count must be 8k + 6, so that the core's top edge stays on the M4 track grid of the macro pins.
For each width on the site grid, the least lane rows within half a point of 52% and the least fair-share rows within
half a point of 58% give the stack height, and the die is the larger of the two sizes. The least die comes at
W = 132.948 um with 182 lane rows (51.7%, from 3,347 um² of cells and macros) and 221 fair-share rows (58.5%, from
4,602 um² of cells). The stack is 4 x 50.22 + 60.75 + 4 x 3.24 + 5.40 + 0.064 + 0.54 = 280.59 um, so the height binds
and the die is 140.40 x 280.80 um (39,424 um²). A fair-share core of 222 rows would read 58.2% but make the die
140.67 x 281.34 um (39,576 um²), over the goal.

The outline is the one run ``top-place-5`` built, and its review is in the design review, section Outline review at
the RTL freeze. Both utilization checks now take half a point, and ``tests/utilization.py`` also holds each channel
between 3.24 and 12 um. It failed once on a copy of the placed top with ``u_lane1`` moved 0.1 um north.

.. code-block:: text

   utilization: check FAIL channels: 4 channels from 3.200 um (u_lane0 to u_lane1) to 3.370 um (u_lane1 to u_fairshare), at least 3.24 and at most 12

Lane
----

The narrower lane's first tree (run ``lane-cts-5``) reached its median sink in 291 ps at SS on placement estimates,
against 273 ps on the old outline. On the global routes (run ``lane-grt-5``) the root buffer of one gated group drove
16 BUFx12f leaves over 26 um and reached 133 ps against the 120 ps limit. Upsizing it to BUFx16f and BUFx24 moved it
by under 3 ps, because the load is wire and 36 fF of BUFx12f inputs. The global-route stage now upsizes a clock driver
as far as the list allows and then gives its loads BUFx8 inputs (0.82 fF against 2.26) where their own nets stay
inside 90% of the limit, which took the net inside the limit.

The route of that tree (run ``lane-route-4``) met setup by 42.3 ps and hold by 6.6 ps with no DRC, and its sign-off
(run ``lane-signoff-6``) failed one check. The leaf buffer of the ungated flops sat 76 um from its farthest sink, so
three clock pins of ``u_decide`` had 70.7 ps of slew at TT against the sign-off's 60 ps, almost the same at SS, as a
wire-bound net is. The builder's cluster diameter did not change that leaf. The tree stage now moves a leaf buffer
whose farthest sink lies beyond 45 um to the middle of its sinks, which moved two leaves (76 and 59 um).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lane-route-3`` (135 um)
     - ``lane-route-5`` (132.948 um)
   * - setup at SS, extracted
     - +30.9 ps
     - +32.5 ps
   * - hold at FF, extracted
     - +6.2 ps
     - +6.4 ps
   * - DRC, antennas
     - 0, 0
     - 0, 0
   * - sign-off
     - PASS (``lane-signoff-5``)
     - PASS, 27 checks (``lane-signoff-7``)
   * - clock-pin slew at TT
     - -
     - 24.6 ps (limit 60)
   * - mean clock arrival from the pin, SS
     - -
     - 253.6 ps
   * - IR drop
     - 0.18%
     - 0.18%

Fair-share partition
--------------------

The partition's tree was 32.9 ps shorter than the lane's in flat timing (run ``flat-2``). Its clock root now gets
delay buffers at the pin until the median sink reaches 290 ps at SS on placement estimates, the lane's 291 ps less
the tolerance (run ``fairshare-cts-5``: 240.4 ps, then 292.5 ps after three BUFx4). Its global-route repair now lifts
the case analysis on ``scan_en``, as placement does, and the partition repairs hold to 8 ps, as the lane does.

The flavour stage's own report read -1,003.7 ps of setup after its one swap, although the paths it wrote in the same
session were met. A fresh session on the final database and parasitics read +10.0 ps, and sign-off agrees, so the
stage's report is wrong after a swap and is not used.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fairshare-route-2`` / ``eco-1``
     - ``fairshare-route-3``
   * - setup at SS, extracted
     - +3.7 ps after 16 swaps
     - +10.0 ps, 1 swap (sign-off +9.96 ps)
   * - hold at FF, extracted
     - +2.4 ps
     - +5.5 ps
   * - scan-enable slew
     - 122.7 ps at SS, over
     - within 120 ps
   * - sign-off
     - OPEN (``fairshare-signoff-2``)
     - PASS, 26 checks (``fairshare-signoff-3``)
   * - mean clock arrival from the pin, SS
     - -
     - 251.1 ps, 2.5 ps from the lane's
   * - IR drop
     - 0.05%
     - 0.04%

Top
---

The top is now built against the partitions' final views (``TOP_VIEW_STAGE = final``). The scan enable runs from its
pin through a chain of BUFx8, one in the strip and one in each channel, each taking the loads nearest to it (run
``top-place-5``: 236, 244, 166, 148 and 249 loads). A trial that clocked the descriptor station 25 ps ahead of the
other top sinks (run ``top-cts-9``) left 1,166 hold cells against 1,186, because the station holds half of the top's
940 registers and the mean arrival that the port budgets count from follows it. The lead is left at 0, and the delay
cells are limited to HB3xp67 and HB4xp67, which give the most delay for their area.

The global route was the hard stage. The first build (run ``top-grt-9``) repaired on one full route and then routed
again, and the second route moved the detour of one enable path by 54 ps (-38.7 ps of setup) and left 12 pins at up
to 306 ps of slew. A settling pass that repairs slew, setup and hold again on each new route, looping while the final
route misses, did not converge with the kit's 10% capacity cut (run ``top-grt-10``).

.. code-block:: text

   grt: round 1 of 3, setup 19.0 ps at SS, 20 slew or capacitance misses
   grt: round 2 of 3, setup -100.2 ps at SS, 11 slew or capacitance misses
   grt: round 3 of 3, setup -16.7 ps at SS, 23 slew or capacitance misses

The misses came from long nets that the router sent round a band through the west column, because the 3.3 um
channels leave little M2 to M6 capacity for the via stacks up to M7 (one net from the strip to the channel above
``u_lane3`` ran from x = 106 um over to x = 4 um and back, 420 ps of slew). With the full layer capacity the first
round met setup by 16.1 ps with no slew miss (run ``top-grt-11``). The settling pass also delays each endpoint that a
partition pin starts to 14 ps of hold (44 delay cells), which covers what separates the views from flat timing.

The views' clock-to-output arc is one table per output, written from the partition's late analysis, so the top's
early derate reads it about 6 ps later than flat timing does. On the worst boundary path of the second pass
(``u_fairshare/fs_rsp_class[5]`` to ``u_fs_station1.response_class[1]_reg``) the view gives 155.4 ps from the pin
and flat timing 149.6 ps (102.4 ps of tree, 30.4 ps clock-to-output and 16.9 ps of output path), which is the
difference between the views' -9.2 ps and flat's -15.2 ps on that path.

The detailed route (run ``top-route-4``, 1,736 s on 11 threads) ended with no violation. The hold repair on the
routed and extracted top (run ``top-eco-1``) found no endpoint within 3 ps of a miss in either mode, so the routed
layout was kept as it was. Its first version wrote the database from the session that had extracted it, which drops
the router's patches, and the sign-off's routing check then found their min-area and corner-spacing markers (run
``top-signoff-5a``). The stage now copies the routed database in that case.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-route-3`` / ``top-signoff-4``
     - ``top-route-4``
   * - die
     - 142.02 x 284.04 um (40,339 um²)
     - 140.40 x 280.80 um (39,424 um²)
   * - channels
     - 6.30 to 6.35 um
     - 3.27 to 3.30 um
   * - setup at SS, extracted, against the views
     - +22.7 ps
     - +8.7 ps
   * - hold at FF, extracted, against the views
     - -9.2 ps
     - +5.3 ps
   * - slew over 120 ps
     - 13 pins on the scan enable, up to 169.4 ps
     - 12 pins on long nets, up to 162.0 ps
   * - DRC after routing
     - 0
     - 0
   * - hold cells after the tree
     - 1,186 (12.73%)
     - 1,173 (12.56%)
