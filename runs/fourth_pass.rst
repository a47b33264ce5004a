Fourth pass: the top's shift hold, scan-enable chain and slew
=============================================================

The fourth pass rebuilds only the top, from its placement, on the partitions' final views of runs ``lane-route-5``
and ``fairshare-route-3``, to close the three items that the third pass left open at the top: shift hold at FF from
the scan inputs, the scan-enable chain buffer that placement moved (finding O6 of the design review), and slew on
long nets. Its runs are ``top-place-6``, ``top-cts-10``, ``top-grt-12``, ``top-route-5``, ``top-eco-2`` and
``top-eco-3`` (commit of this record), with the sign-off runs ``top-signoff-6`` and ``top-signoff-7`` and the flat
timing run ``flat-4``.

Shift hold
----------

The global-route stage's shift pass, which adds delay cells after the scan inputs, had found no timed path on six of
the seven scan inputs and repaired none of them (run ``top-grt-11``: "scan_in[6] meets shift hold by 1000000000.0
ps"). In shift mode ``scan_en`` holds every clock gate's test enable at 1, and OpenSTA then passes no rising edge
through the gate, so every register behind a gate is untimed there: the APB chain's first flop, the lanes' root
gates and the fair-share gate among them. A session of the pass on the repaired database showed the path from
``scan_in[6]`` as unconstrained:

.. code-block:: text

   Startpoint: scan_in[6] (input port clocked by pclk)
   Endpoint: u_apb_slave.request_wdata[11]_reg (rising edge-triggered flip-flop)
   Path Group: unconstrained

``flow/top_clock.tcl`` now has ``open_clock_gates_for_shift``, which sets each clock gate's test enable to 0 in the
flow's own shift sessions (the global-route shift pass and the post-route shift pass). The gate's enable is then
free and the clock passes as through an open gate, which is what the test enable does in shift; the shift
constraints themselves keep ``scan_en`` at 1. The flat timing check mends the gate's Liberty arc for the same reason.
With it the same path read +5.8 ps on placement estimates, and every scan input is timed. The pass also stops with
an error where a scan input has no load, and says so where a scan input has no timed path.

The margin of that pass went from 8 to 30 ps. ``scan_in[5]`` read 22.8 ps there in run ``top-grt-11`` and -0.6 ps in
flat timing at FF (run ``flat-3``), and the scan inputs have about 8 ns of setup slack in shift. The pass added
three delay cells (run ``top-grt-12``), and every scan input then met hold by 43 to 132 ps on placement estimates.

Results: sign-off's slack check passes every item in both modes at SS, TT and FF (run ``top-signoff-6``; the pending
row of the third pass was then stale), and flat timing meets shift hold at FF by +1.0 ps (run ``flat-4``, against
-0.6 ps in ``flat-3``).

Scan-enable chain
-----------------

Each chain buffer is set FIRM after the first legalization in ``flow/top_place.tcl``, so that ``improve_placement``
and every later placement leave it in its channel. In the placement of run ``top-route-4`` the buffer of the channel
between ``u_lane2`` and ``u_lane3`` stood at y = 4.05 um, in the south strip; in run ``top-place-6`` the five chain
buffers stand at x = 42.12 um and y = 2.97, 57.51, 111.24, 175.23 and 228.69 um, one in the strip and one in each
channel (repair sized them to BUFx24). No scan-enable pin is over the slew limit in ``top-signoff-6``.

Slew
----

The 12 pins over 120 ps in run ``top-route-4`` sat on nets of about 53 um that run on M7 over a band from a weak
driver. The global routes estimated them at 87 to 95 ps, and extraction gave 122 to 162 ps: such a net carries
0.27 fF/um beside the crowded crossings of a band, where the layer estimate and the top's mean M7 net take
0.15 fF/um (a fit over 1,925 routed top nets of ``top-route-4``). The settling repair's slew margin went from 20% to
35%, to cover that ratio.

The settling loop did not converge on it. Each full global route moves the long nets again, and the rounds of run
``top-grt-12`` ended as follows:

