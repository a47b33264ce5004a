Flat timing across the hierarchy, first round
=============================================

Run ``flat-1`` is ``tests/flat_timing.tcl`` (commit 9e2c9b7) on the routed and extracted partitions of runs
``lane-route-1`` and ``fairshare-route-1`` (``8_final.v`` and ``8_final.spef``, one SPEF per instance) and the top
of run ``top-grt-1`` after its clock tree and global route, whose netlist and estimated parasitics
``tests/flat_views.tcl`` wrote from ``6_grt.odb``. Each mode and corner ran in a session of its own, about 3.5
minutes each on 4 threads. The top is not routed, so its wires are estimates, and every lane figure rests on the
SRAM's typical-only view.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS, TNS (ps)
     - Hold WNS, TNS (ps)
     - Insertion (ps)
     - Flat skew (ps)
     - Checks failed
   * - func, SS
     - -40.2, -810
     - +12.9, 0
     - 518.0
     - 55.4
     - setup into each lane's register port
   * - func, FF
     - +178.3, 0
     - -5.0, -75
     - 318.3
     - 51.7
     - hold at three station registers, lane clock slew
   * - shift, SS
     - +116.6, 0
     - -19.1, -19
     - 518.0
     - 55.4
     - hold from ``scan_in[5]``
   * - shift, FF
     - +414.6, 0
     - -15.3, -90
     - 318.3
     - 51.7
     - hold from ``scan_in``, at three station registers, lane clock slew

Inside the partitions, each lane's tree is 224.4 ps from its clock pin at SS (limit 250), and the fair-share
tree 207.1 ps, 17.3 ps from the lane's (limit 25). The lanes' worst clock-pin slew is 119.3 ps at SS and 122.4 ps at
FF against the 120 ps of their SDC, at the same root buffer that the lane's sign-off reports.

The worst setup path runs from the top's register block into the lane's counter clock gates::

    Startpoint: u_reg_block.cfg_write_reg
    Endpoint: u_lane0/_31304_ (rising clock gating-check end-point clocked by clk)
                          502.0  502.0   clock network delay (propagated)
         2   24.7  111.0   56.8  763.1 ^ place372/Y (BUFx3_ASAP7_75t_L)
         2    6.3   23.5   79.5  842.6 ^ u_lane0/input2982/Y (BUFx6f_ASAP7_75t_SL)
                              -40.2   slack (VIOLATED)

The worst func hold path leaves the fair-share partition's response register for the top's response station
(-5.0 ps at FF); two return paths from the lanes miss by 0.8 and 1.7 ps.

Port budgets
------------

The partitions' budgets give every port 40% of the period outside the partition, counted from the mean register
arrival. The flat run checks them as follows.

- The register port: ``cfg_write`` leaves the top's register at 502 ps and reaches ``u_lane0``'s pin at about
  800 ps, 298 ps or 36% of the period after the mean arrival, inside its 40%. The lane then needs 310 ps to the
  counter clock gate and 41 ps of gate setup, which is more than the 60% that its budget leaves, so the miss is the
  lane's (the same path fails the lane's own sign-off by 16.2 ps).
- The response and return ports meet setup with over 150 ps to spare at SS, and their hold misses of 1 to 5 ps at
  FF are on the top's side of the boundary.

The second round was first planned as 36% for the lanes' ``cfg_*`` inputs. That broke the specification's floor of
40% for a lane's input budgets, which the early sign-off showed (``sdc``: at least 0.3332 ns). The lane now registers
a register write at its pins instead, so the second round gives ``cfg_*`` 50% of the period outside the lane, which
leaves the top a margin over the 36% it takes to the farthest lane and the lane what one input register needs.

Second round
------------

