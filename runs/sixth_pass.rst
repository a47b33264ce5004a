Sixth pass: robust slew at the top and the descriptor station's clock lead
==========================================================================

This pass rebuilt the top from its clock tree, with the partitions of runs ``lane-route-5`` and
``fairshare-route-3`` unchanged. It follows the second release rebuild (``rel-2``), whose top failed sign-off on 5
slew pins that the main build's top of the same commit did not have, and it makes the third attempt at the top's
hold buffers.

Slew after extraction
---------------------

``rel-2`` read 5 pins over the SDC's 120 ps at SS (``place1911/A`` 128.0 ps, ``_2932_/Y`` 125.2 ps,
``_3033_/B2`` 123.3 ps, ``_3518_/C`` 122.5 ps, ``_3032_/Y`` 120.7 ps), on three nets of 52 to 62 um that cross a
band on M7. None of them is a detour, and the global route of the same build had read every pin under the limit with
the settling pass's 35% margin. The wire capacitance per um of the extracted nets shows why. It was taken from each
build's DEF and SPEF for the nets over 30 um with more than 70% of their wire on M7:

.. list-table::
   :header-rows: 1

   * - Build
     - Nets
     - Median
     - 90th percentile
     - Largest
   * - ``top-route-6``
     - 624
     - 0.129 fF/um
     - 0.196 fF/um
     - 0.270 fF/um
   * - ``rel-2``
     - 625
     - 0.129 fF/um
     - 0.200 fF/um
     - 0.272 fF/um

The platform estimates M7 at 0.147 fF/um. A net that crosses a band beside other crossings couples to both
neighbours, and the three failing nets of ``rel-2`` carry 0.270, 0.271 and 0.272 fF/um, nearly twice the estimate.
Below the limit the two builds were not far apart either: ``rel-2`` had 441 pins over 70 ps, many of them between
90 and 118 ps, so the 5 pins over the limit were the tail of a wide spread, not a few outliers. The lane's clock
tree names a few delay buffers differently from run to run, so each build's top differs a little, and the tail
lands over the limit in one build and under it in the other.

The fix
-------

The top's global-route stage now repairs and judges slew and capacitance with M7 at 0.28 fF/um, a little above the
largest measured, and repairs and reports timing on the platform's figure (commit 7508805). A larger capacitance
would make hold look easier than it is on the data paths and would move the estimated clock trunks, so timing keeps
the platform's estimate. The settling pass's slew margin went back to 20%, for the change of routes between the
settling pass and the final one only.

The top built so (``top-grt-14``, ``top-route-7``) settled in its second round, with 4 pins over the limit on the
coupled estimate after the first. The routed top had no DRC violation (2,364 s at 11 threads), and its extracted
parasitics, read in a session of their own before the post-route repair, gave:

.. list-table::
   :header-rows: 1

   * - Run
     - Pins over 120 ps at SS
     - Pins over 100 ps
     - Worst slew
   * - ``rel-2`` (commit 6a7cc17)
     - 5
     - not counted
     - 128.0 ps at ``place1911/A``
   * - ``top-route-7`` (commit 7508805)
     - 0
     - 9
     - 114.3 ps at ``_2760_/B``

The worst pin still read 22% more than the final global route's coupled estimate (93.6 ps). That net,
``net2233`` from ``place2233`` (BUFx2), has 13.1 fF of wire on the global route and 14.95 fF extracted, since the
detailed route runs longer than the guides, and a net in a crowded column couples on M4 to M6 as well
(``lane_desc_data[394]``: 4.02 fF estimated, 5.19 fF extracted). The settling margin is therefore 25% (commit
94f38db), which repairs every net estimated over 90 ps on the coupled figure.

Hold buffers at the top
-----------------------

The top's own check counted only the cells that ``repair_timing`` names ``hold``, and left out the flow's own
delay cells on the scan inputs (``shift_hold_``), on paths from partition pins (``boundary_hold_``) and on the
routed layout (``eco_hold_``). It now counts all four prefixes (commit 135b19f), and its planted fault renames
buffers with each prefix in turn. The top of ``rel-2`` reads 13.08% (1,233 cells, 124.0 of 947.6 um²) on the
corrected check, against 12.83% before.

