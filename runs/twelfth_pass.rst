Twelfth pass: the clean rebuild rel-9 and the root gates' enable logic
======================================================================

Run rel-9 to its end
--------------------

Run ``rel-9`` is ``make signoff`` in a fresh clone with an empty ``build/``, started at commit 2fb1dff on
2026-12-27 at 17:36:53 UTC (``eleventh_pass.rst``). It was stopped twice, at 19:20 UTC by a watch script and at
23:19 UTC by the end of a session, and each time ``make signoff`` was started again in the same clone and build,
with the clone moved to the head: 8b511cb at 20:51 UTC and 7053201 at 23:30 UTC. The commits after 2fb1dff up to
7053201 change records only and the top's post-route stage, whose inputs no finished stage had read, so make redid no
stage that had finished. The run ended on 2026-12-28 at 00:54:14 UTC with make's exit status 2. It is the first
build of every level from an empty ``build/`` with the flow of d9ae0a7 (the post-route budget repair).

- ``afd_lane``: SIGNOFF PASS, 27 checks. Setup +24.6 ps at SS, hold +6.1 ps at FF, DRC 0, IR drop 0.18%,
  14.04 mW, 111,065.5 um of wire.
- ``afd_fairshare``: SIGNOFF PASS, 26 checks. Setup +3.9 ps at SS, hold +5.5 ps at FF, DRC 0, IR drop 0.05%,
  235,210.9 um of wire.
- ``jabiru_afd``: SIGNOFF FAIL. 27 checks pass; ``slack`` fails on one endpoint, hold at FF -0.26 ps from
  ``desc_data[190]`` to ``u_west_station.station_data[190]_reg/D`` in both modes (1 of 2,971 endpoints); the mutant
  draw is open on its ``tool:`` row (25 of 30, the same five survivors, signoff 1.6d). Setup +12.4 ps at SS, DRC 0,
  IR drop 1.02% (7.12 mV), 62.98 mW, 83,054 um of wire.
- Own checks: flat func setup -1.3 ps at SS, from the port ``desc_valid[3]`` through a delay cell (HB4xp67, 107 ps)
  and an OR4x2 in RVT to ``u_clocks.gate_enable[3]_reg``; hold +23.7 ps at SS and +5.5 ps at FF, shift the same.
  Three port-budget rows break: ``fs_rsp_*`` setup at -89.0 ps (outside 472.2 ps against 383.2 at
  ``fs_rsp_valid[0]``), and the lanes' ``desc_*`` hold at -4.3 ps in both modes (outside -15.3 ps against -11.0 at
  ``u_lane2/desc_data[64]``). Hold buffers: top 8.74% (785 cells), chip 3.33%. SLVT: chip 21.0%, top 7.4%. Idle
  power 10.3%. Scan shift passes (7 chains, 10,378 flops); the four-state reset simulation passes on the RTL and the
  gates. Flat insertion and skew 535.0 / 68.0 ps at SS and 322.7 / 50.6 ps at FF; the skew split is met (fair-share
  27.6 / 21.9 ps, lanes 28.8 ps at SS, between partitions 14.9 / 7.6 ps, the top's own sinks 20.2 / 29.0 ps against
  their schedule); clock slew 84.9 ps at the top. The top's utilization stays at 12.3% (pending).

The lanes' final layout is not ``rel-8``'s, since detailed routing does not repeat exactly (``eleventh_pass.rst``),
so the top was built on other views than in ``t4`` and came out otherwise: global route met setup only in its
second settling round, and the post-route stage found more hold misses that it could not take. It read
``desc_data[190]`` 18.2 ps short of its 9 ps hold margin on the extracted layout (-9.2 ps), slowed the input buffer
and the station register to RVT, and then had no cell left to slow, at +2.1 ps by its own timing, where sign-off
reads -0.26 ps. 243 of the stage's lines end with no cell left to slow or swap, against 101 in ``t4``; its budget
rounds swapped 163 cells and left 47 shares under their margin. The stage makes no new cell (``eco_reroute`` is 0,
since routing its cells failed in run ``top-eco-2``), so a hold miss that global route leaves and extraction widens
by more than the slower twins give stays. The top therefore signs off on one set of partition layouts (``rel-8``'s,
run ``t4``) and fails by 0.26 ps on another; this is listed as a weakness, with the cause above.

The root gates' enable logic
----------------------------

