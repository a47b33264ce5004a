Fifth pass: the top's slew at its cause
========================================

This pass rebuilt the top from its global route at commit e5d3f11, with the partitions of runs ``lane-route-5``
and ``fairshare-route-3`` unchanged. It closes the slew item that runs ``top-signoff-6`` and ``top-signoff-8`` left
open, and sign-off of the new top (``top-signoff-9``, commit 6a7cc17) stands open on the mutant draw alone.

The cause
---------

``top-signoff-8`` read 8 pins over the SDC's 120 ps at SS. Every one of them sits on one of five nets, and those
five are the five longest detours on the routed top: their wires ran 36 to 232 um beyond their pins'
half-perimeter, where the next longest ran 28 um (24%) beyond. The list comes from the routed database of
``top-route-5``:

.. list-table::
   :header-rows: 1

   * - Net
     - Pins over the limit (``top-signoff-8``)
     - Half-perimeter
     - Wire, ``top-route-5``
     - Wire, ``top-route-6``
   * - ``net2031``
     - ``place2030/A`` 304.9 ps
     - 77.2 um
     - 301.9 um
     - 77.7 um
   * - ``net2065``
     - ``place2064/A`` 263.5 ps
     - 76.0 um
     - 308.2 um
     - 77.1 um
   * - ``net3222``
     - ``u_lane2/cfg_wdata[0]`` 136.9 ps, ``place2142/A`` 136.5 ps
     - 61.6 um
     - 111.3 um
     - 62.4 um
   * - ``net2309``
     - ``place2308/A`` 130.7 ps
     - 64.2 um
     - 112.1 um
     - 64.1 um
   * - ``net3364``
     - ``u_fairshare/cfg_wdata[19]`` 124.7 ps, ``u_lane2/cfg_wdata[19]`` 124.6 ps, ``load_slew5254/A`` 124.3 ps
     - 67.8 um
     - 103.8 um
     - 78.9 um

Each of them joins buffers in two channels across a band, or a channel buffer to a partition pin across one.
The last global route (CUGR) sent ``net2031`` from its load at (114.0, 175.0) west along the channel on M6 to the
west column, south on M5 over the whole fair-share band, and east again on M4 along the partition's edge, where the
crossing on M7 is 64 um. M7 over the bands is far from full: a cut across the middle of the fair-share band at
y = 143 um meets at most 11 signal wires in 2 um of width, against 31 tracks. The buffer columns of the cfg bus
stand at x = 110 to 119 um, under the M7 strap pair at x = 113.9 and 115.0 um, which leaves the routing-cell
columns at the pins with few free M7 tracks, and the router took the detour.

The fix
-------

The final pass of the top's global route (``flow/top_grt.tcl``) now finds each net whose guides run more than
20 um and 30% beyond its pins' half-perimeter, and whose pins lie on both sides of a band. It writes that net's
guides again in the guide file that the detailed route reads: a stack from M1 to M7 in each pin's routing cell, a
jog on M6 along each pin's row, and a trunk on M7 across the band in the routing-cell column nearest the driver
that has at least four M7 tracks clear of the straps. The settling loop leaves such a net's pins out of its count
of misses, since its global route is no longer the one that the router takes, and lists each net in
``reports/grt_straightened.txt``. The thresholds stand in ``flow/jabiru_afd.tcl`` with the figures above.