Run ``flat-2`` is ``make flat-timing`` (commit da38e56) on the final netlists and extracted parasitics of every
level: the lanes of ``lane-route-3``, the fair-share partition of ``fairshare-eco-1`` and the top of
``top-route-3``, with one SPEF per instance. Each mode and corner ran in a session of its own, about 2 minutes each
on 4 threads.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS, TNS (ps)
     - Hold WNS, TNS (ps)
     - Insertion (ps)
     - Flat skew (ps)
     - Checks failed
   * - func, SS
     - +3.7, 0
     - +4.3, 0
     - 531.8
     - 82.7
     - fair-share tree against the lanes'
   * - func, FF
     - +207.4, 0
     - -15.6, -762
     - 323.1
     - 63.3
     - hold at the top's fair-share stations, fair-share tree
   * - shift, SS
     - +241.9, 0
     - +2.5, 0
     - 531.8
     - 82.7
     - fair-share tree
   * - shift, FF
     - +513.5, 0
     - -15.6, -767
     - 323.1
     - 63.3
     - hold at the top's fair-share stations, fair-share tree

Each lane's tree is 246.3 ps from its clock pin at SS (limit 250), and the fair-share tree 213.4 ps, 32.9 ps from
the lanes' against 25. Every clock pin's slew is within 120 ps, the worst 108.7 ps at FF at the lane's gated H-tree
net whose driver the global-route stage now upsizes.

The register port now meets setup with 136 ps to spare from the top's register block to ``u_lane0`` and 180 ps to
``u_lane1``, where round one missed by 40.2 ps. The fair-share partition's ``busy`` reaches the top's gate-enable
register with 53.1 ps to spare. The hold misses at FF all run from a partition's boundary register to the top's
fair-share stations: ``fs_rsp_class`` of the fair-share partition to ``u_fs_station1`` (-15.2 ps), and
``fs_ret_len`` of lanes 0 to 2 to their stations (-13.8, -15.6 and -3.7 ps). The top's repair saw these paths
through the partitions' global-route views, whose clock-to-output at FF is about 14 ps longer than the final views',
and flat timing reads them about 6 ps worse again than the final views do.

Third round
-----------

Run ``flat-3`` is ``make flat-timing`` (commit 4088e98's scripts) on the final layouts of runs ``lane-route-5``,
``fairshare-route-3`` and ``top-route-4``, the outline of the RTL freeze. The sessions now also tabulate the port
budgets (specification, section Port budgets).

.. list-table::
   :header-rows: 1

   * - Session
     - Setup WNS
     - Hold WNS
     - Worst hold path
   * - func SS
     - +5.5 ps
     - +18.6 ps
     - -
   * - func FF
     - +234.2 ps
     - +3.3 ps
     - -
   * - shift SS
     - +285.8 ps
     - +9.6 ps
     - -
   * - shift FF
     - +515.0 ps
     - -0.6 ps (TNS -0.8 ps)
     - ``scan_in[5]`` to ``u_west_station.station_data[511]_reg/SI``

The functional mode closes at both corners. The boundary paths from the partitions' registers to the top's stations,
which missed by 15.6 ps in ``flat-2``, now hold by at least 3.3 ps, because the top delays each endpoint that a
partition pin starts to 14 ps on its views before routing. Shift mode misses by 0.6 ps at FF on the scan-in path of
chain 5. The top's sign-off, with the partitions as their views, reads that path as met and misses instead by
0.25 ps on the scan input of the APB chain (run ``top-signoff-5``). Both are listed as pending.

.. code-block:: text

   flat: PASS insertion: 538.1 ps at u_lane2/u_counters.errors[6]_reg/CLK over 10328 sinks, at most 595
   flat: PASS skew: 76.3 ps from u_lane0/u_record.g_bank[3].u_sram.u_macro/wclk to u_lane2/u_counters.errors[6]_reg/CLK, at most 100
   flat: FAIL insertion in u_lane0: 256.4 ps from its clock pin, at most 250
   flat: PASS fair-share against u_lane0: 279.9 ps against 256.4, within 25

At FF the insertion is 317.5 ps and the skew 49.2 ps, and each lane's tree takes 154.1 ps from its pin against the
fair-share partition's 173.8 ps. Every clock pin is within 120 ps (71.5 ps at most). The lane's tree is 6.4 ps over
the plan's 250 ps from its pin on the narrower outline, and the sessions fail on that and on the port budgets.
