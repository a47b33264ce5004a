Seventh pass: the top's detailed route at the partitions' edges
===============================================================

This pass changes only the top's global-route and post-route stages (commits 2325508, 5f3ee1d, 4889aec and
fda0a74). It follows the third release rebuild (``rel-3``), whose top stopped in its detailed route with one
violation. The first changes were tried on a copy of that build's top, where the partitions, the top's netlist and
its global routes are ``rel-3``'s and only the guide file differs; the later ones came from the tops of the fourth
rebuild (``rel-4``, ``release_1_0.rst``), which ends with the top signed off but for the mutant draw.

The short at u_lane3's west edge
--------------------------------

``rel-3``'s detailed route kept one short through its last iteration:

.. code-block:: text

   violation type: Short
           srcs: inst:u_lane3 net:lane_desc_data\[385\]
           bbox = (4.7520, 24.0000) - (4.8430, 24.0320) on Layer M6

The wires of ``lane_desc_data[385]`` in ``rel-3``'s failed database (``7_route_failed.odb``) show the cause. The net
runs from its driver in the west column on M6 at y = 24.016 um to x = 4.816 um, rises to an M7 track at x = 4.816
um, runs north on M7 to y = 56.080 um, above the lane, and comes down to the lane's ``desc_data[1]`` pin on M4 at
the lane's west edge. The lane starts at x = 4.752 um, so the M7 track at 4.816 um lies over the lane, and the via
from it down to M6 at y = 24.016 um lands in the lane's M6 obstruction. The net's guides allowed nothing else: its
M7 guide was the one routing-cell column from 4.56 to 5.13 um, which straddles the lane's edge, and only the part
of that cell outside the lane, 4.56 to 4.752 um, can take a via down to M6. That part holds three M7 tracks (4.560,
4.624 and 4.688 um, on the 64 nm grid), under a column that carries many descriptor trunks, and no power strap. The
router had no legal place for the step inside the guides.

The detailed route reads guides by whole routing cells, so cutting a guide back inside the straddling cell changes
nothing. The final global-route pass now widens the guides instead: each guide whose part outside a partition is
less than one routing cell (0.57 um) deep gains a copy of itself, on the same layer, in the next cell outward,
unless that cell lies in another partition. The copy reaches no deeper into a partition than the guide did. On
``rel-3``'s routes this added 1,697 guide boxes to 418 nets.

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - ``top-grt-18``
     - the final global-route pass at 2325508 on ``rel-3``'s settled netlist (its third round), 4 threads
     - the same database as ``rel-3``'s (byte for byte) and the same guide file with 1,697 boxes added, none
       removed; overflow 27, 4 nets guided straight, hold +8.1 ps at FF
   * - ``top-route-10``
     - the top's detailed route (the partitions' route script, 64 iterations at most) on ``top-grt-18``, 6 threads
       beside the release rebuild ``rel-4``
     - 0 violations after 20 iterations, 4,588 s; 84,291 um of wire and 57,673 vias. Violations by iteration:
       1,639, 294, 216, 26, 14, 13, 13, then one M3 spacing violation from the 7th to the 16th, two in the 17th
       and 18th, none in the 19th

``rel-3``'s own route of the same netlist and routes, with the guides unwidened, went from 1,082 violations to 11 in
six iterations and kept the M6 short for the rest of its 64. The widened guides gave the router the outer cell's
M7 tracks for the step, and that short did not occur. One stubborn violation still stood for ten iterations before
it cleared, as one did in ``rel-2`` for 27 iterations, so a route that ends with a few violations at the top
remains possible; the route stage then stops with the failed database kept, as before. A clearing round (rip up the
nets of each remaining violation and route again on widened guides) is the next step if it recurs; it was not
added, since it changes the route script that the partitions share.

The final pass's setup through straightened nets
------------------------------------------------

``rel-3``'s settling loop read -22.1, -115.8 and -100.5 ps at SS in its three rounds, the last two on ``net5263``,
whose 311.8 um of guides the final pass then replaced by a straight trunk over its 70.5 um of half-perimeter. Its
last two rounds were spent on a miss that the guides then removed. The final pass now reads the setup of every
endpoint in the fanout of a straightened net (the endpoints of paths through it) with every wire estimated from
placement, where the net takes about its half-perimeter as on its straight guides, and every other endpoint from
the global routes; the pass accepts on the worst of both. ``reports/grt_final_N_detour_setup.txt`` lists both
readings.

On ``rel-3``'s third-round netlist (``top-grt-18``) the global routes read -100.5 ps at SS as before, no endpoint
outside the straightened nets' fanout misses setup, and the six endpoints behind them read from +28.1 ps
(``u_handshake.ack_rdata[25]_reg/D``) to +583.3 ps, so the pass accepts in that round.
In ``rel-3`` the same netlist was the last round and went to the detailed route anyway, so the change saves rounds,
not a miss. A real setup miss behind a straightened net is still read, on placement estimates.

Setup on the routed top
-----------------------

