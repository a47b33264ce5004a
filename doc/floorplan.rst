Jabiru-AFD top floorplan
========================

The top level of Jabiru-AFD is a die twice as tall as it is wide, filled by five partition bands. Each band spans
the die from west to east between two narrow station columns. From north to south the bands are ``u_lane0`` and
``u_lane1`` in R0, ``u_fairshare`` in R0, and ``u_lane2`` and ``u_lane3`` in MX, so that every lane's fair-share edge
faces the middle. Descriptors enter on the west edge and verdicts leave on the east edge, each level with its lane.
APB, clocks, resets and scan are on the south edge, with ``clk`` at mid-width under the clock trunks. The top's own
cells sit in the two columns, in the four channels between the bands and in a strip along the south edge.

The flow is ``flow/top_floorplan.tcl``, ``flow/top_pdn.tcl`` and ``flow/top_place.tcl``, with the settings in
``flow/jabiru_afd.tcl``. You build it with ``make jabiru_afd-place`` once both partitions are placed. The partitions
come in as views written by ``flow/abstract.tcl`` from their placed databases: an abstract LEF and one Liberty timing
model for each of the SS, TT and FF corners, each written in a session with that corner alone.

Outline
-------

The outline is derived from the partitions' placed sizes, which the floorplan script reads from their abstracts.
Both partitions are 132.948 um wide. With ``NUM_CLASSES`` = 5 the lane is 50.22 um tall (182 rows) and the
fair-share partition 60.75 um (221 rows).

The partition width and the row counts are chosen together, as the least die that meets the starting utilizations.
For each width on the site grid, the lane takes the fewest rows within half a point of 52% and the fair-share
partition the fewest within half a point of 58%, and the die is the larger of the width from the bands and half the
height of the stack. A lane's row count must be 8k + 6, so that the core's top edge, where the macro cluster sits
flush, stays on the M4 track grid of the macro pins. The least die comes at 132.948 um, with the lane at 51.7% (3,347
um² of cells, taps and macros) and the fair-share partition at 58.5% (4,602 um² of cells and taps). The stack then
has 0.21 um to spare, less than a row, so any added row moves the die to 140.67 x 281.34 um, over the 39,500 um²
goal. Seven further widths up to 133.326 um give the same die.

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Value
   * - west column, least
     - 129 station flops of 0.36 um² and their port buffers for each lane band at 52%, plus the 0.54 um keep-out
       and one M7 supply pair, on the 0.432 um grid common to M5 tracks and sites
     - 4.32 um
   * - east column, least
     - one scan flop beside the 0.54 um keep-out and one M7 supply pair
     - 2.70 um
   * - channel, least
     - two lanes' request, response and return stations (118 flops) at 52% over 132.948 um, plus two keep-outs
     - 3.24 um
   * - south strip, least
     - register block, synchronizers and clock root, plus one keep-out
     - 5.40 um
   * - track margin
     - one M6 track, for the move that puts each band's pins on track
     - 0.064 um
   * - width from the bands
     - 4.32 + 132.948 + 2.70
     - 139.968 um
   * - height from the stack
     - 4 x 50.22 + 60.75 + 4 x 3.24 + 5.40 + 0.064 + 2 x 0.27 (core margins)
     - 280.594 um
   * - die
     - width = max(139.968, 280.594 / 2), rounded up to a row height, and height = 2 x width
     - 140.40 x 280.80 um (39,424 um²)

The stack sets the height. The 0.432 um left over in the width goes to the west column (4.752 um), and the 18.63 um
of height outside the bands gives channels of 3.288 um and a strip of 5.478 um.

