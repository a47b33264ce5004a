Fourteenth pass: the lanes' busy nets across u_lane3, the input ports' hold margin and release 1.1
===================================================================================================

The miss
--------

On the layout of run ``rel-10b`` (commit 953dd5e, ``runs/thirteenth_pass.rst``) the project's port-budget check
broke one row: the lanes' ``busy`` setup on the top's side, ``u_lane0`` outside 445.5 ps against the budget of
408.2 ps (-37.3 ps), ``u_lane1`` 427.0 ps (-18.8 ps). Each lane's ``busy`` leaves its pin through a chain of
long-wire buffers down the channels to the channel above ``u_lane3`` (lane 0's last one, ``wire4212``, at
(73.6, 56.7) um), and one net then runs to the root gates' enable logic in the south strip (``_2782_`` at
(65.9, 3.0) um), across ``u_lane3``.

Read on ``rel-10``'s databases with OpenROAD (the chain from each ``busy`` pin, stage by stage):

- ``5_cts.odb`` and ``6_grt_repair.odb``: lane 0's last net, ``net4209``, runs unbuffered from ``wire4212`` to
  ``_2782_``; lane 1's (``net4189``) likewise.
- ``6_grt_settle.odb``: the settling pass's slew repair has buffered both along their global routes, which ran west
  along the channel, south through the west column and east along the strip: ``wire5597`` (BUFx12f) at
  (10.9, 56.7) and ``wire5596`` at (7.1, 3.2) on lane 0's net, ``wire5565`` at (7.7, 57.0) and ``wire5564`` at
  (8.2, 1.9) on lane 1's. The final pass then found only short nets, with no detour left for it to guide straight.

So the cause lies in the global route stage: its slew repair buffers a net along whatever route the router gave it,
and a net sent round a band is then fixed round the band.

The mend
--------

Commit a06ff56 holds every signal net that the router sends round a band out of ``repair_design``, in the repair
pass and in each settling pass, where its pins lie within ``detour_hold_max_um`` (80 um) of half-perimeter. A net is
taken by the same test that the final pass uses to straighten detours (``net_detour`` in the top's global route
script): its guides run at least 20 um and 30% beyond its pins' half-perimeter, and its pins lie on both sides of a
band. The nets are dont-touch only while ``repair_design`` runs, since ``repair_timing`` stops on a dont-touch net
(ODB-0372, seen in the probe ``detour-settle-1``). Each pass lists its held nets in
``reports/grt_repair_held.txt`` and ``reports/grt_settle_N_held.txt``. On M7 such a net takes about 1.0 kOhm and
22 fF at 80 um, well inside the 120 ps slew limit from the chains' BUFx4f drivers.

Run detour-hold-1
-----------------

The top from global route in a copy of ``rel-10``'s build (its partitions and the top's stages up to the clock tree
unchanged), at 47a7188 with the held nets, then every sign-off and own check by ``make signoff``.

- The repair pass held 10 nets and the first settling pass 16; the final pass accepted its first round (setup
  +6.8 ps at SS, no slew or capacitance miss) and guided 4 nets straight across a band. ``net4209`` and ``net4189``
  reach ``_2782_`` and ``_2776_`` unbuffered on the final layout.
- Every port-budget row is met: the lanes' ``busy`` setup outside 402.1 ps at ``u_lane0`` and 402.2 ps at
  ``u_lane1`` against 408.2; the ``desc_*`` hold row outside -9.9 ps against -11.0. Flat timing meets setup and
  hold in both modes (func setup +0.4 ps at SS, from ``desc_valid[1]`` to ``u_clocks.gate_enable[1]_reg``).
- The top is SIGNOFF FAIL on one item, hold at FF: -0.6 ps from ``desc_data[128]`` to
  ``u_west_station.station_data[128]_reg``, 12 of 2,974 endpoints under 0 by 4.7 ps in all, every one a
  descriptor input of lane 1's station registers (``desc_data[128]`` to ``[255]``). Setup +11.4 ps at SS.

