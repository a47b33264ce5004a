Lane clock tree and global route
================================

The lane was taken from its placed database (``lane-place-2``) through the new clock tree and global route stages
(``make afd_lane-grt``, 4 threads, run ``lane-grt-1``): 341 s for the tree and 252 s for global routing. Clock
figures count from the clock source, which includes the SDC's driving cell on ``clk`` (35 to 40 ps at SS).

.. list-table::
   :header-rows: 1

   * - Corner
     - Flops, first and last arrival
     - Macro clock pins, first and last arrival
     - Spread over all sinks
   * - SS
     - 215.0 to 298.3 ps
     - 212.4 to 277.3 ps
     - 52.2 ps
   * - FF
     - 127.6 to 177.5 ps
     - 117.3 to 155.7 ps
     - 42.9 ps

Pin to sink, the insertion delay is about 258 ps against the plan's 250 ps for the lane, and the spread is 52 ps
against the 40 ps budget inside a partition. Both are open. OpenSTA's ``report_clock_skew`` reads 168 to 182 ps
because it counts the clock pins of the gating checks, so the table is taken from the arrivals at flops and macro
pins.

.. list-table::
   :header-rows: 1

   * - Point
     - WNS and TNS at SS
     - Hold WNS at FF
   * - tree built, before repair
     - -192.0 ps, -31.0 ns
     - -54.6 ps
   * - after the tree's repair
     - -62.9 ps, -21.3 ns
     - +4.3 ps
   * - on global routes, before repair
     - -84.5 ps, -40.4 ns
     - -9.6 ps
   * - after repair on global routes
     - -66.2 ps, -32.6 ns
     - +5.0 ps

Global routing ends with no overflow at 30.5% usage (M2 46%, M3 35%, M4 31%, M5 8%, M6 32%). Hold repair added
1,174 buffers, 85.9 um² or 3.0% of the standard-cell area, and global route 143 more.

What the runs showed, and what was changed for them:

- Each macro clock pin hung on its ICG directly, with a 400 ps slew and 176 ps of delay, because the tree builder
  skips a net with one sink. A BUFx8 is now placed at each of the eight pins.
- The tree builder pads every gated branch with delay buffers and overshot by up to 35 ps. A balancing step bypasses
  padding above late groups and adds a buffer ahead of gates whose flops arrive early. It cut the SS spread from 77
  to 52 ps. The macro gates are kept early, because the macro read data starts the longest paths.
- The single tie cell on the 256 ``wmask_in`` pins is split into one tie cell per pin at this stage.
- At the kit's routing adjustment of 0.25, 58 one-track overflows stayed in the middle of the band. At 0.10 there
  are none. Detailed routing with that reserve has not been tried.

The worst path is still the register port, ``cfg_write`` into the counters and their clock-gate enables, at -66 ps.
It needs the register stage inside the lane named in ``lane_place.rst``. The record update loop (-25.5 ps) and the
macro read data into the shift amounts (-21 ps) follow. Shift mode was not timed on its own, and the hold-buffer
limit of the repair counts cells, not area.