The post-route stage, run on ``top-route-10`` (run ``top-eco-7``, beside ``rel-4``), stopped at first: the routed top
read -7.6 ps at SS and -1.8 ps of hold at FF, and after its hold swaps setup was still -7.6 ps, which the stage took
as a fault of the swaps. The setup path runs from ``u_lane2/busy`` (668.9 ps in the lane's SS view) through two OR
gates and three long-wire buffers (``wire4046``, ``wire4045``, ``wire4044``, BUFx4f in L) to
``u_clocks.gate_enable[2]_reg`` in the east strip. Flat timing of the sixth pass had already named it the top's most
critical path (+2.3 ps, ``flat-6``), so a few ps of routing decide it from build to build.

The stage now takes setup misses first, by the hold swaps' method in the other direction: walking back from the
endpoint along the least setup slack, the first cell with a faster threshold twin (R to L, L to SL) whose worst hold
slack at FF keeps 10 ps (``eco_hold_reserve``) is swapped in place, one a miss a round, for up to ten rounds. It
stops only where the hold swaps make setup worse than they found it; a miss that is left is reported and judged at
sign-off. The worst slack after the swaps is read after a full timing update, since read incrementally after
``replace_cell`` it gave -4,254.7 ps on a layout whose worst path met setup.

.. list-table::
   :header-rows: 1

   * - Step of ``top-eco-7``
     - Setup at SS
     - Hold at FF
   * - routed, extracted
     - -7.6 ps
     - -1.8 ps
   * - ``wire4044`` and ``wire4045`` from L to SL
     - +4.4 ps
     - -1.8 ps
   * - 128 hold swaps (the descriptor inputs' buffers from L to R)
     - +4.4 ps
     - +0.3 ps

The finish stage on that database read the same slacks on its own extraction, no pin over the slew or capacitance
limits, and the clock tree at SS with 523.5 ps of insertion and 76.6 ps of flat skew from the views (59.0 ps at
FF). ``rel-3``'s top was built before the slew fix of the sixth pass had shown on a second build, so this is the
first build besides the main one with no slew pin over the limit on the flow's extraction; sign-off's own
extraction did not run on it.

M7's resistance in the coupled estimate
---------------------------------------

The fourth release rebuild's first top (``rel-4``, at 5f3ee1d; see ``release_1_0.rst``) routed with no violation and
met setup (+0.1 ps at SS) and hold (+6.3 ps at FF) after its post-route stage, but its finish stage read three pins
over the SDC's 120 ps at SS on the flow's own extraction:

.. code-block:: text

   Pin                                    Limit    Slew   Slack
   u_clocks.gate_enable[0]_reg/D         120.00  199.82  -79.82 (VIOLATED)
   u_clocks.g_lane[0].u_gate.u_cell/SE   120.00  155.34  -35.34 (VIOLATED)
   u_clocks.gate_enable[0]_reg/SE        120.00  155.29  -35.29 (VIOLATED)

Both nets run from a buffer in the channel under ``u_lane0`` (``wire4036``, BUFx12f, and ``load_slew4966``, BUFx16f,
both at y = 227.6 um) to lane 0's root clock gate and its enable register in the south strip (y = 2.7 um), about
225 um on M7 with no buffer between. Extraction gives ``net4033`` 37.2 fF and 3,502 Ohm, 2,812 Ohm of it in the one
M7 segment (M7 is 12.5 Ohm/um). Global route had read neither net over the limit, in either round.

The cause is the coupled estimate of the sixth pass. ``set_layer_rc`` takes a resistance that is left out as zero
(its script sets ``res 0.0`` unless ``-resistance`` is given), and the estimate gave only ``-capacitance``. So while
slew and capacitance were repaired and judged, M7 had its coupled capacitance and no resistance at all, and a long
M7 net looked like a lumped load that a large buffer drives well. The main build's top of the sixth pass
(``top-route-9``) and ``top-eco-7`` happened to have no such net over the limit. The estimate now sets the
platform's M7 resistance, read from the platform's RC script, together with the coupled capacitance (commit
4889aec), and the top of ``rel-4`` was rebuilt from its global route with it.

Clock nets guided straight, and capture registers for the last hold misses
--------------------------------------------------------------------------

``rel-4b``'s top failed sign-off on one detoured clock trunk (``release_1_0.rst``). The final global-route pass
now guides clock nets straight under the same rule as signal nets, and the post-route stage, where a hold miss's data
path has no cell left to slow, swaps its capturing register for the slower twin if the register's outputs keep the
setup reserve and the endpoint's hold slack grows (commit fda0a74). The top of ``rel-4`` was built once more from its
global route with them (``rel-4c``):

.. list-table::
   :header-rows: 1

   * - Stage of ``rel-4c``
     - Result
   * - global route
     - accepted in its second round (+19.5 ps at SS on the global routes, no slew or capacitance miss on the coupled
       estimate, hold +8.2 ps at FF); three nets guided straight, ``clock_channel_2_west_03473`` among them
       (193.8 um of guides for 56.6 um of half-perimeter)
   * - detailed route
     - 0 violations, 2,505 s at 11 threads
   * - post-route stage
     - routed setup +6.0 ps at SS and hold -2.3 ps at FF; 105 hold swaps, 34 of them station registers from L to
       R, took hold to +1.8 ps with setup unchanged; no setup swap was needed
   * - finish
     - the same slacks on the flow's extraction, and no pin over the slew or capacitance limits

Its sign-off (``--record``) is SIGNOFF OPEN with 28 checks passed and only the mutant draw open on its pending row:
setup +6.0 ps at SS, hold +2.1 ps at FF, the worst slew 112.6 ps at SS, and the port-register window at 35.8 of
41.65 ps. Four detailed routes on the widened guides (``top-route-10`` and the three tops of ``rel-4``) ended with no
violation, the longest stubborn stretch being ten iterations with one M3 spacing violation; a route that ends with a
few violations stays possible, and the route stage then stops with the failed database kept.