The hold miss, read on this layout
----------------------------------

``desc_data[128]``'s path is the port, an HB4xp67 delay cell and the input buffer to the station register. Its
input delay counts from the reference register that the constraints choose nearest the mean clock arrival; sign-off
chose ``u_west_station.station_data[253]_reg``, on the same trunk (``west_3``) and its first tree buffer. The path
takes no common-path credit, so the 5% OCV applies to both clock paths in full: sign-off read the reference's clock
at 252.7 ps (early) and the capturing register's at 295.3 ps (late), after the same trunk.

The same path read in an OpenROAD session, on the final global routes (``6_grt.odb`` routed again in the session)
and on the final layout's parasitics:

::

    global route:  reference 257.44 ps, data 41.07 + 12.22 ps (fall), capture clock 286.57 ps, slack +10.40 ps
    final layout:  reference 256.44 ps, data 32.77 + 13.08 ps (rise), capture clock 295.29 ps, slack  +3.19 ps

The capturing register's clock came 8.7 ps later once routed and the rise through the delay cell is about 8 ps
faster than the fall; sign-off read 3.8 ps less than the flow's final session. The post-route stage had already
taken the input buffer and the register to RVT (``misses the hold margin by 5.6 ps and has no cell left to slow``),
so no flavour swap was left, and the stage adds no cell without a second route. The lane 1 descriptors' share at the
lane's pins held 4.7 ps of the ``desc_*`` hold budget, so moving their station clock later would break that row
instead.

In a session on the final global route of this run, 94 of the top's input-port hold endpoints lie under 14 ps at FF
(3 under 10, 49 under 12, 131 under 16, 199 under 18).

The second change
-----------------

The settling pass already gives each endpoint that a partition pin starts a delay cell for its shortfall against
``settle_hold_margin`` (14 ps). Commit a06ff56 does the same for each endpoint that an input port starts, against
``settle_port_hold_margin`` (14 ps), with the reason above. The margin covers the 11.0 ps that ``desc_data[128]``
lost from global route to sign-off. About 94 endpoints take one cell each, some 5.5 um², inside the top's 10%
hold-buffer limit (8.61% in ``detour-hold-1``). A larger margin was not tried.

Run detour-hold-2
-----------------

The same build again from global route, at a06ff56 (one comment line in the global route script differs).

- The settling pass added 94 delay cells, 83 of them on input-port paths, 11 on partition-pin paths. The final pass
  again accepted its first round and guided the same 4 nets.
- The post-route stage made 183 hold swaps (315 in ``detour-hold-1``), 10 clock-balance swaps and 61 port-budget
  swaps, with no wire touched.
- Lane and fair-share: SIGNOFF PASS. ``jabiru_afd``: SIGNOFF OPEN, 28 checks pass, only the mutant draw's
  ``tool:`` row open. Setup +10.4 ps at SS, hold +0.05 ps at FF (``desc_data[148]``, again lane 1's descriptor
  inputs; this endpoint read at least 14 ps at the settling pass and took no cell), DRC 0, IR drop 0.99%, 63.1 mW.
- Flat timing met in both modes: func setup +1.8 ps at SS, hold +23.7 ps at SS and +5.5 ps at FF.
- Port budgets: every row met (``make port-budgets``: 0 rows broken); ``busy`` setup outside 404.6 ps at
  ``u_lane0`` against 408.2, ``desc_*`` hold outside -10.0 ps at ``u_lane3`` against -11.0.
- Hold buffers: top 9.07% (885 cells, 86.2 of 949.7 um²), chip 3.36%. Every skew share met; the top's own sinks
  20.1 ps at SS and 25.3 ps at FF against their schedule.

Run rel-11
----------

``make signoff`` from an empty ``build/`` in a fresh clone at a06ff56, on a new machine. A first start of this run in
an earlier session was stopped with the session before the top was built; the machine was then replaced, and the run
was started again from an empty ``build/``. It ran to its end with no manual step, from 14:59 to 17:24 UTC with the
own checks (2 h 25 min).