.. list-table::
   :header-rows: 1

   * - Round
     - Setup at SS
     - Slew or capacitance misses
   * - 1
     - -50.8 ps
     - 18
   * - 2
     - +29.2 ps
     - 3
   * - 3
     - +26.3 ps
     - 7

The third round's routes took two nets from buffers in the channel at y = 110.7 um to loads 64 um north round the
band through the east column on M4 to M6, about 300 um each (``net2031``: 69 um on M5, 121 um on M6 and 111 um on
M4), where the crossing on M7 would have been 64 um. The detailed route followed them (run ``top-route-5``: 0 DRC,
3,091 s at 11 threads beside the release rebuild), and the extracted top has 8 pins over the limit at SS, worst
304.9 ps at ``place2030/A`` and 263.5 ps at ``place2064/A``, and 4 at TT and FF.

The post-route stage then repairs slew on the extracted parasitics as well as hold. It found 6 slew misses and
added 3 buffers and resized 1 cell, with one shift delay cell at ``u_reset.accept_count[4]_reg/SI`` (+1.0 ps, under
the 3 ps margin). Its route failed twice (run ``top-eco-2``):

- With extraction in the same session, the router stopped on ``rst_n``, a net that the repair had not touched
  ("checkConnectivity break, net rst_n", then a segmentation fault). Extraction drops the router's patches from the
  session's database, so every net that had one was broken. Extraction now runs in a session of its own
  (``ECO_PASS=extract``), and the repair sessions read its parasitics.
- With the extraction apart, the router took every net again, left 89 spacing and short violations on M1 to M6
  after its third iteration, and stopped in its third guide-tile iteration after 39 minutes
  (``vector<bool>::_M_fill_insert``).

The stage now reports what it would repair and keeps the routed layout (``eco_reroute 0``, run ``top-eco-3``). The
slew stays open with these attempts in the pending list; crossing a band on M7 in the last global route, for nets
that a full route sends round a column, is the cause still to be fixed.

The same defect stopped the release rebuild's top (see the record of release 1.0): the scripts of commit d234a80
still extract in the repair session, and that rebuild's shift pass added one delay cell, so its route ran and
stopped on ``apb_pwdata[9]`` in the same way.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-route-4`` (third pass)
     - ``top-route-5``
   * - Setup at SS, func, against the views
     - +8.7 ps
     - +32.9 ps
   * - Hold at FF, func, against the views
     - +5.3 ps
     - +1.0 ps (``u_reset.accept_count[4]_reg/SI``)
   * - Sign-off slack check
     - shift hold at FF -0.25 ps
     - every item passes (``top-signoff-6``)
   * - Slew over 120 ps at SS
     - 12 pins, up to 162.0 ps
     - 8 pins, up to 304.9 ps
   * - Flat func setup at SS, hold at SS and FF
     - +5.5, +18.6, +3.3 ps
     - +10.0, +18.6, +1.0 ps (``flat-4``)
   * - Flat shift hold at SS and FF
     - +9.6, -0.6 ps
     - +18.6, +1.0 ps
   * - Flat insertion and skew at SS
     - 538.1 ps, 76.3 ps
     - 533.7 ps, 69.2 ps
   * - Hold buffers, top's own area
     - 13.45%
     - 12.79% (1,185 cells, 120.8 of 944.1 um²)
   * - LVS, DRC
     - pass
     - pass (``top-signoff-7``; DRC on 87 of the 435 windows, 2,147 s)

``top-signoff-6`` ran every check but DRC on the new top, and its LVS failed because the top's GDS was older than
its database: make took the DEF, which the finish recipe writes without a rule of its own, as unchanged, and did not
stream the GDS again. The GDS rules of every level now name the database as well, and the clock report's rule
names each level's database. ``top-signoff-7`` ran LVS and DRC on the GDS streamed again (``make jabiru_afd-gds``):
both pass, the deck on 87 of the die's 435 windows by the command's own draw.

``top-signoff-8`` is the full sign-off of the new top with ``--record``: SIGNOFF OPEN, 27 checks pass (every slack
item, LVS, DRC, IR drop at 0.84%, the levels check and the die-area goal among them), and it stands open on slew and
on the mutant draw (25 of 30), both on their pending rows.
