Thirteenth pass: the APB reset of the register handshake and the rebuild rel-10
================================================================================

The fault
---------

The interface specification (Resets, APB reset) lets an access that is in progress when ``presetn`` falls stay
pending while the slave is in reset and complete after it. Before commit c43b75b the two halves of the register
handshake entered the APB reset at different times. The ``clk`` half (``ack``, ``ack_error`` and ``ack_rdata`` in
``afd_reg_handshake``) took ``presetn`` through its own synchronizer in ``clk`` and was cleared about two ``clk``
cycles after the fall. The ``pclk`` half (the APB slave and the acknowledge synchronizer) was cleared by ``presetn``
synchronized into ``pclk``, two to three ``pclk`` cycles after the fall. In between, an acknowledge already in the
``pclk`` synchronizer completed the transfer, and the slave took the read data and the error flag from registers
that the ``clk`` half had just cleared: a read of ID ended OKAY with read data 0, and an access that a core reset
had failed ended without ``apb_pslverr``.

The mend
--------

Commit c43b75b feeds the ``clk`` synchronizer of the APB reset (``u_reset.u_apb_clk_sync``) from the slave's own
synchronized reset (``u_reset.u_apb_sync``) in place of ``presetn``. The ``clk`` half therefore enters and leaves the
APB reset two or three ``clk`` edges after the slave. Every signal that one half samples from the other was read
against the new order; these are all the crossings that the sign-off configuration lists between ``pclk`` and
``clk``:

- Into ``pclk``: ``ack`` through its synchronizer, ``ack_error`` and ``ack_rdata``. While ``ack`` is high the
  ``clk`` half writes neither ``ack_error`` nor ``ack_rdata`` (they change only when a request is taken, at the end of
  an access, or when the request has fallen), and it clears them in the APB reset only after the slave is in reset.
  The slave can still complete an access in the first pclk cycles after the fall, before its own reset acts; it then
  takes the values held for that access.
- Into ``clk``: ``req`` through its synchronizer, and ``request_address``, ``request_wdata`` and ``request_write``.
  The slave loads the request only on ``start``, which needs ``req`` low and the acknowledge back at idle, so outside
  the APB reset the request holds while the ``clk`` half serves it. In the slave's reset ``start`` can load it again
  from the bus, which the master holds unchanged for its pending access, before the ``clk`` half enters the reset two
  or three ``clk`` edges later; a new access may not start while ``presetn`` is low. ``req`` itself falls in the
  slave's reset, which the ``clk`` half takes as a release, as after a completed access.
- The new crossing, the slave's synchronized reset into the ``clk`` synchronizer, is listed in the sign-off
  configuration as a synchroniser, and the constraints' crossing paragraph names it; it is timed by the existing
  ``set_max_delay`` between the clocks.

The test
--------

The bench's ``apb_reset`` case now ends with a sweep (``apb_reset_sweep`` in the bench): a read of ID that the master
holds across an APB reset of 4 ``pclk`` cycles, with ``presetn`` falling 0 to 59 ns after the setup phase is driven
in 1 ns steps, first alone and then with ``rst_n`` low from the same instant for 48 ``clk`` cycles. The master keeps
``apb_psel`` and ``apb_penable`` high while ``presetn`` is low (``apb_access`` with ``hold`` set), and each read must
end with ID, or with ``apb_pslverr`` and read data 0. With the bench as committed after this pass and the parent's
``afd_top_reset`` (``make bench``), the case fails with 34 APB errors, for falls 20 to 36 ns in, alone and with the
core reset:

::

    ERROR line 0, cycle 31290: ID held across an APB reset 20 ns in read 00000000, expected 4afd0501 or pslverr
    ...
    BENCH FAIL 34 APB errors

The sweep's first form, committed in c43b75b with a setup phase of its own that started each read one ``pclk``
cycle sooner, failed the same RTL with 35 (falls 20 to 37 ns in with the core reset). With the mend the case passes
in both forms: alone, 60 reads OKAY with ID; with the core reset, 40 OKAY with ID and 20 with ``apb_pslverr`` and
read data 0. The four-state reset simulation on the RTL passes at c43b75b
(``tests/reset_x/reset_x.py``: APB outputs known from ``pclk`` cycle 3). ``ci-28`` (``ci.rst``) ran the bench with
coverage and the mutant draw at c43b75b: bench and coverage pass, and the draw is 25 of 30 with the same five
survivors as before.

The rebuild rel-10
------------------