Of those cells, 1,033 sat on the 516 descriptor inputs, two HB4xp67 cells each. A descriptor input's budget counts
from the register nearest the mean clock arrival of the top's registers, with no common-path credit, so at FF a
station register needs about 40 ps of delay even at the mean arrival, and the station registers sat up to 30 ps
after it. An earlier attempt led every west-column branch by 25 ps (``top-cts-9``) and saved 20 cells, because the
station holds more than half of the top's registers: the register nearest the mean then fell among the led ones,
and the lead was lost. A model of the paths of ``rel-2`` (the station's lead against each register that could be
nearest the mean, at both corners and on the clock-tree and routed databases) found one schedule that holds for
every such register: lead the segments with short trunks (``west_0``, ``west_1``, ``west_3``) by 40 ps at SS and
the farthest segment (``west_4``), whose wire-heavy trunk runs about 10 ps later at FF once routed, by 10 ps. The
model put the descriptor inputs at 645 cells, with every port-path register within 25 ps of the mean at SS and
16 ps at FF, against the clock check's 41.7 ps.

The flow takes the leads by segment (commit d0fb8ff). The tree and global route of the top gave:

.. list-table::
   :header-rows: 1

   * - Run
     - Hold cells at the tree
     - Share at global route
     - Setup at SS
     - Hold at FF
   * - ``top-grt-14`` (no lead)
     - 1,159 (12.40%)
     - 12.94%
     - +15.9 ps
     - +8.3 ps
   * - ``top-cts-10``, ``top-grt-15`` (lead)
     - 783 (8.72%)
     - 9.02% (814 cells, 82.0 of 909.3 um²)
     - +23.4 ps
     - +8.1 ps

The lead widens the spread of the top's own sinks on purpose: 51.4 ps at SS and 35.8 ps at FF at the tree, against
the plan's 30 ps, while the flat skew over every sink stays at 65.5 ps and 46.3 ps, against 100 ps.

Hold on the routed top
----------------------

The routed top with the lead (``top-route-8``) read hold at FF of -0.6 ps on its extracted parasitics, against
+8.1 ps at global route, on a scan hop from a led register to one that is not (``u_epoch.prescaler[8]_reg`` to
``u_epoch.epoch[2]_reg/SI``), and -0.4 ps on ``desc_valid[3]`` to ``u_west_station.station_valid[3]_reg``. The
post-route stage took no cell: its delay cells need a second detailed route, which the flow does not run since
``top-eco-2`` (89 violations and a crash). A 12 ps hold margin at the tree and global route (``top-cts-11``,
``top-grt-16``) gave the descriptor station 801 delay cells against 645, 10.47% of the top's cell area at the tree,
and global route then missed setup through three settling rounds (-19.6, -64.0 and -6.6 ps), so it was dropped.

The post-route stage now takes each endpoint under its 3 ps margin by swapping one cell on the path for its twin of
the next slower threshold flavour (SL to L, L to R). The twin has the same footprint and pins, so no wire changes
and the routed database is written as it stands. The cell is found by walking back from the endpoint along the
least hold slack, and is taken only where the worst setup slack through it covers the 20 ps reserve. On a copy of
``top-route-8`` (``top-eco-5``) three swaps took hold at FF from -0.6 to +0.1 ps with setup unchanged at +6.5 ps:

.. code-block:: text

   eco: u_epoch.epoch[2]_reg/SI misses the hold margin by 3.6 ps, u_epoch.prescaler[8]_reg swapped from SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R
   eco: u_west_station.station_valid[3]_reg/D misses the hold margin by 3.4 ps, wire402 swapped from BUFx5_ASAP7_75t_SL to BUFx5_ASAP7_75t_L
   eco: u_reg_block.top_rdata[12]_reg/SI misses the hold margin by 2.9 ps and has no cell left to slow
   eco: u_west_station.station_valid[3]_reg/D misses the hold margin by 1.5 ps, wire402 swapped from BUFx5_ASAP7_75t_L to BUFx5_ASAP7_75t_R

The third endpoint keeps +0.1 ps, under the stage's 3 ps margin, since no cell on its path has a slower twin with
the setup slack to spare.

Trials not taken
----------------

Before the coupled estimate, a trial on a copy of ``rel-2``'s build gave every band-crossing net whose driver was
weaker than drive 4 a BUFx6f at its driver in the settling pass. It buffered 356 nets in its first round, far more
than the 45 nets with a drive-2 driver that were at risk, and its detailed route ended with one M2 spacing
violation that 64 iterations did not clear, on a repair buffer's net (``net2347``) beside ``u_lane3``'s west edge
at (4.74, 28.26) um. Slew was not measured, and the trial was dropped for the coupled estimate, which acts on every
net by its load instead of its driver.