- ``afd_lane``: SIGNOFF PASS, 27 checks (setup +24.8 ps at SS, hold +6.1 ps at FF). ``afd_fairshare``: SIGNOFF PASS,
  26 checks (+3.9 and +5.5 ps).
- ``jabiru_afd``: SIGNOFF FAIL on one check, ``ir``: VSS drop 1.74% (12.2 mV at ``clock_gate_3566_03526``,
  (85.75, 2.97) um) against 1.5%; VDD passed. The mutant draw is open on its ``tool:`` row. Setup +41.3 ps at SS, hold
  +3.6 ps at FF, 27 checks pass.
- Own checks: flat func timing at SS fails on one port-budget row, the fair-share partition's ``cfg_*`` outputs,
  outside 499.5 ps against 458.2 at ``cfg_rdata[6]`` (-41.4 ps), inside 248.2 ps against 374.8; flat setup +10.5 ps,
  hold +23.7 ps at SS and +5.5 ps at FF. The top's utilization (12.3%) fails as listed. Every other own check passes:
  hold buffers top 8.87% (862 cells), chip 3.35%; SLVT top 7.8%, chip 21.0%; idle power 10.5%; scan shift and the
  reset simulation. The lanes' ``busy`` setup row is met (outside 405.5 ps against 408.2 at ``u_lane0``), and so is
  the ``desc_*`` hold row (outside -10.0 ps against -11.0 at ``u_lane1``).

The top of rel-11 is placed differently from the top of ``detour-hold-2``, which met both, since its partitions' views
were written from new clock trees (the lane's placement is the same as in ``rel-10``; its clock tree's net names
differ).

Two causes, read on rel-11's layout
-----------------------------------

The VSS drop. The voltage along the VSS rail at y = 2.97 um (``ir/VSS.voltage.csv`` of sign-off) falls to about
5 mV at the via stacks of the M7 pairs at x = 81.0 and 91.8 um and rises to 12.2 mV at 85.3 um between them. On that
rail segment stand the first buffers of the middle clock trunks ``gate_3563`` to ``gate_3567`` (BUFx12f, 13 to 16 uW
each, at 84.3 to 88.3 um), ``clock_strip_east_1`` (BUFx16f) and ``clkbuf_2_3__f__1827_`` (BUFx12f). The clock tree
stage stands the 25 middle trunks 1.08 um apart, clear of the M7 straps, in one row at the root's height, from 52.5
to 88.9 um; the two pairs that halved the M7 pitch at the middle covered 59.4 to 81.0 um only. The number of middle
trunks follows the top's clock gates and their sinks' areas, so the span changes with the placement.

The ``cfg_rdata`` row. The path from ``u_fairshare/cfg_rdata[6]`` runs down across ``u_lane2`` to the APB read
multiplexer in channel 0 (``_3012_``, ``_3018_`` at (108.6, 57.0) um) and then to ``u_handshake.ack_rdata[6]_reg``
in the south strip. The net ``_1492_`` from ``_3018_`` (OR4x2) to ``place1832`` in the strip, 54.5 um of
half-perimeter, was unbuffered after the clock tree stage. A replay of the global route pass on rel-11's clock-tree
database routed it straight across ``u_lane3`` on M7 (guides at x = 108.3 to 108.9 um), so it was not taken as a
detour; the slew repair then buffered it (``wire5059`` to ``wire5057``), and the buffers, which cannot stand on the
band, were legalized at (123.3, 56.7), (138.4, 37.5) and (137.7, 4.6) um, in channel 0, the east column and the strip.
The net then ran round ``u_lane3`` through the east column, about 60 um longer, with three buffers of 37 ps each. The
mend of a06ff56 held only nets that the router had already sent round a band.

The mends
---------

- 277df0f: the power grid takes four middle M7 pairs in place of two (``m7_middle_pairs``), which halves the M7 pitch
  from 48.6 to 91.8 um, over the whole span of the middle trunks. The clock tree stage keeps its trunks clear of the
  new straps, as of the others.
