Fair-share partition through placement
======================================

``afd_fairshare`` was taken through placement (``make afd_fairshare-place``, 4 threads) on the same scripts as the
lane. It misses the stage's target by a wide margin, and its size is three times the plan.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fairshare-place-1``
     - ``fairshare-place-2``
   * - Scripts
     - before the scan enable repair and flow checks
     - commit 2ba0ad7
   * - Cells after synthesis
     - 45,040
     - 45,040
   * - Placed cells, taps aside
     - 56,977
     - 57,136
   * - Buffers added in placement
     - 14,961
     - 15,120
   * - Utilization at floorplan, placed
     - 58%, 69%
     - 58%, 70%
   * - WNS and TNS at SS
     - -261.7 ps, -275,891 ps
     - -262.8 ps, -285,628 ps
   * - Hold at FF, ideal clocks
     - -4.0 ps
     - -3.9 ps
   * - SLVT share
     - 19.0%
     - 18.8%

A first attempt with the XOR-rebalancing ABC pass in synthesis stopped at -502 ps after 17 minutes of repair and was
cut off. Repair now works on the worst 10% of failing endpoints to keep the run bounded.

Two groups of paths fail. The register port writes the per-class sums R - B and R + B in the same cycle as R or B::

    Startpoint: cfg_addr[4] (input port clocked by clk)
    Endpoint: u_regs.refill_plus_burst[41]_reg
                                   -262.82   slack (VIOLATED)

and the bucket datapath, a one-cycle recurrence per port and class, does not fit at SS::

    g_port[2].u_bucket.level[99]_reg/D           766.29  986.80 -220.51 (VIOLATED)
    g_port[1].u_bucket.request_level[3]_reg/D    775.93  995.62 -219.69 (VIOLATED)
    g_port[2].u_bucket.error_previous[99]_reg/D  766.30  985.48 -219.18 (VIOLATED)

Each bucket adds its level, the return, the inverted request and R in one carry-save row, then forms the level sum
and both limit tests with three adders and selects among them. The increment stage (about -170 ps) and the F update
(about -197 ps before placement with the partition's own estimate, -116 ps after) follow. Before placement the
register to register paths had positive slack. About 220 ps is lost to wires and fanout across the 135 um band,
and timing-driven repair added 15,000 buffers.

The cause is in the RTL, not in the flow settings. The planned fix keeps every edge of the specification and moves
work out of the recurrence:

- The per-bucket change R - request + return is formed on the input path into the F0 register, so the loop is one
  two-operand add with parallel limit tests.
- The controller's differences are formed beside the loop and registered with the new level.
- The derived configuration sums are written one edge after R and B, which is allowed only if no access or packet
  can observe the difference.

The partition's size will then be measured again, and ``NUM_CLASSES`` set from the placed total.

The early sign-off on the placed partition (``signoff run signoff/afd_fairshare.toml --early
build/afd_fairshare/4_place.odb``) passes its constraints and taps::

    PASS  placement    2 of 2 items passed, 9 s
            note: only taps were judged, by the rows and by the 57136 of 57136 cells that lie on one
    PASS  exceptions   3 of 3 items passed, 88 s
    PASS  constrained  19 of 19 items passed, 88 s
    PASS  sdc          20 of 20 items passed, 88 s
