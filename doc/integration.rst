Integration notes
=================

Jabiru-AFD is delivered as one hard block, ``jabiru_afd``, for each group of four 800GbE ports. The chip places
sixteen copies. This page tells you what the block expects from its surroundings. The ports, registers and resets
are specified in the interface specification.

Placement and pins
------------------

The block is a rectangle twice as tall as it is wide, 140.40 x 280.80 um (run ``top-place-5``). Descriptors
enter on the west edge in port order from north (port 0) to south (port 3), and verdicts leave on the east edge in
the same order, so that each port's pins sit beside its lane. APB, both clocks, both resets and the scan ports are
on the south edge, with ``clk`` at mid-width. Signals use M2 to M7 and the supplies use M7 to M9. Keep other routing
off M2 to M7 over the block.

The table gives every signal pin by edge, with its layer and its span along the edge, measured from the block's
south-west corner (x along the south edge, y along the west and east edges). Port p's descriptor and verdict pins
face lane p, with port 0 to the north. The pins are placed at the floorplan and do not move after it; the table
comes from the final layout of run ``top-route-9``, and is the same as that of ``top-route-6`` and of the release
rebuild's top (``rel-4c``).

.. include:: pin_table.inc

Clocks and resets
-----------------

``clk`` runs at 1.2 GHz and ``pclk`` at 100 MHz, asynchronous to each other. In scan shift both run at 100 MHz with
``scan_en`` high. Drive both resets asynchronously. Each is synchronized inside the block, so hold ``rst_n`` low for
at least 16 ``clk`` cycles and ``presetn`` for at least 4 ``pclk`` cycles with the clocks running. The block
accepts descriptors from the 136th ``clk`` edge after ``rst_n`` rises. Descriptors offered earlier are dropped
without a verdict, and APB accesses in that time end with ``pslverr``.

Scan
----

The block has full scan on seven chains, with no lockup latch, since no chain mixes clocks. The scan flops are
ASAP7's ``SDFH`` cells, which have only an inverted output, so each chain's inversion depends on its length; every
chain has an even length and passes its data through uninverted.

.. list-table::
   :header-rows: 1

   * - Chain
     - ``scan_in`` to ``scan_out``
     - Flops
     - Clock
   * - 0 to 3
     - bits 0 to 3, through lanes 0 to 3
     - 1,732 each
     - ``clk``
   * - 4
     - bit 4, through the fair-share partition
     - 2,268
     - ``clk``
   * - 5
     - bit 5, the top's ``clk`` flops
     - 940
     - ``clk``
   * - 6
     - bit 6, the top's ``pclk`` flops
     - 82
     - ``pclk``

To shift, hold ``scan_en`` high and run both clocks at 100 MHz or slower. ``scan_en`` also opens every clock gate's
test enable, the root gates of the lanes and of the fair-share partition and each macro's read and write gate, so
every chain is clocked while it shifts. ``scan_in`` is sampled and ``scan_out`` changes on the rising edge of the
chain's clock, with 2.0 ns allowed outside the block on each. Every register, the reset synchronizers' too, is a scan flop
without an asynchronous reset, and the resets reach them only through their data inputs, so a reset does not disturb
a shift; hold ``rst_n`` and ``presetn`` high while shifting all the same. A capture cycle is a functional cycle with
``scan_en`` low, timed as the functional mode. The SRAM macros are not on any chain, so a test program treats
their outputs as unknown after capture. The shift was simulated through every chain on the final gate netlists
(``make scan-shift``); no test patterns were generated.

Timing budgets
--------------

The block is timed with the following delays outside it, all against the mean clock arrival at the block's
registers on its port paths (the register nearest that mean is the reference at each corner), with a minimum delay
of 0 on every input and output. This mean is not the mean of the top's sinks in the clock report: the west
descriptor stations take the clock ahead of the top's other sinks on purpose, so the two differ by 20 to 37 ps
(run ``top-signoff-10``). Your logic must meet the delays at SS, 0.63 V, 100 C.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the block
   * - ``desc_valid``, ``desc_data``
     - arrive at most 375 ps after the clock edge
   * - ``verdict_data``
     - sampled 415 ps before the next clock edge
   * - ``apb_*``
     - 4.0 ns in and out, against ``pclk``
   * - ``scan_*``
     - 2.0 ns in and out, in scan shift only