- 277df0f and 5660b08: the repair pass and each settling pass hold every signal net whose pins lie on both sides of a
  band within 80 um of half-perimeter, whether routed round the band or across it, out of ``repair_design``. After
  the repair, a held net that misses the slew or capacitance limit (judged with M7 fully coupled and the pass's slew
  margin) is driven harder from its driver's side: a buffer weaker than BUFx4f takes BUFx4f of its own threshold
  flavour in place; a buffer as strong is left (5660b08, after the first settling pass of 277df0f had put a second
  BUFx4f behind crossing buffers and BUFx6f wire buffers that still missed the 90 ps target); any other driver gets
  one BUFx4f beside it, named ``crossing_STAGE_N``, that drives all the net's loads. Each pass lists its held nets
  and these changes in ``reports/STAGE_held.txt``.

Run rel-12
----------

In rel-11's build, ``make signoff`` at 277df0f rebuilt the top from its power grid. It was stopped in global route,
once the first settling pass showed a second BUFx4f put behind crossing buffers, and ``make signoff`` at 5660b08 then
went on from global route, with the power grid, placement and clock tree of 277df0f, whose inputs are the same at
5660b08. The partitions are rel-11's, their inputs unchanged; both were signed off again.

- Power grid: four middle pairs from 54.48 um every 10.8 um. The clock tree stands the middle trunks at 48.16 to
  91.09 um.
- Global route: the repair pass held 691 nets (10 of them routed round a band); 57 missed the limit, 46 took a
  crossing buffer beside the driver and 6 a stronger buffer in place. The settling passes held 696, 720 and 720
  nets and drove 71, 4 and 1 of them; they added 89, 31 and 18 boundary delay cells (83, 21 and 7 on input-port
  paths). The final pass took all three rounds, with 0 slew or capacitance misses; the setup figure that sent it
  back (-60.8 and -60.5 ps) is read on placement estimates at ``u_clocks.gate_enable[0]_reg/D``, in the fanout of
  the nets it guides straight, and rel-11's final pass read the same (-62.3 to -60.8 ps). Overflow 20.
- Post-route stage: 98 hold swaps; the budget rounds found 50, 42 and 41 shares under the margin and swapped 12, 2
  and 1 cells.
- Sign-off: ``afd_lane`` SIGNOFF PASS (27), ``afd_fairshare`` SIGNOFF PASS (26), ``jabiru_afd`` SIGNOFF OPEN, 28
  checks pass, only the mutant draw's ``tool:`` row open. Setup +44.2 ps at SS (``u_lane0/busy`` to
  ``u_clocks.gate_enable[0]_reg``), hold +3.2 ps at FF, DRC 0, IR drop VDD 1.08% (7.56 mV at
  ``clock_east_4_03510``, (70.2, 3.78) um) and VSS 0.92% (6.45 mV), 63.13 mW, 919.4 um² of cells, 87,092 um of
  wire.
- Own checks: flat timing met in both modes (func setup +10.5 ps and hold +19.1 ps at SS, hold +5.5 ps at FF); the
  ``cfg_*`` output setup row met (outside 337.7 ps against 458.2); the lanes' ``busy`` setup row met (405.5 ps against
  408.2 at ``u_lane0``), the ``desc_*`` hold row met (-9.9 ps against -11.0 at ``u_lane1`` and ``u_lane2``). One
  row broken: the fair-share partition's ``fs_rsp_*`` output hold, outside 48.4 ps against 44.0 at
  ``fs_rsp_share[44]`` (-4.4 ps), in func and shift mode at FF. Hold buffers top 9.46% (912 cells, 87.0 of
  919.4 um²), chip 3.37%; SLVT top 7.3%, chip 21.0%; idle power 10.5%; scan shift and the reset simulation pass;
  the top's utilization (12.3%) fails as listed.

The ``fs_rsp_*`` hold row
-------------------------