The machine was replaced before this pass, and ``/var/cache`` held no build. Run ``rel-10`` is ``make signoff`` in a
fresh clone with an empty ``build/``, run as two makes in one build with no stage done twice. The partitions were
started first, at 19:45 UTC on 2026-12-28 at commit e0488ab, with ``make -j 2 afd_lane-views-final
afd_fairshare-views-final``, since their inputs do not include the top's RTL; they ended at 21:11 UTC. The clone was
then moved to c43b75b, which changes no input of theirs, and ``make signoff`` ran from 21:11:30 to 21:53 UTC. It
redid no partition stage, built the top from synthesis, ran every level's sign-off and the own checks, and ended
with make's exit status 2 from the own checks. This machine is faster than the last: the top took 25 minutes from
synthesis to its views (detailed route 722 s, post-route stage 248 s), and the partitions 86 minutes together.

- ``afd_lane``: SIGNOFF PASS, 27 checks. Setup +24.7 ps at SS, hold +6.1 ps at FF, DRC 0, IR drop 0.18%,
  14.04 mW, 111,050.7 um of wire.
- ``afd_fairshare``: SIGNOFF PASS, 26 checks. Setup +3.9 ps at SS, hold +5.5 ps at FF, DRC 0, IR drop 0.05%,
  235,210.9 um of wire.
- ``jabiru_afd``: SIGNOFF OPEN, 28 checks pass, among them ``crossings`` (9 items, with the new synchroniser
  entry), ``equiv``, ``gatesim`` and ``bench`` with the sweep; only the mutant draw is open, on its ``tool:`` row
  (25 of 30, the same five survivors). Setup +0.09 ps at SS, hold +0.77 ps at FF, DRC 0, IR drop 0.98% (6.85 mV),
  63.10 mW, 92,661.7 um of wire, 6,487 cells (958.6 um²); final global route overflow 44.
- Own checks: flat func setup at SS **-3.3 ps**, from ``u_lane0/hash_valid_reg`` through ``busy`` to
  ``u_clocks.gate_enable[0]_reg``; every other flat setup and hold met (hold +23.7 ps at SS, +5.5 ps at FF, in both
  modes). Two port-budget rows broken: the lanes' ``busy`` setup, ``u_lane0`` outside 450.4 ps and ``u_lane1``
  432.0 ps against 408.2. The lanes' ``desc_*`` hold row passes (``u_lane3`` outside -10.0 ps against -11.0), and the
  top's own sinks' share of the skew is met (19.5 ps at SS, 25.3 ps at FF). Hold buffers: top 8.40% (794 cells),
  chip 3.33%. SLVT: chip 21.0%, top 8.3%. Scan shift passes; the reset simulation passes on the RTL and the gates.
  The top's utilization stays at 12.3% (pending).

The ``busy`` paths
------------------

Both partitions' final layouts repeat ``rel-9``'s to within 15 um of wire (the lane) and exactly (the fair-share
partition) on this machine, so the top's change came mostly from its own netlist: the new connection of the reset
synchronizer gives another placement. On ``rel-10``'s layout (read with OpenROAD from ``8_final.odb``) lane 0's ``busy`` leaves its pin at
(121.0, 230.3) um and its long-wire buffers run south along the channels to (73.6, 56.7), in the channel above lane
3. From there the net turns west to (10.9, 56.7), south in the west column to (7.1, 3.2) and east along the strip to
the enable logic at (65.9, 3.0): about 396 um of route for 282 um of Manhattan distance. Lane 1's ``busy`` takes
the same turn (west to (7.7, 57.0), south to (8.2, 1.9)). The global route sends them round lane 3 instead of across
it on M7 near the root, where every input of the five gates' enable logic now comes down to the strip (09ef2d3).
The detour, about 114 um, is about the 42.2 ps by which lane 0's share misses its budget. The top's cells on these
paths are SLVT buffers and gates, so the post-route budget repair had no cell left to swap, and lane 0's share lay
beyond its 40 ps reach.

A flat what-if session on ``rel-10``'s final netlists and parasitics (the head of ``tests/flat_timing.tcl`` and
``replace_cell``) gave the enable registers of lanes 0 and 1 in SLVT for LVT 4.8 and 5.0 ps of setup (lane 0 from
-3.3 to +1.5 ps), with their data and outputs' hold at FF still over 35 ps (63.5 and 35.8 ps on lane 1's, 77.3 and
65.7 ps on lane 0's). Commit 953dd5e lets the budget repair try the capturing register's faster twin on an output's
setup share once the path's cells are spent, also beyond the reach, where the hold of its data pin and outputs keeps
the 10 ps reserve after the swap and the share's slack grows.

Run rel-10b
-----------

``make signoff`` again in ``rel-10``'s build at 953dd5e, 21:57 to 22:25 UTC: the top redone from its post-route
stage, every sign-off and own check again.

