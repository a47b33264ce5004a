Own checks
==========

These scripts measure the targets that the sign-off command does not: timing across the hierarchy, the flat
clock tree, clock slew against the constraints of every level, utilization and channels, hold-buffer area,
SLVT share and idle power. Each prints its progress, writes a short report under ``build/own_checks/``, ends
with a ``PASS`` or ``FAIL`` line and a ``N passed, N failed`` line, and exits nonzero on a miss. An input that
is missing or can't be read, a line it can't parse and an empty section stop it with ``FAIL``.

Every script takes its database, netlist and parasitics paths as arguments or environment variables, so you
can give it the final views (``build/LEVEL/8_final.odb``, ``8_final.v``, ``8_final.spef``) once they exist. No
level had reached them yet. The figures below (run ``own-checks-1``, commit 9e2c9b7's scripts) were measured on
copies of these databases, taken so that no
running flow could change them between scripts:

.. list-table::
   :header-rows: 1

   * - Level
     - Database
     - Written
   * - ``afd_lane``
     - ``6_grt.odb`` (``2_floorplan.odb`` for the start)
     - 01:52 (01:33)
   * - ``afd_fairshare``
     - ``6_grt.odb`` (``2_floorplan.odb`` for the start)
     - 03:24 (01:57)
   * - ``jabiru_afd``
     - ``4_place.odb`` (``2_floorplan.odb`` for the start)
     - 02:46 (02:43)

The top has no clock tree at placement, so every flat clock and timing figure below shows the missing trunks,
not the design. The parasitics are estimated from placement, and the SRAM has only a typical view, so the
timing and power figures are estimates.

Netlists and estimated parasitics
---------------------------------

``tests/flat_views.tcl`` writes a level's netlist and its parasitics, estimated from placement with the wire
settings of the level's own flow, for a database that has no extracted SPEF yet::

   VIEW_DB=build/afd_lane/6_grt.odb VIEW_OUT=build/own_checks/views \
     openroad -threads 4 -no_init -exit tests/flat_views.tcl

It took 10 to 30 s a level. Given ``build/own_checks/faults/missing.odb``, it stopped with
``views: FAIL cannot read build/own_checks/faults/missing.odb``.

Flat timing
-----------

``tests/flat_timing.tcl`` runs in ``sta``, one mode and one corner a session. It reads the kit's views of the
corner, the top netlist and both partition netlists, links the top, and reads the top's parasitics and each
partition's once for every copy (``read_spef -path u_lane0`` and so on). It then reads the top's constraints of
the mode with the tree taken as built, adds the 10% derate of the SRAM's typical-only view (which the lane
constraints carry and the top's omit), propagates the clocks and reports setup and hold slack. For each
partition it reports the worst setup and hold path through its inputs and through its outputs. The same
session then runs the clock tree and clock slew checks below::

   FLAT_MODE=func FLAT_CORNER=SS \
   FLAT_TOP_NETLIST=build/own_checks/views/jabiru_afd.v FLAT_TOP_SPEF=build/own_checks/views/jabiru_afd.estimated.spef \
   FLAT_LANE_NETLIST=build/own_checks/views/afd_lane.v FLAT_LANE_SPEF=build/own_checks/views/afd_lane.estimated.spef \
   FLAT_FAIRSHARE_NETLIST=build/own_checks/views/afd_fairshare.v FLAT_FAIRSHARE_SPEF=build/own_checks/views/afd_fairshare.estimated.spef \
     sta -no_splash -threads 4 -exit tests/flat_timing.tcl

Note that the kit's clock gate passes no rising edge in OpenSTA once ``scan_en`` holds it open, which left
every register behind a gate untimed in shift mode in the first run. The session now reads a copy of the
sequential Liberty whose falling arc has no condition, as the sign-off command does.

A session took 200 to 220 s on four threads at 142,592 instances, with 2.9 GB of memory. The reports are
``build/own_checks/flat/MODE_CORNER/timing.rpt``, with the worst paths in ``setup_paths.rpt``,
``hold_paths.rpt`` and ``crossing_*_paths.rpt`` beside it.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
   * - ``func`` SS
     - -2391.3
     - -3,990,062
     - -1942.6
     - -5,847,877
   * - ``func`` FF
     - -1814.0
     - -1,064,343
     - -1518.8
     - -4,187,089
   * - ``shift`` SS
     - -455.5
     - -810
     - -1942.6
     - -5,813,965
   * - ``shift`` FF
     - +154.7
     - 0
     - -1518.8
     - -4,162,769

In ``func`` at SS every boundary misses, in both directions. The worst crossing paths there are these:

.. list-table::
   :header-rows: 1

   * - Boundary
     - Setup (ps)
     - Hold (ps)
   * - into ``u_lane0``
     - -637.1 (``u_west_station.station_data[79]_reg`` to ``input_key[79]_reg``)
     - -1942.6 (``u_epoch.epoch[3]_reg`` to ``input_epoch[3]_reg``)
   * - out of ``u_lane0``
     - -2013.7 (``u_counters.cfg_rdata[6]_reg`` to ``u_handshake.ack_rdata[6]_reg``)
     - -389.3 (``u_decide.verdict_q[1]_reg`` to ``u_east_station.verdict_data[1]_reg``)
   * - into ``u_fairshare``
     - -934.7
     - -1324.5
   * - out of ``u_fairshare``
     - -1365.5 (to ``u_clocks.gate_enable[3]_reg``)
     - -937.5

They follow the clock arrivals at the partition pins, which differ by up to 1.4 ns because the top has no
trunk. The worst path in ``shift`` at SS, -455.5 ps, is a ``pclk`` to ``clk`` crossing from
``u_apb_slave.request_address[11]_reg`` to a clock gate's enable, held to its 833 ps bound. It does not depend
on the tree and shows in both modes.

A lane parasitics path that does not exist (``FLAT_LANE_SPEF=build/own_checks/views/afd_lane.estimated.spef.missing``)
stopped the session after linking::

   flat: FAIL cannot read the parasitics build/own_checks/views/afd_lane.estimated.spef.missing

Clock insertion and skew
------------------------

``tests/clock_tree.tcl`` takes the latest arrival of the rising edge of ``clk``, from the top's clock port, at
every flop clock pin and every macro clock pin of the chip (the SRAM write clocks included), and judges the
latest arrival against the insertion limit of 595 ps and the spread against the skew limit of 100 ps. For each
partition it takes the arrival at the top's driver of the partition's clock net as the pin, so the top's last
wire counts to the partition, and judges each lane tree against 250 ps and the fair-share tree against each
lane's within 25 ps. It lists every macro clock pin with its arrival. The report is
``build/own_checks/flat/MODE_CORNER/clock_tree.rpt``.

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion (ps)
     - Skew (ps)
     - Lane trees (ps)
     - Fair-share tree (ps)
   * - SS
     - 4100.5
     - 3290.1
     - 243.5 to 244.6
     - 226.6
   * - FF
     - 3049.7
     - 2784.9
     - 146.3 to 147.3
     - 133.9

The figures are the same in both modes. The latest sink at SS is the write clock of
``u_lane0/u_record.g_bank[1].u_sram.u_macro``, and the partition pins are reached between 2416 ps
(``u_lane3``) and 3856 ps (``u_lane0``), so only the partition trees meet their budgets. The fair-share tree
is 17 to 18 ps earlier than the lane trees at SS and 12 to 13 ps at FF.

A copy of the top constraints that disables the clock arc of the root gate of lane 0
(``set_disable_timing -from CLK -to GCLK`` on ``u_clocks.g_lane[0].u_gate.u_cell``) left lane 0 without a
sink of ``clk``. The check counted the lane's flops among the sinks that no rising edge reaches, and then
stopped::

   flat: FAIL clock reaches every sink: 1736 of 10164 sinks without a rising edge {u_lane0/u_decide.compare_len[13]_reg/CLK} ...
   flat: FAIL no sink of clk in u_lane0

Clock slew
----------

``tests/clock_slew.tcl`` reads the ``set_max_transition`` limits of each level's constraints for the mode. A
limit on the whole design binds that level's clock pins, and one with ``-clock_path`` or on named clocks binds
the pins of those clocks' trees. Any other form stops the check. It then reads the slew at every pin of every
clock tree in the flat session (buffers, gates, macro and flop clock pins) and judges each level at its worst
pin. The report is ``build/own_checks/flat/MODE_CORNER/clock_slew.rpt``.

The partitions limit every pin to 120 ps, and the top's constraints set no limit, so the top's pins are only
reported. At SS the root buffer input of every partition is over its limit, from 210.6 ps
(``u_lane2/clkbuf_0_clk/A``) to 232.9 ps (``u_lane0/clkbuf_0_clk/A``), since the top's gate drives each
partition pin without a trunk. Every other partition pin is within it. At FF the worst pin is 116.9 ps and
every level passes. The top's own worst clock pin is 9165 ps at SS.

A copy of the lane constraints with ``set_max_transition 20 -clock_path [get_clocks clk]``
(``FLAT_LANE_SDC``) bound every lane clock pin to 20 ps. At FF, where the lanes pass against 120 ps, each lane
then failed, and the fair-share partition, whose constraints were unchanged, still passed::

   flat: PASS clock slew in u_fairshare: 110.1 ps at u_fairshare/clkbuf_0_clk/A against 120, 0 of 3464 pins over
   flat: FAIL clock slew in u_lane0: 116.9 ps at u_lane0/clkbuf_0_clk/A against 20, 132 of 2846 pins over

Utilization and channels
------------------------

``tests/utilization.py`` judges each level's floorplan database against its starting utilization, within 2
points, and reports the utilization of a later database. A partition counts its cells and macros over the
core, and the top counts its own cells over the core outside the partitions. Fill and decap cells are left out.
On the top it also checks the outline, twice as tall as wide, and the four channels between the partition
bands, which must be open and at most 12 um::

   openroad -python -exit -no_init tests/utilization.py \
     --start build/afd_lane/2_floorplan.odb --start build/afd_fairshare/2_floorplan.odb \
     --start build/jabiru_afd/2_floorplan.odb --current build/afd_lane/6_grt.odb \
     --current build/afd_fairshare/6_grt.odb --current build/jabiru_afd/4_place.odb

.. list-table::
   :header-rows: 1

   * - Level
     - Start
     - Target
     - Later database
   * - ``afd_lane``
     - 52.0%
     - 52%
     - 56.6% at ``6_grt``
   * - ``afd_fairshare``
     - 54.9% (fails)
     - 58%
     - 68.6% at ``6_grt``
   * - ``jabiru_afd``
     - 9.9% (fails)
     - 52%
     - 11.2% at ``4_place``

The outline is 142.02 x 284.04 um and the channels measure 5.494 to 5.546 um. The check took a few seconds.
With ``u_lane0`` moved 10 um north in a copy of the top (``tests/plant_layout_fault.py channel``), it failed::

   utilization: check FAIL channels: 4 channels from 5.494 um (u_lane1 to u_fairshare) to 15.508 um (u_lane0 to u_lane1), above 0 and at most 12

Hold buffers
------------

``tests/hold_buffers.py`` counts the cells whose names begin with ``hold``, as ``repair_timing`` names them (and,
from run ``own-checks-7`` on, the top's own delay cells named ``shift_hold_``, ``boundary_hold_`` and ``eco_hold_``),
and judges their area against 10% of the level's standard-cell area (taps, fill and decap left out). Given
every level, it also adds up the chip with four lanes::

   openroad -python -exit -no_init tests/hold_buffers.py build/afd_lane/6_grt.odb \
     build/afd_fairshare/6_grt.odb build/jabiru_afd/4_place.odb

.. list-table::
   :header-rows: 1

   * - Level
     - Hold buffers
     - Area (um²)
     - Share of cell area
   * - ``afd_lane``
     - 1,086
     - 80.0 of 2,397.9
     - 3.34%
   * - ``afd_fairshare``
     - 1,060
     - 77.3 of 5,722.0
     - 1.35%
   * - ``jabiru_afd``
     - 0
     - 0 of 567.4
     - 0%
   * - chip
     -
     - 397.2 of 15,881.1
     - 2.50%

With the 2,351 other buffers of the lane renamed as hold buffers in a copy (``tests/plant_layout_fault.py
hold``), it failed::

   hold buffers: check FAIL afd_lane hold buffers: 3437 cells, 368.9 of 2397.9 um2 (15.38%), under 10%

SLVT share
----------

``tests/slvt_share.py`` counts the cells whose master ends in ``_SL`` and judges both their number and their
area against 35% of the level's cells, with the same cells left out as above. A master of no known flavour
stops it:

.. list-table::
   :header-rows: 1

   * - Level
     - By count
     - By area
   * - ``afd_lane``
     - 22.4% (4,326 of 19,330)
     - 19.4%
   * - ``afd_fairshare``
     - 17.2% (9,021 of 52,581)
     - 17.5%
   * - ``jabiru_afd``
     - 6.8% (249 of 3,669)
     - 4.8%
   * - chip
     - 19.9%
     - 18.2%

With every LVT cell of the lane swapped for its SLVT twin in a copy (``tests/plant_layout_fault.py slvt``), it
failed::

   slvt: check FAIL afd_lane SLVT: 9074 of 19330 cells (46.9%), 1427.2 of 2397.9 um2 (59.5%), at most 35%

Idle power
----------

``tests/power_activity.sh`` runs the bench's ``workload`` case on the three netlists, linked as the chip, and
records the activity of every net and cell pin in the full-load window (``load_start_ns`` to ``load_end_ns``)
and in the idle window after the buckets refill (``idle_start_ns`` to ``idle_end_ns``). The windows come from
the ``FIGURE`` lines of a whole run, which must end in ``BENCH PASS``. The cell models are written by Yosys from
the kit's Liberty at run time, and ``tests/power_cells.sv`` models the clock gate, whose Liberty holds only a
state table. ``tests/power_dump.sv`` is bound into the bench and writes a SAIF of one window, and
``tests/saif_activity.py`` turns it into a table of densities and duties::

   POWER_TOP_NETLIST=build/own_checks/views/jabiru_afd.v POWER_LANE_NETLIST=build/own_checks/views/afd_lane.v \
   POWER_FAIRSHARE_NETLIST=build/own_checks/views/afd_fairshare.v tests/power_activity.sh

``tests/power_ratio.tcl`` then reads the chip at TT with its parasitics, defines no clock, so that a closed gate
passes no activity, sets every driver's activity from the table, and compares the standard-cell power of the
two windows (macros left out) against 15%. At least 95% of the loaded drivers must take their activity from
the simulation::

   POWER_LOAD_ACTIVITY=build/own_checks/power/load.tsv POWER_IDLE_ACTIVITY=build/own_checks/power/idle.tsv \
   POWER_TOP_NETLIST=... POWER_TOP_SPEF=... (as for flat timing) sta -no_splash -threads 4 -exit tests/power_ratio.tcl

The bench passed on the netlists (12,000 verdicts, ``decisions_per_cycle`` 4.0000). The build took 14 minutes
on four cores, the three runs 2 minutes and the power session 9 minutes.

.. list-table::
   :header-rows: 1

   * - Window
     - Standard cells (mW)
     - Sequential (mW)
     - Combinational (mW)
     - Leakage (mW)
   * - full load, 2,499 ns
     - 49.861
     - 14.838
     - 35.025
     - 0.358
   * - idle, 833 ns
     - 2.492
     - 1.987
     - 0.505
     - 0.462

Idle is 5.0% of full load, against a limit of 15%, with 99.23% of 133,282 loaded drivers annotated. Note that
the activity comes from a run without cell delays, so glitches are left out, and that the top and the
fair-share partition have no clock tree yet, so the power of their tree buffers is missing from both windows.
Given the full-load table for the idle window, the check failed::

   power: check FAIL idle power: 49.861 mW against 49.861 mW under full load (100.0%), at most 15%

Unchecked
---------

No script has read a final database, an extracted SPEF or a routed top, because none exists yet. The partition
trees were measured from the top's gate outputs, so they include the slew of a pin that no trunk drives. The
top's constraints set no slew limit, so its clock pins are reported and not judged. A macro clock pin that no
clock reaches is not counted among the sinks, so only its partition's count shows it. Hold buffers added under
another name, for example by ``insert_buffer`` in an ECO, are not counted. Every clock tree figure fails today,
so the planted tree fault shows its own message rather than a change from pass to fail.

Final layouts
-------------

Run ``own-checks-2`` read the final databases of all three levels (``build/LEVEL/8_final.odb``, commit e5ffeee)
with ``tests/hold_buffers.py`` and ``tests/slvt_share.py``. Hold buffers are 3.34% of the lane's standard-cell
area, 1.35% of the fair-share partition's and 14.76% of the top's (1,156 cells, 118.0 of 799.5 um²), so the top
fails; the chip with every copy is at 3.20%. SLVT is 22.4%, 17.2% and 5.4% of the cells, 19.7% over the chip.

Final layouts of the second pass
--------------------------------

Run ``own-checks-3`` is ``make own-checks`` (commit 3fc33ea's scripts) on the final layouts of runs
``lane-route-3``, ``fairshare-eco-1`` and ``top-route-3``, with their extracted parasitics. It took 36 minutes beside
the top's sign-off. The ``own-layout`` recipe stopped after the utilization script failed, so the hold-buffer and
SLVT scripts were run by hand on the same databases; the recipe now runs every script and fails if any does.

.. list-table::
   :header-rows: 1

   * - Check
     - Measured
     - Result
   * - flat timing, both modes at SS and FF (``flat-2``)
     - see ``flat_timing.rst``; hold at FF -15.6 ps, fair-share tree 32.9 ps from the lanes'
     - FAIL
   * - starting utilization
     - lane 53.2%, fair-share 57.8%, top 9.3% of the area outside the partitions
     - FAIL on the top
   * - utilization of the final layouts
     - lane 58.0%, fair-share 72.3%, top 15.5%
     - reported
   * - outline and channels
     - 142.02 x 284.04 um; four channels of 6.302 to 6.346 um
     - PASS
   * - hold buffers
     - lane 4.07%, fair-share 1.31%, top 13.77%, chip 3.63% of standard-cell area
     - FAIL on the top
   * - SLVT share
     - lane 19.7%, fair-share 22.4%, top 5.5%, chip 20.1% of cells
     - PASS
   * - idle power
     - 5.33 mW idle against 50.87 mW under full load (10.5%) at TT, with 99.26% of 139,012 drivers annotated
     - PASS
   * - scan shift
     - 7 chains, 10,378 scan flops, 4,792 shift cycles
     - PASS
   * - four-state reset simulation
     - RTL and gate netlists: ``verdict_data`` known from cycle 4, APB outputs from ``pclk`` cycle 3
     - PASS

Idle power rose from the 5.0% of ``own-checks-1``, which rested on placement estimates and a top without its tree,
to 10.5% on the routed layouts. Its breakdown by level and by clock and logic was not analysed.

Third-pass layouts
------------------

Run ``own-checks-4`` is ``make own-checks`` (commit 4088e98's scripts) on the final layouts of runs ``lane-route-5``,
``fairshare-route-3`` and ``top-route-4``, the outline of the RTL freeze. It took 41 minutes beside the top's
sign-off. Starting utilization is now held to half a point and the channels to at least 3.24 um.

.. list-table::
   :header-rows: 1

   * - Check
     - Measured
     - Result
   * - flat timing, both modes at SS and FF (``flat-3``)
     - see ``flat_timing.rst``; func met at SS and FF, shift hold -0.6 ps at FF, lane tree 256.4 ps against 250
     - FAIL
   * - port budgets
     - the top's side of several lane and fair-share interfaces takes more than its 40% (specification, section
       Port budgets)
     - FAIL
   * - starting utilization
     - lane 51.7%, fair-share 58.5%, top 12.3% of the area outside the partitions
     - FAIL on the top
   * - utilization of the final layouts
     - lane 56.4%, fair-share 73.4%, top 21.3%
     - reported
   * - outline and channels
     - 140.40 x 280.80 um; four channels of 3.270 to 3.300 um
     - PASS
   * - hold buffers
     - lane 4.09%, fair-share 1.62%, top 13.45%, chip 3.75% of standard-cell area
     - FAIL on the top
   * - SLVT share
     - lane 19.7%, fair-share 21.9%, top 5.8%, chip 19.9% of cells
     - PASS
   * - idle power
     - 5.144 mW idle against 50.578 mW under full load (10.2%) at TT, with 99.27% of 139,756 drivers annotated
     - PASS
   * - scan shift
     - 7 chains, 10,378 scan flops, 4,792 shift cycles
     - PASS
   * - four-state reset simulation
     - RTL and gate netlists: ``verdict_data`` known from cycle 4, APB outputs from ``pclk`` cycle 3
     - PASS

Fourth-pass top
---------------

Run ``own-checks-5`` is the own checks of commit f975802 on the final layouts of runs ``lane-route-5``,
``fairshare-route-3`` and ``top-route-5``, run as their separate targets (``make flat-timing``, which is run
``flat-4``, then ``make own-layout``, ``make scan-shift``, ``make reset-x``, ``make port-budgets`` and
``make own-power``) beside the release rebuild and the top's sign-off.

.. list-table::
   :header-rows: 1

   * - Check
     - Measured
     - Result
   * - flat timing, both modes at SS and FF (``flat-4``)
     - func: setup +10.0 ps, hold +18.6 ps at SS and +1.0 ps at FF; shift: hold +18.6 ps at SS and +1.0 ps at FF;
       the lane tree 256.4 ps against 250 and the port budgets fail each session
     - FAIL (timing met)
   * - port budgets
     - 23 rows broken or without a path, all on the top's side (the tables of ``flat-4``; ``runs/port_budgets_flat5.txt`` has those of ``flat-5``, below)
     - FAIL
   * - starting utilization
     - lane 51.7%, fair-share 58.5%, top 12.3% of the area outside the partitions
     - FAIL on the top
   * - outline and channels
     - 140.40 x 280.80 um; four channels of 3.270 to 3.300 um
     - PASS
   * - hold buffers
     - lane 4.09%, fair-share 1.62%, top 12.79% (1,185 cells, 120.8 of 944.1 um²), chip 3.73% of standard-cell area
     - FAIL on the top
   * - SLVT share
     - lane 19.7%, fair-share 21.9%, top 7.2%, chip 20.0% of cells
     - PASS
   * - idle power
     - 5.170 mW idle against 50.633 mW under full load (10.2%) at TT, with 99.27% of 139,973 drivers annotated
     - PASS
   * - scan shift
     - 7 chains, 10,378 scan flops, 4,792 shift cycles, 210 s
     - PASS
   * - four-state reset simulation
     - RTL and gate netlists: ``verdict_data`` known from cycle 4, APB outputs from ``pclk`` cycle 3
     - PASS

Fifth-pass top
--------------

Run ``own-checks-6`` is ``make own-checks`` at commit 6a7cc17 on the final layouts of runs ``lane-route-5``,
``fairshare-route-3`` and ``top-route-6`` (its flat timing is run ``flat-5``), beside the release rebuild and the
top's sign-off. It ended with make's error status, from the checks that fail below.

.. list-table::
   :header-rows: 1

   * - Check
     - Measured
     - Result
   * - flat timing, both modes at SS and FF (``flat-5``)
     - func: setup +10.0 ps, hold +18.6 ps at SS and +0.7 ps at FF; shift: hold +18.6 ps at SS and +0.7 ps at FF;
       insertion 534.1 ps and skew 69.4 ps at SS, 315.6 ps and 47.6 ps at FF; the lane tree 256.3 to 256.4 ps
       against 250 and the port budgets fail each session
     - FAIL (timing met)
   * - clock slew, flat at SS
     - top 85.1 ps, fair-share 47.6 ps, lanes 63.0 ps, against 120
     - PASS
   * - port budgets
     - 23 rows broken or without a path, all on the top's side (``runs/port_budgets_flat5.txt``)
     - FAIL
   * - starting utilization
     - lane 51.7%, fair-share 58.5%, top 12.3% of the area outside the partitions
     - FAIL on the top
   * - outline and channels
     - 140.40 x 280.80 um; four channels of 3.270 to 3.300 um
     - PASS
   * - hold buffers
     - lane 4.09%, fair-share 1.62%, top 12.79% (1,185 cells, 120.8 of 944.1 um²), chip 3.73% of standard-cell area
     - FAIL on the top
   * - SLVT share
     - lane 19.7%, fair-share 21.9%, top 7.2%, chip 20.0% of cells
     - PASS
   * - idle power
     - 5.171 mW idle against 50.633 mW under full load (10.2%) at TT, with 99.27% of 139,973 drivers annotated
     - PASS
   * - scan shift
     - 7 chains, 10,378 scan flops, 4,792 shift cycles, 328 s
     - PASS
   * - four-state reset simulation
     - RTL and gate netlists: ``verdict_data`` known from cycle 4, APB outputs from ``pclk`` cycle 3
     - PASS

Sixth-pass top
--------------

Run ``own-checks-7`` is ``make own-checks`` at commit d5218cd on the final layouts of runs ``lane-route-5``,
``fairshare-route-3`` and ``top-route-9`` (its flat timing is run ``flat-6``), beside the top's sign-off and the
third release rebuild. From this run on, the hold-buffer check counts every delay cell that the flow adds for hold
(``hold``, ``shift_hold_``, ``boundary_hold_`` and ``eco_hold_``); its planted fault renames buffers with each
prefix in turn and fails (15.38% on the lane). It ended with make's error status, from the checks that fail below.

.. list-table::
   :header-rows: 1

   * - Check
     - Measured
     - Result
   * - flat timing, both modes at SS and FF (``flat-6``)
     - func: setup +2.3 ps, hold +18.6 ps at SS and +0.1 ps at FF; shift: hold +18.6 ps at SS and +0.1 ps at FF;
       insertion 536.4 ps and skew 81.8 ps at SS, 316.2 ps and 49.8 ps at FF; the lane tree 256.3 to 256.4 ps
       against 250 and the port budgets fail each session
     - FAIL (timing met)
   * - clock slew, flat at SS
     - top 85.9 ps, fair-share 47.6 ps, lanes 63.0 ps, against 120
     - PASS
   * - port budgets
     - 25 rows broken or without a path, all on the top's side (``runs/port_budgets_flat6.txt``)
     - FAIL
   * - starting utilization
     - lane 51.7%, fair-share 58.5%, top 12.3% of the area outside the partitions
     - FAIL on the top
   * - outline and channels
     - 140.40 x 280.80 um; four channels of 3.270 to 3.300 um
     - PASS
   * - hold buffers
     - lane 4.09%, fair-share 1.62%, top 9.02% (814 cells, 82.0 of 909.3 um²), chip 3.50% of standard-cell area
     - PASS
   * - SLVT share
     - lane 19.7%, fair-share 21.9%, top 7.9%, chip 20.0% of cells
     - PASS
   * - idle power
     - 5.219 mW idle against 50.598 mW under full load (10.3%) at TT, with 99.27% of 139,587 drivers annotated
     - PASS
   * - scan shift
     - 7 chains, 10,378 scan flops, 4,792 shift cycles, 408 s
     - PASS
   * - four-state reset simulation
     - RTL and gate netlists: ``verdict_data`` known from cycle 4, APB outputs from ``pclk`` cycle 3
     - PASS

The release rebuild
-------------------

The own checks ran again on the final layouts of the release rebuild, with ``rel-4``'s partitions and the top of
``rel-4c`` (commit fda0a74), beside that top's sign-off (``runs/release_1_0.rst``):

.. list-table::
   :header-rows: 1

   * - Check
     - Figures
     - Verdict
   * - flat timing, func and shift at SS and FF
     - func setup +1.7 ps at SS; hold +18.6 ps at SS and +5.5 ps at FF in both modes; flat insertion 533.6 ps and
       skew 73.5 ps at SS, 316.1 ps and 48.3 ps at FF; the lane tree 256.9 to 257.2 ps against 250 and the port
       budgets fail each session
     - FAIL (timing met)
   * - clock slew, flat at SS
     - top 71.1 ps, fair-share 47.6 ps, lanes 62.6 ps, against 120
     - PASS
   * - port budgets
     - 27 rows broken or without a path, all on the top's side (``runs/port_budgets_rel4c.txt``)
     - FAIL
   * - starting utilization
     - lane 51.7%, fair-share 58.5%, top 12.3% of the area outside the partitions
     - FAIL on the top
   * - outline and channels
     - 140.40 x 280.80 um; four channels of 3.270 to 3.300 um
     - PASS
   * - hold buffers
     - lane 4.09%, fair-share 1.62%, top 9.05% (828 cells, 83.3 of 920.6 um²), chip 3.51% of standard-cell area
     - PASS
   * - SLVT share
     - lane 19.7%, fair-share 21.9%, top 8.0%, chip 20.0% of cells
     - PASS
   * - idle power
     - 5.229 mW idle against 50.612 mW under full load (10.3%) at TT, with 99.27% of 139,645 drivers annotated
     - PASS
   * - scan shift
     - 7 chains, 10,378 scan flops
     - PASS
   * - four-state reset simulation
     - RTL and gate netlists: ``verdict_data`` known from cycle 4, APB outputs from ``pclk`` cycle 3
     - PASS
