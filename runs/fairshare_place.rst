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

The cause is in the RTL, not in the flow settings. The third run (``fairshare-place-3``, commit b0f1bf5) moves work
out of the recurrence and keeps every edge of the specification:

- The bucket stage tests both limits with carry-save additions beside the main add. The derived R - B and R + B
  registers and their register-port path are gone.
- The differences e - e_prev and e - L_REF are formed beside the recurrence for the open and both clamped cases,
  selected with the clamp decision and registered with the new level.
- The increment stage only shifts, applies the anti-windup rule, adds and clamps.

Pre-adding the lengths on the input path into F0 was tried and dropped, because the subtract failed the 40% input
budget (-69 ps after placement). The restructured RTL was compared with the previous one at the partition's ports
over 20 seeds of 2 million cycles with no difference, except that L_REF is now read at a request's bucket edge,
which a configuration write during traffic is allowed to show.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fairshare-place-2``
     - ``fairshare-place-3``
   * - Cells after synthesis
     - 45,040
     - 42,467
   * - Placed cells, taps aside
     - 57,136
     - 54,296
   * - Utilization placed
     - 70%
     - 67%
   * - WNS and TNS at SS
     - -262.8 ps, -285,628 ps
     - -158.3 ps, -169,530 ps
   * - Hold at FF, ideal clocks
     - -3.9 ps
     - -3.0 ps
   * - SLVT share
     - 18.8%
     - 24.4%

The worst paths are now the bucket recurrence (-158 ps), the registered differences (-147 to -152 ps), the
increment stage (-145 ps), the F update (-120 ps) and ``busy`` (-107 ps)::

    Startpoint: return_select[28]_reg
    Endpoint: g_port[3].u_bucket.level[102]_reg
                                   -158.34   slack (VIOLATED)

Every stage is now about one adder deep, and placement adds 160 to 345 ps to the slack seen after synthesis: wires
across the 135 um band, about 15,000 buffers, and repair limited to the worst 10% of failing endpoints. Synthesis
is given no input or output delays, so ABC sizes every path down to the same delay. The next steps are delay
targets for ABC from the SDC, full repair on this partition, and a floorplan that keeps each port's buckets
together. The partition's size will then be measured again, and ``NUM_CLASSES`` set from the placed total.
