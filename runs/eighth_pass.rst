Eighth pass: the top's route in rel-5, and the partitions' next rebuild
=======================================================================

This pass prepares the two changes that the next rebuild of both partitions carries: the lane's clock tree, whose
latest sink misses the plan's 250 ps and whose spread misses the 40 ps share, and the third setting of the port
budgets. Neither is on the main branch yet. Both change the partitions' inputs, so each needs both partitions built
and signed off again, and the release rebuild ``rel-5`` (``release_1_0.rst``) was running on the same machine. Both
were judged on copies of the release layouts: the lane's placed database of ``rel-4`` for the tree, and the flat
sessions of ``rel-4c`` with the partitions of ``rel-4`` for the budgets. The pass ends with the cause of the top's
failed detailed route in ``rel-5`` and its fix, which is on the main branch (commit ec660ff).

Third setting of the port budgets (run ``budgets-3``)
-----------------------------------------------------

The check of ``rel-4c`` breaks 27 rows (``port_budgets_rel4c.txt``). Run ``budgets-3`` loads the four flat sessions
of ``rel-4c`` again (``sta -threads 1`` on the final netlists and extracted parasitics), repeats the 27 rows exactly
with the current constraints, and then takes each broken row apart pin by pin. Every budget below places the split
between the worst figure of each side over the four lanes. Where one split cannot hold the worst pins of an
interface, the interface is split into pin groups. Hold figures are the time after the partition's mean register
arrival at FF, before which the sending side must not change the pin and after which the receiving side must not need
the old value.

.. list-table:: Proposed third setting, inside / outside in ps (``rel-4c`` figures)
   :header-rows: 1

   * - Partition, pins
     - Check
     - Second setting
     - Third setting
     - Measured
     - Margin
     - Cause on the top's side
   * - lane ``desc_*``
     - hold
     - 0
     - -11
     - -15.5 / -6.6
     - 4.5 / 4.4
     - the west station is clocked 42 ps ahead of the lanes
   * - lane ``verdict``
     - hold
     - 0
     - 40
     - 23.8 / 33.9
     - -16.2 / 6.1
     - the east station is clocked 41.7 ps after the lanes' mean, with one AND2 before its D pin
   * - lane ``fs_req_valid``, ``fs_ret_valid``
     - setup
     - 499.8 / 333.2
     - 291.5 / 541.5
     - 231.3 / 496.9
     - 60.2 / 44.6
     - both also reach the root gate enable register (clocked 29 to 36 ps early), the return through a top hold cell
   * - lane ``fs_req_class``, ``fs_req_len``
     - hold
     - 0
     - 38
     - 50.3 / 25.8
     - 12.3 / 12.2
     - the request station is clocked 24 ps late at FF
   * - lane ``fs_ret_class``, ``fs_ret_len``
     - hold
     - 0
     - 28
     - 31.2 / 24.6
     - 3.2 / 3.4
     - the return station is clocked 22.7 ps late at FF
   * - lane ``fs_rsp_*``
     - setup
     - 499.8 / 333.2
     - 458.1 / 374.9
     - 230.5 / 336.2
     - 227.6 / 38.7
     - the response station drives the outer lanes through four buffers
   * - lane ``cfg_valid``, ``cfg_write``
     - setup
     - 416.5 / 416.5
     - 358.2 / 474.8
     - 318.5 / 440.1
     - 39.7 / 34.7
     - the register block in the south strip is clocked 49 ps late
   * - lane ``cfg_addr``, ``cfg_wdata``
     - setup
     - 416.5 / 416.5
     - 261.6 / 571.4
     - 252.8 / 562.2
     - 8.8 / 9.2
     - eleven buffers from the south strip to ``u_lane1``
   * - lane ``cfg_rdata``
     - setup
     - 499.8 / 333.2
     - 241.6 / 591.4
     - 205.0 / 566.3
     - 36.6 / 25.1
     - the read mux and about eleven buffers from the north band
   * - lane ``rst``, ``epoch``, ``lane_id``
     - setup
     - 499.8 / 333.2
     - 333.2 / 499.8
     - 228.7 / 429.4
     - 104.5 / 70.4
     - the south strip's registers are clocked 46 to 53 ps late
   * - lane ``busy``
     - setup
     - 499.8 / 333.2
     - 458.1 / 374.9
     - 492.3 / 346.5
     - -34.2 / 28.4
     - the root gate enable register is clocked 29 ps early
   * - lane ``scan_*``
     - shift setup
     - 8000 / 2000
     - 7500 / 2500
     - 247.2 / 2293.4
     - 7252.8 / 206.6
     - the top's own 2.0 ns from the scan pads and about 257 ps of route
   * - fair-share ``fs_rsp_*``
     - hold
     - 0
     - 23
     - 12.5 / 17.5
     - -10.5 / 5.5
     - the response stations are clocked 15.8 ps late, with no cell before D
   * - fair-share ``cfg_valid``, ``cfg_write``
     - setup
     - 499.8 / 333.2
     - 483.1 / 349.9
     - 455.2 / 324.4
     - 27.9 / 25.5
     - decoded into clock-gate enables straight from the pins inside
   * - fair-share ``cfg_addr``
     - setup
     - 499.8 / 333.2
     - 440.7 / 392.3
     - 434.4 / 386.1
     - 6.3 / 6.2
     - the worst bits differ by side (``[8]`` inside, ``[3]`` outside)
   * - fair-share ``cfg_wdata``
     - setup
     - 499.8 / 333.2
     - 393.2 / 439.8
     - 388.0 / 434.0
     - 5.2 / 5.8
     - six buffers after the register block's SDFHx3
   * - fair-share ``busy``
     - setup
     - 499.8 / 333.2
     - 433.2 / 399.8
     - 454.3 / 377.0
     - -21.1 / 22.8
     - the root gate enable register, as for the lane
   * - fair-share ``scan_*``
     - shift setup
     - 8000 / 2000
     - 7500 / 2500
     - 255.9 / 2202.2
     - 7244.1 / 297.8
     - as for the lane