- The budget repair swapped ``u_clocks.gate_enable[0]_reg`` and ``[1]_reg`` from SDFHx4 LVT to SLVT (4.8 and
  5.0 ps gained) and otherwise made the same swaps as in ``rel-10``: 35 other budget swaps, 445 hold swaps, one
  slew swap and 26 clock-buffer swaps, with no wire touched.
- ``afd_lane`` and ``afd_fairshare``: SIGNOFF PASS, as in ``rel-10``.
- ``jabiru_afd``: SIGNOFF OPEN, 28 checks pass, only the mutant draw's ``tool:`` row open (25 of 30, the same
  five survivors). Setup +4.95 ps at SS, hold +0.77 ps at FF, DRC 0, IR drop 0.98% (6.85 mV), 63.10 mW,
  92,661.7 um of wire, 6,487 cells (958.6 um²).
- Flat timing met in both modes at SS and FF: func setup +1.5 ps at SS, hold +23.7 ps at SS and +5.5 ps at FF;
  shift the same for hold.
- Port budgets (``runs/port_budgets_rel10.txt``): one row broken, the lanes' ``busy`` setup, ``u_lane0`` outside
  445.5 ps against 408.2 (-37.3 ps); ``u_lane1`` reads 427.0 ps. Every other row passes, the ``desc_*`` hold and
  ``fs_rsp_*`` rows among them.
- Clocks (``runs/clock_report.txt``): flat insertion and skew 541.7 / 67.2 ps at SS and 324.4 / 52.1 ps at FF; lane
  tree 199.2 / 130.9 ps; skew inside the lanes 28.8 / 24.1 ps and the fair-share partition 27.6 / 21.9 ps, between
  partitions 13.7 / 11.5 ps, the top's own sinks 19.5 / 25.3 ps against their schedule; clock slew at most 97.9 ps
  at the top.
- Hold buffers: top 8.40% (794 cells, 80.5 of 958.6 um²), chip 3.33%. SLVT: chip 21.0%, top 8.3%. Idle power
  10.5% (5.52 of 52.75 mW). Scan shift passes (7 chains, 10,378 flops). The reset simulation passes on the RTL and
  the gates. The top's utilization stays at 12.3%.
- The route picture, the hand-off headers, the clock report, the port budgets and ``signoff.csv`` now come from
  ``rel-10b``; the pin table written from it is unchanged.

The bench as committed
----------------------

Commit 86bc3ad folds the sweep's read into ``apb_access`` (a ``hold`` flag), after ``rel-10b`` had run with the
sweep's first form. Run ``bench-final-1`` is ``signoff run --only lock,design,bench,coverage,mutants,gatesim`` at
86bc3ad in ``rel-10``'s build, so ``gatesim`` ran the bench on ``rel-10b``'s final netlists: lock, design, bench,
coverage and gatesim pass (20 of 20 gate-level items), and the mutant draw is 25 of 30 with the same five survivors,
20 of 20 in control logic.

Probe detour-settle-2
---------------------

A probe in a copy of ``rel-10``'s build (clone at 6c777f0 with an uncommitted change to the top's global route):
the settling pass held the signal nets that the router sends round a band, up to 80 um of half-perimeter, out of its
slew repair, so that the final pass guides them straight. Its first start (``detour-settle-1``) held them through
the setup repair as well, which stopped on ODB-0372 and overlapped a second make in the same build; it has no
result. In ``detour-settle-2`` the final pass straightened lane 0's and lane 1's ``busy`` nets (net4209 and
net4195, trunks at x = 73.5 and 71.8 um), detailed route ended with 0 violations, and the ``busy`` shares left the
budget repair's list. But the post-route stage swapped only 308 cells for hold against 445, and the top failed
sign-off on hold at FF: -2.5 ps at ``desc_data[128]`` to ``u_west_station.station_data[128]_reg``, 60 of 2,974
endpoints, both modes; flat timing met (func setup +1.7 ps), and the ``desc_*`` hold budget row failed at
``u_lane3`` (outside -11.7 ps against -11.0). The change is not committed; the cause of the lost hold swaps was not
read.

Open after this pass
--------------------

- The lanes' ``busy`` setup budget row, -37.3 ps at ``u_lane0``, from the west detour above. Flat timing meets the
  path by 1.5 ps. Not tried: keeping the first level of the enable logic above lane 3, so that one net a gate
  crosses lane 3 instead of each input, or steering the two nets across lane 3 in global route.
- The top signs off by +0.77 ps of hold at FF and +4.95 ps of setup at SS.
- ``rel-10`` is two makes in one build (the partitions first, at an earlier commit that changes none of their
  inputs), and its top was redone in ``rel-10b``; it is not one uninterrupted ``make signoff``.