.. list-table::
   :header-rows: 1

   * - Band
     - Orientation
     - Origin (um)
     - Channel below (um)
   * - ``u_lane0``
     - R0
     - (4.752, 230.304)
     - 3.300
   * - ``u_lane1``
     - R0
     - (4.752, 176.784)
     - 3.270
   * - ``u_fairshare``
     - R0
     - (4.752, 112.764)
     - 3.300
   * - ``u_lane2``
     - MX
     - (4.752, 59.244)
     - 3.300
   * - ``u_lane3``
     - MX
     - (4.752, 5.724)
     - south strip, 5.454

Each band is first placed at its derived origin and then moved west and south by less than one track, so that its
pins on the first horizontal and first vertical pin layer lie on the top's tracks in either orientation. The moves
do not add up from band to band, so every channel stays within a track of its derived width; the script fails if
any channel exceeds 12 um or the stack does not fit. The figures above are those of run ``top-place-5``, and the
script derives them again whenever a partition changes size.

The top's own cells, taps included, take 562.8 um² at the floorplan, so they fill 12.1% of the 4,641 um² outside the
partitions (run ``top-place-5``). The specification's starting utilization of 52% for the top cannot be reached,
because the least widths of the columns, channels and strip, not the top's cells, set the area outside the bands.
The floorplan check therefore holds the top to 52% as a ceiling.

Rows, keep-outs and taps
------------------------

Rows cover the core, which stops one row short of the south and north die edges so that no rail lies on the die
edge. Rows are cut 0.54 um around each band. Rows in the columns and channels are too short for the tap cell
command's own placement beside a block, so the script places ``TAPCELL_ASAP7_75t_R`` in every row segment, at the
segment's west end and then every 25 um. No cell is then more than 25 um from a tap along its row, against the
30 um rule, and the script fails if a segment has no tap.

Pins
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Placement
   * - ``desc_valid[p]``, ``desc_data[128p+127:128p]``
     - west
     - level with the matching pin of ``u_lanep``, on its layer
   * - ``verdict_data[8p+7:8p]``
     - east
     - level with the matching ``verdict`` pin of ``u_lanep``, on its layer
   * - ``clk``
     - south
     - mid-width
   * - ``apb_*``, ``presetn``, ``pclk``
     - south
     - spread over 8% to 46% of the width, on M5
   * - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - spread over 54% to 80% of the width, on M5

Power grid and routing layers
-----------------------------

M1 and M2 rails follow the rows and rise to M7 straps through stacked vias. The M7 straps run north to south in
pairs of 0.544 um, one pair in each station column, so that every row segment of the columns reaches a strap, and
over the bands at a pitch of 10.8 um with one pair centred on the die's middle, where each lane's M6 supply pins
are fed. Four more pairs halve the pitch from 48.6 to 91.8 um, where the clock root and the first buffers of the
middle clock trunks draw from one row of the south strip. The M7 straps cross
every band and connect to the partitions' M6 supply straps. All V6 cuts, in the stacks from the rails and over the
partitions, are spread to a pitch of 0.078 um to meet the cut spacing rule. M8 and M9 straps of 1.6 um, 1.1 um
apart at a pitch of 5.4 um, carry the supplies to the M9 bump sites, since the deck allows them no wider than 2 um.
The M9 straps are the top's supply pins. The integration notes, section Supplies, give the bump map.
Signals route on M2 to M7. Over a band the abstract blocks M1 to M6, so signals cross partitions on M7 only.

Checks
------

``tests/check_floorplan.py`` holds a placed database and the flow settings to these targets: utilization at the
floorplan and after placement, keep-outs, pin sides, band orientation and channel widths, routing and supply layers
against the limits, and scan chains. It walks every chain from ``scan_in`` to ``scan_out``. Chains 0 to 3 must pass
exactly through ``u_lane0`` to ``u_lane3`` and chain 4 through ``u_fairshare``. Chains 5 and 6 must hold the top's
``clk`` and ``pclk`` flops alone, with every scan flop on one chain. You run it with ``make check-floorplan-top``, and
``make check-floorplan-fault`` shows it failing on a keep-out wider than the floorplan's.