Every other budget stays. With these budgets the check on the same sessions breaks 6 rows instead of 27, all four
interfaces where no split holds both measured sides:

- The lane's ``busy`` (setup). The worst inside and the worst outside add to 838.8 ps against the 833 ps period.
  The inside path starts at ``reset_hold_reg/QN`` (114.5 ps, since that register also drives the reset fanout) and
  passes an inverter and an OR tree (173.5 ps). It must become 34.2 ps shorter, for example with a copy of
  ``reset_hold`` for ``busy`` alone.
- The fair-share partition's ``busy`` (setup). The sides add to 831.3 ps, and the inside path from ``topped_reg``
  must become 21.1 ps shorter.
- The lane's ``verdict`` (hold, both modes). The lane changes its earliest bits 23.8 ps after the mean and the east
  station needs them until 33.9 ps. Either the lane delays 8 of its 28 timed pins by up to 16.2 ps, or the top puts
  one hold cell before the east station of lanes 0 and 1.
- The fair-share partition's ``fs_rsp_*`` (hold, both modes). It changes 28 of 84 pins up to 10.5 ps before the
  stations stop needing them.

The partitions as built in ``rel-4`` were timed against the proposed constraints on their own (final databases and
extracted parasitics, one corner a session). The lane would miss ``desc_*`` hold at FF by 0.7 ps and the fair-share
partition ``cfg_addr`` and ``cfg_wdata`` setup at SS by 6.5 and 20.2 ps. Everything else meets the new constraints,
the four unfixable rows included, and ``signoff run --early`` passes its constraint items on both partitions with the
new files.

That last point shows a weakness of the project's own budget check, not yet resolved. For an output, the
partition's own timing reads the reference of ``at_mean_arrival`` at the reference register's late clock arrival in
setup and its early arrival in hold, while ``tests/port_budgets.tcl`` takes the mean on the opposite side. At SS the
check moves 36 to 37 ps of each output's setup figure from outside to inside, and at FF 20 to 21 ps of its hold
figure. So the lane's ``busy`` meets its own constraint by 12.6 ps while the check breaks it by 34.1 ps, and
``verdict`` and ``fs_rsp_*`` meet theirs by 8.5 and 14.5 ps while the check breaks them by 16.2 and 10.5 ps. Taking the
check's output reference from the same side as the constraints, and moving the output budgets by the same amounts,
made the partitions' own timing see the four rows too (-20.8, -36.4, -11.5 and -6.5 ps). Only that pairing lets a
rebuild fix them, so the check's output side is to change together with the third setting.

The lane's clock tree (runs ``lane-cts-8`` and ``lane-tree-8``)
---------------------------------------------------------------