``fs_rsp_share[44]`` drives ``u_fs_station2.response_share[12]_reg`` in channel 1 directly, 4 um from the pin, in
both rel-11 and rel-12, so the top's side has no cell to slow. The row moved with the partition's clock: after
detailed route the fair-share partition's clock pin read 333.0 ps at SS in rel-12 against 358.5 ps in rel-11 (at
global route 341.6 against 349.2 ps), so its latest sink was the earliest partition's (499.1 ps) and the clock balance
sped the lanes towards it. The partition's input and output hold shares move oppositely with its clock and leave
about 10 ps between them: ``fs_req_*`` input hold and ``fs_rsp_*`` output hold read 1.8 and 8.2 ps in rel-11, 14.4
and -4.4 ps in rel-12.

64d6553 therefore places each partition's clock within its hold window before the budget rounds (the specification,
Clock tree): from one pair of flat sessions, a partition whose hold shares on one side fall under the budget margin
while the other side has room has its trunk's buffers swapped for slower or faster twins towards the middle of the
window at FF, bounded by the setup shares on the side the shift takes from and by 15 ps. A func pass of that stage
on rel-12's routed database, in a scratch folder, moved ``u_fairshare`` 9.8 ps later and ``u_lane1`` and ``u_lane2``
4.5 and 4.4 ps earlier at FF; the budget rounds then found 2 shares under the margin (the lanes' ``busy`` setup,
met by one swap each), and none after.

Run rel-13
----------

``make signoff`` at 64d6553 in the same build: the top from its post-route stage, then every sign-off and own check.

- The clock placement moved ``u_fairshare`` from 162.6 to 172.4 ps at FF (four swaps from L to R) and ``u_lane1``
  and ``u_lane2`` 4.5 and 4.4 ps earlier (SLVT); the budget rounds found 2 shares under the margin, then none.
- Sign-off: ``afd_lane`` and ``afd_fairshare`` SIGNOFF PASS, ``jabiru_afd`` SIGNOFF OPEN, 28 checks, only the mutant
  draw's ``tool:`` row open; setup +44.2 ps at SS, hold +3.2 ps at FF, IR drop 1.08%.
- Own checks: every port-budget row met (``fs_rsp_*`` output hold 5.4 ps inside the budget, ``fs_req_*`` input hold
  3.3 ps, ``desc_*`` hold 1.7 ps at ``u_lane3``, ``busy`` setup 2.7 ps at ``u_lane0``). The flat clock check failed
  at SS in both modes: 38.7 ps between the partitions' latest sinks against 30, with the fair-share partition's pin
  at 366.7 ps against the lanes' 307.5 to 326.6 ps; at FF 10.2 ps. The swaps from L to R moved the pin 9.8 ps at FF
  and about 34 ps at SS. Hold buffers 9.46%, SLVT top 7.4%.

d7dbbc2 therefore undoes each swap of the placement that takes the partitions' latest sinks at SS, as the clock
balance counts them, more than 25 ps apart (``eco_partition_shift_spread``, 5 ps inside the share). A func pass on the
same routed database in a scratch folder moved ``u_fairshare`` 5.6 ps at FF (two swaps kept, four undone at 29.6 to
31.7 ps of spread); the budget rounds ended with no share under the margin, and the flat sessions of their last round
read 23.0 ps between the partitions at SS with no failed check.

Run rel-14 and release 1.1
--------------------------

``make signoff`` at d7dbbc2 in the same build: the top from its post-route stage, then every sign-off and own check,
from 19:12 to 19:42 UTC. The partitions are rel-11's, signed off again.

- The clock placement moved ``u_lane1`` and ``u_lane2`` 4.5 and 4.4 ps earlier at FF and ``u_fairshare`` 5.6 ps later
  (two swaps kept, four undone for the spread at SS); the budget rounds swapped the first buffer after each of lanes 0
  and 1's ``busy`` pins to SLVT and then found no share under the margin. In all: 98 hold swaps, 35 clock-buffer
  swaps, 2 port-budget swaps, no wire touched.