Run ``top-grt-13`` repeats the rounds of ``top-grt-12`` exactly (the settling loop's inputs did not change):

.. list-table::
   :header-rows: 1

   * - Round
     - Setup at SS
     - Nets guided straight
     - Slew or capacitance misses left
   * - 1
     - -50.8 ps
     - 9
     - 3
   * - 2
     - +29.2 ps
     - 4
     - 1
   * - 3
     - +26.3 ps
     - 5 (the five above)
     - 0

Round 3 is accepted as before, with an overflow of 13. The route that follows (``top-route-6``) ended with 0
violations after 2,423 s at 11 threads, beside the release rebuild, and the five nets' wires now lie within 11 um
of their half-perimeters. The post-route stage (``top-eco-4``) found no slew or capacitance pin over its limit at SS
or FF on the extracted top, and no hold endpoint that it would repair (two scan inputs stand 0.3 and 2.3 ps under
its 3 ps margin, both with positive slack), so the routed layout was kept.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-route-5`` (fourth pass)
     - ``top-route-6``
   * - Setup at SS, func, against the views
     - +32.9 ps
     - +32.9 ps
   * - Hold at FF, func, against the views
     - +1.0 ps
     - +0.7 ps (``u_reset.accept_count[4]_reg/SI``)
   * - Slew over 120 ps, sign-off
     - 8 pins at SS, up to 304.9 ps
     - none; worst 108.5 ps at SS (``wire3311/A``)
   * - Sign-off
     - SIGNOFF OPEN on slew and mutants (``top-signoff-8``)
     - SIGNOFF OPEN on mutants only, 28 checks pass (``top-signoff-9``)
   * - Static IR drop
     - 0.84%
     - 0.84% (VDD, 5.85 mV), 0.83% (VSS)
   * - DRC (87 of 435 windows), LVS
     - pass
     - pass (DRC 2,021 s)
   * - Flat func: setup at SS, hold at SS and FF
     - +10.0, +18.6, +1.0 ps (``flat-4``)
     - +10.0, +18.6, +0.7 ps (``flat-5``)
   * - Flat shift: hold at SS and FF
     - +18.6, +1.0 ps
     - +18.6, +0.7 ps
   * - Flat insertion and skew at SS; at FF
     - 533.7 and 69.2 ps; 315.6 and 47.7 ps
     - 534.1 and 69.4 ps; 315.6 and 47.6 ps
   * - Hold buffers, top's own area
     - 12.79%
     - 12.79% (the same 1,185 cells, made before the global route)
   * - Wire length, top
     - -
     - 84,096 um (``top-signoff-9``)

``top-signoff-9`` is the full sign-off of the new top with ``--record``, with sign-off 1.6d: SIGNOFF OPEN, 28
checks pass, the electrical check's 13 items among them, and it stands open only on the general mutant draw
(25 of 30 against 26, one more proved equivalent), whose pending row keeps its ``tool:`` reason; the draw was run
again here and caught the same mutants.

``own-checks-6`` ran every own check on the new top. It passes flat timing in both modes at SS and FF, the flat
clock checks but the lane tree (256.4 ps against 250, unchanged), clock slew, SLVT share (chip 20.0%), idle power
(10.2%), scan shift (7 chains, 10,378 flops) and the four-state reset simulation on RTL and gates, and fails the
top's utilization (12.3%), the top's hold buffers (12.79%) and 23 port-budget rows on the top's side, all in
``signoff/pending``. Its port-budget tables are in ``port_budgets_flat5.txt`` and its clock tables in
``clock_report.txt``.

What the clean rebuild showed
-----------------------------

The clean rebuild of commit 6a7cc17 (run ``rel-2``, ``release_1_0.rst``) built its own top against a lane that
differs slightly from ``lane-route-5``, since the lane's tree builder names a few delay buffers differently from run
to run. Its last global route guided one net straight, and its extracted top has 5 pins over the slew limit at SS,
worst 128.0 ps at ``place1911/A``, on three nets of 52 to 62 um that cross a band on M7 from drivers of drive 2
(an AO22x2, an INVx2 and a BUFx2), none of them a detour. Both tops have 45 band-crossing nets with a driver of
drive 2 among 592 with a standard-cell driver; the 35% slew margin of the settling repair on the global route's
estimate leaves a few of them just over the limit after extraction, and which ones depends on the routes. The
detour fix of this pass therefore holds, and the slew of band-crossing nets from weak drivers stays open: a least
drive for such a driver, set at the global route, is the next step (``signoff/pending``, row
``jabiru_afd_top_slew_rebuild``).