In ``rel-4c`` each lane's latest sink is 256.9 ps from its clock pin at SS, flat, against the plan's 250 ps, and the
lane's sinks spread over 51.0 ps against its 40 ps share. The clock path to that sink (``u_counters.errors[6]_reg``)
shows where the time goes: the pin's root buffer and one level (58 ps), three delay buffers that the tree builder
added to balance this gate's branch against the deeper gated subtrees (86 ps), the leaf buffer, the LVT clock gate
and two buffer levels under it (110 ps). Every clock cell of the lane is LVT. The spread comes from the macros' bank 3
gates, which the flow leaves early on purpose (206 ps against a mean of 238 ps), since the read data starts the
longest paths.

Run ``lane-cts-8`` repeats the lane's clock-tree stage on ``rel-4``'s placed database at 4 threads. The unchanged
scripts give ``rel-4``'s figures exactly. Two changes were tried, each on its own copy:

- ``v1``: the tree's buffers, its root buffer, the macro clock buffers and the 61 clock gates that synthesis adds
  take SLVT cells instead of LVT. The eight gates that the RTL instantiates (the banks' read and write gates) stay
  RVT.
- ``v2``: ``v1``, and the balancing step may also delay a macro gate whose sinks arrive well before the median, as it
  does every other gate.

.. list-table:: Lane clock tree at the clock-tree stage, SS, placement estimates
   :header-rows: 1

   * - Run
     - Sinks, first / last (ps)
     - Spread
     - Setup WNS
     - Hold WNS, FF
     - Hold buffers
     - SLVT cells
   * - ``rel-4`` (as built)
     - 260.2 / 310.3
     - 50.0
     - +21.8
     - +8.0
     - 3.97%
     - 19.8%
   * - ``v1``
     - 224.0 / 266.6
     - 42.6
     - +35.0
     - +8.0
     - 3.76%
     - 22.0%
   * - ``v2``
     - 238.7 / 266.6
     - 27.9
     - +35.0
     - +8.0
     - 3.76%
     - 22.0%

The SLVT tree takes 43.7 ps off the latest sink, and delaying the bank 3 gates by one buffer closes the spread to
27.9 ps. The global-route stage needed its clock-slew upsizing to know the SLVT twins: its lists named only LVT
cells, so the first run of ``v2`` left ten clock pins up to 139.5 ps on the global routes, and with the lists made
flavour-aware it resized 18 buffers and left no slew violation and no overflow. At global route ``v2`` has setup
+16.0 ps at SS (``rel-4``: +25.3) and hold +8.0 ps at FF (``rel-4``: +7.9). The new worst path starts at bank 3's
read clock, which is now later, and ends at ``u_record.record_rate_shift[0]_reg``, still inside the route margin of
15 ps.

Run ``lane-tree-8`` carries ``v2`` through the lane's detailed route (5,364 s at 4 threads, 0 violations), its fill,
extraction and flavour repair, with the flow's own scripts. The tree is then measured from the lane's clock pin on
the extracted parasitics, with the lane alone under its own constraints (the same reading gives ``rel-4``'s lane
51.0 ps of spread, as flat timing does, and a latest sink 37.8 ps later than flat timing, from the constraints'
driving cell at the pin).

.. list-table:: Routed and extracted lane, alone
   :header-rows: 1

   * - Lane
     - Latest sink, SS
     - Spread, SS
     - Spread, FF
     - Setup, SS
     - Hold, FF
     - SLVT cells
   * - ``rel-4``
     - 294.7 ps
     - 51.0 ps
     - 34.6 ps
     - +35.1 ps
     - +6.5 ps
     - 19.7%
   * - ``v2`` (``lane-tree-8``)
     - 252.8 ps
     - 25.7 ps
     - 25.3 ps
     - +36.3 ps
     - +5.3 ps
     - 22.4%

Flat, the lane's latest sink should therefore land near 215 ps from its pin, and its spread near 26 ps, inside both
of the plan's figures. The fair-share partition's tree then has to follow, since it must end within 25 ps of the
lane's: it is padded at its root to a target of 290 ps at its clock-tree stage, which matched the LVT lane. Its own
median is 240.4 ps there, and that alone puts its latest sink near 228 ps flat. The next rebuild therefore carries
``v2`` in the lane's settings (the SLVT clock cells, the gates' flavour set in synthesis) and in the tree and
global-route scripts, and a lower insertion target for the fair-share partition. None of this is measured on a top
yet.