The ``fs_rsp_*`` setup row runs from ``fs_rsp_valid[0]`` to ``u_clocks.gate_enable[0]_reg``. On ``t4``'s final
layout the path leaves the fair-share partition's north edge at (88, 175) um, runs north to an OR3 at (72, 228) in the
channel beside lane 0, then through an OR4 at (39, 228), and then 225 um south to the register at (66, 3). Placement
puts the enable logic beside most of its inputs (lane 0's ``busy``, ``cfg_valid[0]`` and ``desc_valid[0]``), and the
clock tree stage then moves the enable registers to the root gates at the clock pin, which leaves the logic where it
was. The response therefore travels about 106 um more than its straight route. Probes on ``t4``'s databases, each
judged at placement, clock tree or global route, with the placement estimates of one script for the path:

.. list-table::
   :header-rows: 1

   * - Probe
     - Change
     - Result
   * - ``gate-logic-1``
     - a placement region 60 um wide in the strip at the clock pin for the 26 cells that feed only the enable
       registers; held through the stage, the legalizer could not place two repair buffers (DPL-0036); released
       after global placement
     - the cells spread over the region: 70 ps of wire between the OR3 and the OR4 of lane 0; -26.6 ps at
       ``gate_enable[0]``
   * - ``gate-logic-2``
     - the same region 16 um wide
     - path +193.3 ps at the clock tree (``t4``: +129.1), but the whole placement changed: 2,065 repair buffers
       against 1,724, 23 clock gates after cloning against 16; global route overflowed (280, 874, 2,019) and missed
       setup by 62.6 to 42.2 ps in its three rounds. A control without the region at the same 4 threads gave
       ``t4``'s placement exactly
   * - ``gate-logic-3``
     - the cells moved to the root after global placement, no region
     - the placement's later steps pulled the logic of lanes 0 and 1 back north into the channel at y 58 um;
       global route missed setup by 41.9 ps
   * - ``gate-logic-4``
     - the cells moved with their registers in the clock tree stage, and the buffers that feed only them removed
     - path +190.6 ps; ``place2307``, which drives the OR3 and a station input near lane 0, kept the route north
   * - ``gate-logic-5``
     - as ``-4``, and every buffer that drives the logic's inputs removed as well (57 buffers), for the repair to
       rebuild along the new routes
     - path +230.3 ps at the clock tree, its outside share 285.3 ps against 367.7 ps; global route met setup in its
       first round (+3.1 ps at SS, an APB clock-gate enable; ``t4``: +28.0 ps), overflow 23; stopped in detailed
       route to give the cores to ``rel-9``'s top

The change, commit 09ef2d3: the clock tree stage, which moves each root gate and its enable register to the root,
now also moves the logic that feeds only the enable registers (26 cells), each to the mean position of the
registers that it feeds, after removing the buffers of that logic and every buffer that drives its inputs (59 on
``rel-9``'s placement). The repair after the tree buffers the new nets along their own routes.

Run rel-9-top2: the top again at 09ef2d3
----------------------------------------

``make signoff`` was started a fourth time in ``rel-9``'s clone and build at 00:59 UTC, with the clone at 09ef2d3.
Make found the partitions and the top's placement up to date and redid the top from its clock tree stage; both
partitions' sign-offs ran again and passed as before (SIGNOFF PASS, 27 and 26 checks). Make ended at 02:24 UTC with
exit status 2, from the own checks below.

- The clock tree stage removed 59 buffers and moved 26 cells. Global route used all three settling rounds; the
  last ended at -54.6 ps at SS on its coupled estimate (its timing report reads -12.2 ps, ``u_lane0/busy`` to
  ``gate_enable[0]``), and the post-route stage found no setup endpoint left on the extracted layout.
- ``jabiru_afd``: SIGNOFF OPEN, 28 checks pass; only the mutant draw's ``tool:`` row is open (25 of 30, the same
  five survivors, signoff 1.6d). Setup +21.5 ps at SS, hold +0.02 ps at FF, DRC 0, IR drop 1.05% (7.34 mV),
  63.01 mW, 89,909 um of wire, 6,355 placed cells (939.2 um²).
- Flat timing: func setup +10.5 ps at SS, hold +23.7 ps at SS and +5.5 ps at FF, shift the same.
- Port budgets: ``fs_rsp_*`` setup passes (outside 320.2 ps against 383.2, 63.0 ps to spare). Three rows break:
  the fair-share partition's ``cfg_*`` outputs' setup (outside 482.3 ps against 458.2 at ``cfg_rdata[7]``,
  -24.2 ps, the share 25.2 ps short of the stage's margin and so just beyond its 25 ps reach), and the lanes'
  ``desc_*`` hold in both modes (``u_lane2`` -3.3 ps, outside -14.3 against -11.0; ``u_lane3`` -1.2 ps). The
  ``cfg_rdata[7]`` path meets flat setup by +171.3 ps.
- Clocks, flat: insertion and skew 531.0 / 61.1 ps at SS and 322.0 / 50.7 ps at FF; the split is met at SS
  (fair-share 27.6, between partitions 13.9, the top's own sinks 20.5 ps) and missed by the top's own sinks at FF
  (30.0 ps against 30, 29.0 ps in ``rel-9``); clock slew 94.5 ps at the top.
- Hold buffers: top 8.42% (777 cells), chip 3.32%. SLVT: chip 20.9%, top 6.8%. Idle power 10.3%. Scan shift and the
  four-state reset simulation pass. The top's utilization stays 12.3%.

The sign-off's hold at FF, -0.26 ps in ``rel-9``, is +0.02 ps here: the post-route stage left ``desc_data[190]`` in
the same state (18.2 ps short, two swaps, no cell left), and the small move of the clock tree decided the sign.
This margin is a weakness: the stage makes no new cell after routing, and the descriptor inputs' hold on the
extracted layout runs up to 17 ps under what global route gave them.

Run rel-9-top3: the reach at 1a49963
------------------------------------

Commit 1a49963 raises the post-route budget repair's reach from 25 to 40 ps, for ``cfg_rdata[7]``, which
``rel-9-top2`` left 25.2 ps short. ``make signoff`` was started a fifth time in ``rel-9``'s clone and build at 02:31
UTC with the clone at 1a49963; make redid the top from its post-route stage (the stage's settings changed), ran every
sign-off and own check again, and ended at 03:31 UTC with exit status 2, from the own checks.

- The post-route stage made the same hold, clock-balance and slew swaps as in ``rel-9-top2`` and four more budget
  swaps, all on ``cfg_rdata[7]``'s path: a BUFx3 from RVT to LVT and three BUFx4f from LVT to SLVT, 27.1 ps gained
  on the views (149 budget swaps in all; the second round left 52 descriptor shares, no cell left to swap).
- ``afd_lane`` and ``afd_fairshare``: SIGNOFF PASS, 27 and 26 checks, as before.
- ``jabiru_afd``: SIGNOFF OPEN, 28 checks pass, only the mutant draw's ``tool:`` row open (25 of 30, survivors 9,
  10, 13, 18 and 20, signoff 1.6d, one mutant proved equivalent; control logic 20 of 20). Setup +21.5 ps at SS, hold
  +0.02 ps at FF and +10.0 ps at TT, DRC 0, IR drop 1.05% (7.34 mV), 63.01 mW, 89,909 um of wire, 6,355 placed cells
  (939.2 um²); final global route overflow 22.
- Flat timing: func setup +10.5 ps at SS, hold +23.7 ps at SS and +5.5 ps at FF; shift the same.
- Port budgets (``runs/port_budgets_rel9.txt``): every row passes but the lanes' ``desc_*`` hold in both modes,
  -3.3 ps (``u_lane2``, outside -14.3 ps against -11.0 at ``desc_data[64]``; ``u_lane3`` -1.2 ps). ``fs_rsp_*``
  setup has 63.0 ps to spare and the fair-share ``cfg_*`` outputs 3.1 ps.
- Clocks (``runs/clock_report.txt``): flat insertion and skew 531.0 / 61.1 ps at SS and 322.0 / 50.7 ps at FF; lane
  tree 199.2 / 130.9 ps, fair-share tree 178.7 / 118.5 ps; the split is met but for the top's own sinks at FF, 30.0
  ps against 30 (49.1 ps as they arrive, the west_4 branch 14 ps later than its schedule); clock slew 94.5 ps at the
  top.
- Hold buffers: top 8.42% (777 cells, 79.1 of 939.2 um²), chip 3.32%. SLVT: chip 20.9%, top 6.8%. Idle power
  10.3% (5.43 of 52.64 mW). Scan shift passes (7 chains, 10,378 flops); the reset simulation passes on the RTL and
  the gates. The top's utilization stays 12.3%.

The hand-off headers (``runs/handoff_views.txt``), the clock report, the route picture and ``runs/signoff.csv`` come
from this run.

Weaknesses
----------

- The top's hold at FF signs off by +0.02 ps on the descriptor inputs, and by -0.26 ps on the same partitions
  before the enable logic moved. The post-route stage makes no new cell, and those inputs lose up to 17 ps of hold
  between global route and the extracted layout; what decides the sign is a small move of the clock tree.
- The lanes' detailed route does not repeat, so each rebuild gives the top other views; ``t4`` and ``rel-9`` differ
  in the descriptor hold budget (+1.1 against -3.3 ps) and in the top's own sinks' skew at FF (23.7 against
  30.0 ps).
- Moving the enable logic left the lanes' ``busy`` paths as the global route's worst (settling ended at -12.2 ps in
  the stage's report); the routed top met them, with ``u_lane1/busy`` 3.6 ps inside its budget.
- The post-route stage writes each budget round's flat sessions under ``eco_budget/round_N`` and does not empty the
  folder first, so a rebuild with fewer rounds leaves an older build's later rounds beside its own (a ``round_2`` of
  ``rel-9``'s first top stood beside ``rel-9-top2``'s two rounds). The stage reads only its own rounds.
- ``rel-9`` is five starts of ``make signoff`` in one build, not one uninterrupted run; the top's later stages ran
  at three commits.