A route-clearing stage for such a violation was also tried on that database: it removed the wires of the nets named
in the router's report and ran the router again. The router took every net again (the whole first iteration, over
an hour at 2 threads) and ended with the same violation at the same place, so the stage was not added to the flow.

Results
-------

The top was built again from its tree at commit d5218cd (``top-cts-12``, ``top-grt-17``, ``top-route-9``), which
repeated ``top-cts-10``, ``top-grt-15`` and ``top-route-8`` to the picosecond, and its post-route stage
(``top-eco-6``) made the same three swaps as ``top-eco-5``.

.. list-table::
   :header-rows: 1

   * - Item
     - ``top-route-6`` (fifth pass)
     - ``top-route-9``, ``top-signoff-10``, ``flat-6``, ``own-checks-7``
   * - sign-off
     - SIGNOFF OPEN on the mutant draw alone, 28 checks pass
     - SIGNOFF OPEN on the mutant draw alone (25 of 30, the same five survivors), 28 checks pass
   * - setup at SS, hold at FF, against the views
     - +32.9 ps, +0.7 ps
     - +6.5 ps, +0.1 ps
   * - worst slew at SS
     - 108.5 ps
     - 107.1 ps (``wire3311/A``)
   * - flat, func
     - setup +10.0 ps, hold +18.6 ps at SS and +0.7 ps at FF
     - setup +2.3 ps, hold +18.6 ps at SS and +0.1 ps at FF
   * - flat, shift
     - hold +18.6 ps at SS and +0.7 ps at FF
     - hold +18.6 ps at SS and +0.1 ps at FF
   * - flat insertion and skew
     - 534.1 and 69.4 ps at SS, 315.6 and 47.6 ps at FF
     - 536.4 and 81.8 ps at SS, 316.2 and 49.8 ps at FF
   * - the top's own sinks, flat
     - 25.7 ps at SS, 31.6 ps at FF
     - 69.2 ps at SS, 49.8 ps at FF (the lead)
   * - hold buffers at the top
     - 12.79% (13.08% on the corrected count of ``rel-2``'s top)
     - 9.02% (814 cells, 82.0 of 909.3 um²)
   * - IR drop, wire, power
     - 0.84%, 84,096 um, 62.6 mW
     - 0.86%, 83,697 um, 62.6 mW
   * - port-budget rows broken
     - 23
     - 25

Setup margin fell (+6.5 ps against +32.9 ps at the top, +2.3 ps against +10.0 ps flat), but the worst flat path
(``u_lane2/reset_hold_reg`` through ``busy`` to ``u_clocks.gate_enable[2]_reg``) passes through no led register,
and its cause was not analysed. The port-budget check breaks two more rows: the lanes' ``desc_*`` inputs now read
-11.2 ps of hold on the top's side in both modes (at ``u_lane2/desc_data[62]``), since the led station changes the
signal before the lane's mean arrival, where the budget allows none, and the lanes' ``busy`` output reads -14.9 ps
of setup; the fair-share partition's ``rst`` input no longer breaks. Flat hold passes on every such path (station
to ``u_lane2`` +7.9 ps at FF). Sign-off's clock check, which holds the registers on port paths within 41.65 ps of
their mean arrival, reads 36.0 ps at SS, 30.1 ps at TT and 26.3 ps at FF (``u_east_station.verdict_data[8]_reg``
against a mean of 450.5 ps at SS and 269.0 ps at FF), against the model's 25 and 16 ps, so the lead leaves 5.6 ps
of that window at SS. Both hold figures of +0.1 ps are the endpoint
``u_reg_block.top_rdata[12]_reg/SI``, a scan hop from ``u_fs_station3.request_len[12]_reg`` whose path has no cell
with a slower twin to spare; it is a thin margin, listed here as a weakness of this top.

The final global route of every build since ``top-grt-15`` also judges setup on the router's own routes of the
nets that it then guides straight across a band, so a detour that the guides remove can still send the settling
loop round again. In the third release rebuild (``rel-3``) that cost two settling rounds that read -115.8 and
-100.5 ps on one such net (``net5263``, 311.8 um of guides for 70.5 um of half-perimeter) before the route was
accepted. That is listed as a weakness of the loop.

The third release rebuild (``rel-3``, ``release_1_0.rst``) ran this code from an empty ``build/``. Both partitions
signed off again, but the top's detailed route kept one short at ``u_lane3``'s west edge and stopped the top before
extraction, so the coupled slew estimate and the lead are shown on the main build only.