The top's detailed route in ``rel-5`` (runs ``top-route-11`` and ``top-route-12``)
----------------------------------------------------------------------------------

``rel-5``'s top stood at 65 to 84 violations from the tenth iteration of its detailed route on
(``release_1_0.rst``). Run ``top-route-11`` repeats that route on a copy of its global-route database and guides at
the same 11 threads, with the router stopped after its tenth iteration so that it writes its report. It repeats the
counts exactly (1,859, 474, 360, 120, 103, 102, 92, 87, 87, 67), and every one of the 67 violations is on one net:

.. code-block:: text

   violation type: Short
           srcs: inst:u_lane3 net:net4061
           bbox = (7.9250, 33.2800) - (8.0430, 33.3120) on Layer M6
   violation type: Short
           srcs: net:VSS net:net4061
           bbox = (7.9250, 33.2800) - (8.0430, 33.3120) on Layer M6

``net4061`` is the enable of a clock gate that synthesis added for the register block's read data (``_3567_``, in
the channel between ``u_lane2`` and ``u_lane3``) and of its copy in the west column (``_3567__west_0``, which clocks
``u_reg_block.top_rdata[0]_reg``), driven from the south strip. It was one of the five nets that the final
global-route pass guides straight across a band (``grt_straightened.txt``). Such a net gets a stack at each pin, a
jog on M6 along the pin's row to its trunk column, and the trunk on M7. The pin in the west column lies beside
``u_lane3``, at y = 30.8 um, so its jog ran on M6 from x = 2.85 to 45.03 um through the lane, whose abstract
obstructs M1 to M6. The router had no legal track on the net's guides and shorted it to the lane's obstruction and
VSS straps for the rest of the run. The check that every route above a partition is on M7 reads the global router's
guides, before the straightened nets' guides are written into the file, so it passed. In ``rel-4c`` no straightened
net had a pin beside a band, which is why that top routed clean.

Commit ec660ff changes two things in the top's global-route script. A pin whose own row runs through a band
now takes an M7 leg in its own column to the nearest row clear of the bands, and its jog runs along that row
(``net4061``: up the west column to the row at y = 5.7 um, on the lane's south edge, whose guide the edge widening
then copies into the south strip). And the guide file is checked as the global routes are: it fails on
``rel-5``'s guide file (``net4061 runs on M6 above a partition``) and passes on the new one and on ``rel-4c``'s.
The final global-route pass with the change, run on ``rel-5``'s settled database (run ``top-grt-19``), repeats
``rel-5``'s global route, overflow (28) and timing, and changes the guides of two nets only: ``net4061`` as above,
and ``net2170``, whose fair-share pin lies 0.1 um inside the partition's south edge, so its row counted as inside
the band and its jog moved to the straddling row below with an M7 leg of one cell.

Run ``top-route-12`` is the top's detailed route, with the flow's own script at 11 threads, on the database and
guides of ``top-grt-19``. It ended with 0 violations and 0 antenna nets after 1,695 s, with 84,425 um of wire and
57,579 vias.

.. list-table:: The top's detailed route on ``rel-5``'s global route
   :header-rows: 1

   * - Run
     - Guides
     - Violations by iteration
     - End
   * - ``rel-5``
     - as written by fda0a74's script
     - 1,859, 474, 360, 120, 103, 102, 92, 87, 87, 67, 67, 67, 67, 67, 84, 84, 75, 75, 65, 65, 65, 65, 68, 68, 65
     - stopped after 25 iterations (66 minutes)
   * - ``top-route-12``
     - as written by ec660ff's script (``top-grt-19``)
     - 1,733, 377, 271, 28, 7, 4, 0
     - 0 violations, 1,695 s

The same top then took the flow's post-route stage and finish (run ``top-final-12``, ``flow/top_eco.tcl`` and
``flow/top_finish.tcl`` at 11 threads, about two minutes together). The post-route stage found no hold, setup, slew
or capacitance miss to repair, and the finish reads setup +3.6 ps at SS and hold +4.2 ps at FF on its own
extraction against the partitions' views (``rel-4c``: +6.0 and +1.8 ps there), with no slew or capacitance pin over
the limits. Its GDS, views and sign-off were not run, so this top is not signed off. The fix is on the main branch,
and the next uninterrupted ``make signoff`` runs it from an empty ``build/``.