Each input is assumed to be driven by a ``BUFx2_ASAP7_75t_R`` and each output to drive 4 fF.

Supplies
--------

The block has one supply, VDD at 0.7 V, and one ground, VSS. Its supply pins are the M9 straps, 1.6 um wide, 1.1 um
apart and 5.4 um from pair to pair, running north to south over the whole block. Feed them from 30 bumps of 16 um,
in ten rows 28.08 um apart, whose columns stand 21.6 um apart from x = 15.8 um. Each row takes every other column,
and the bumps alternate between VDD and VSS along a row and from row to row, so that the nearest bumps are 35.4 um
apart. Each bump lands on the three M9 straps of its own supply beneath it. The block's static drop is judged with
exactly these bumps as ideal sources, within 1.5% of the supply at the top level and 0.5% inside each partition, so
the chip's own drop to the bumps comes on top. ``make bump-sources`` writes the bump sites from the top's grid.

Hand-off views
--------------

``make jabiru_afd-handoff`` collects the views of every level in ``build/jabiru_afd/handoff``, each file named
after its level. It builds whatever view is missing or older than its sources, so on a fresh checkout it runs every
level to GDS first. Each view can also be built alone with the command in the table.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Built by
   * - Layout of the block, with the partitions' layouts merged into their cells
     - ``jabiru_afd.gds``
     - ``make jabiru_afd-gds``
   * - Abstract of the block
     - ``jabiru_afd.lef``
     - ``flow/top_views.tcl`` in its SS session, through ``make jabiru_afd-handoff``
   * - Timing models of the block at SS, TT and FF
     - ``jabiru_afd_SS.lib``, ``jabiru_afd_TT.lib``, ``jabiru_afd_FF.lib``
     - ``flow/top_views.tcl``, one session for each corner, through ``make jabiru_afd-handoff``
   * - Gate netlists
     - ``jabiru_afd.v``, ``afd_lane.v``, ``afd_fairshare.v``
     - ``make jabiru_afd-final``, ``make afd_lane-final``, ``make afd_fairshare-final``
   * - Extracted parasitics
     - ``jabiru_afd.spef``, ``afd_lane.spef``, ``afd_fairshare.spef``
     - the same targets as the netlists
   * - Constraints of each mode, with the partitions' port budgets
     - ``jabiru_afd.func.sdc``, ``jabiru_afd.shift.sdc``, ``afd_lane.func.sdc``, ``afd_lane.shift.sdc``,
       ``afd_fairshare.func.sdc``, ``afd_fairshare.shift.sdc``
     - committed in ``constraints/``
   * - Abstracts of the partitions
     - ``afd_lane.lef``, ``afd_fairshare.lef``
     - ``make afd_lane-views-final``, ``make afd_fairshare-views-final``
   * - Clock report at SS and FF
     - ``clock_insertion_SS.rpt``, ``clock_insertion_FF.rpt``
     - ``make build/jabiru_afd/clock/func_SS/clock_tree.rpt`` and the same for ``func_FF``

The SRAM macro
--------------

The flow-record memory of each lane is the kit's ``fakeregfile_128x64``, whose Liberty view is typical only. The flow
and the sign-off read that one view at SS, TT and FF and derate the macro's cells by 10% early and late, on top of
the 5% OCV. What rests on it is therefore an estimate at SS and FF: the macro's clock-to-output and its setup and
hold at its pins, the lane's longest paths (from the registered read data through the record update), the hold
buffers before its inputs, the insertion delay of the 32 macro clock pins in the clock report, and the macros' part
of the power figures (the static drop analysis takes 3 mW for each macro). A real memory's views at every corner
should replace it before the block is built again.

What is open
------------

The README lists each target with its measured figure and state, and ``signoff/pending`` gives each open item with
its reason.

The top's SPEF holds only the top's own nets. To time the block flat, read it and then each partition's SPEF once
for every instance under that instance's path (``read_spef -path u_lane0 afd_lane.spef`` and so on), as the flat
timing check does. The clock report gives, at each corner, the least, mean and largest insertion delay of the top's
own sinks, of each partition instance and of each macro clock pin, measured from the block's ``clk`` pin and from
the partition's clock pin (taken at the top's driver of its clock net), and the flat skew over every sink. The SRAM
macro has only a typical view, so every figure that rests on it is an estimate. The README lists what is closed and
what is open.