- Sign-off: ``afd_lane`` SIGNOFF PASS (27), ``afd_fairshare`` SIGNOFF PASS (26), ``jabiru_afd`` SIGNOFF OPEN, 28
  checks pass, only the mutant draw's ``tool:`` row open (25 of 30, survivors 9, 10, 13, 18 and 20). Setup +44.2 ps at
  SS (``u_lane0/busy`` to ``u_clocks.gate_enable[0]_reg``), hold +3.2 ps at FF, DRC 0, IR drop 1.08% of VDD (7.56 mV
  at ``clock_east_4_03510``, (70.2, 3.78) um) and 0.92% of VSS, 63.13 mW, 6,343 cells, 919.4 um², 87,092 um of wire,
  global route overflow 20.
- Own checks: every port-budget row met in both modes (``runs/port_budgets_rel14.txt``); the thinnest are
  ``fs_rsp_*`` output hold (1.2 ps, ``u_fairshare/fs_rsp_share[44]``), ``desc_*`` hold (1.7 ps, ``u_lane3``) and
  ``busy`` setup (2.7 ps, ``u_lane0``); the fair-share ``cfg_*`` output setup row keeps 100.2 ps. Flat timing met:
  func setup +10.5 ps and hold +23.7 ps at SS, hold +5.5 ps at FF; shift hold +23.7 and +5.5 ps. Clock: insertion
  529.7 and 319.5 ps, skew 61.5 and 43.0 ps at SS and FF; between partitions 23.0 and 10.7 ps; the top's own sinks
  19.3 and 21.8 ps against their schedule; lanes 28.8 and 24.1 ps, fair-share 27.6 and 21.9 ps; clock slew at most
  98.0 ps. Hold buffers top 9.46% (912 cells), chip 3.37%; SLVT top 7.4%, chip 21.0%; idle power 10.5%; scan shift
  through 7 chains and the reset simulation pass; the top's utilization (12.3%) fails as listed.

Release 1.1 is named at d7dbbc2 from this layout: the hand-off views, the route picture, the clock report, the
port-budget tables and ``runs/signoff.csv`` come from it. It is not one uninterrupted run from an empty ``build/`` at
its commit: the partitions come from rel-11 at a06ff56 (no partition input changed since), and the top's stages ran
at 277df0f (power grid to clock tree), 5660b08 (global and detailed route) and d7dbbc2 (post-route stage onward),
with unchanged inputs in between. A run from an empty ``build/`` at d7dbbc2 was not made.

Open after this pass
--------------------

- The mutant draw's ``tool:`` row (25 of 30), the top's utilization (12.3%), the fair-share partition's placed
  utilization (70.4%) and the reset simulation's RTL form, as before (``signoff/pending``).
- Thin margins, each measured on rel-14: the top's hold at FF (+3.2 ps), the ``fs_rsp_*`` output hold row (1.2 ps),
  the ``desc_*`` hold row (1.7 ps), the ``busy`` setup row (2.7 ps), the top's hold-buffer share (0.54 point under
  10%), and 23.0 ps between the partitions' latest sinks at SS against 30. The fair-share partition's hold window
  against the top's station registers is about 10 ps at FF, and where the partition's routed trunk falls in it
  changes from build to build (25 ps at SS between rel-11 and rel-12); the post-route stage moves it only by flavour
  swaps, which move the clock about three times as far at SS as at FF.
- The top's layout is not reproducible across builds: rel-11's top differs from ``detour-hold-2``'s on the same
  commit's flow, since the lane's clock tree net names differ between builds and the partitions' views with them.
- The final global-route pass judges the fanout of the nets it guides straight on placement estimates, which read
  ``u_clocks.gate_enable[0]_reg/D`` near -60 ps, so every run in this pass took all three settling rounds
  (rel-11, rel-12); sign-off then read +41.3 and +44.2 ps. The extra rounds add boundary delay cells (18 to 31 a
  round in rel-12).
- Each ``make signoff`` signs the partitions off again even where their layouts are unchanged.
- Release 1.1 is not one uninterrupted run from an empty ``build/`` at its commit (above).
