Jabiru-AFD specification
========================

Jabiru-AFD is the approximate-fair-drop policer for one group of four 800GbE ports. In every cycle each port can
present one packet descriptor, and the block returns one verdict per descriptor, ten cycles later: admit or drop. A
flow whose estimated rate is above the fair share of its traffic class is dropped with probability 1 - fair/rate. The
fair share of each class is adjusted on every packet by a proportional-integral controller that watches one token
bucket per port and class. The chip carries sixteen copies of the block.

The block is built in ASAP7 for a core clock of 1.2 GHz (833 ps). Four ports at one decision per cycle give
4 x 1.2005 G = 4.802 G decisions per second, which meets the 4.8 G target with 0.04% margin. Because that margin is
so small, the throughput figure is counted from the first verdict to the last one of a sustained run, so pipeline fill
is not charged against it.

What you see at the ports and registers, in enough detail to verify the block, is given in the interface
specification. This document explains how the block works and how it is built.

Levels and sizes
----------------

The design has two levels. The top instantiates four copies of one lane partition and one fair-share partition. The
table gives the planned sizes and the placed sizes at ``NUM_CLASSES`` = 5, without tap cells.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
     - Placed cells
     - Starting utilization
   * - top
     - ``jabiru_afd``
     - 1
     - 10,000 of its own
     - 4,466 of its own (run ``top-place-5``)
     - 52% of the area outside the partitions
   * - lane partition
     - ``afd_lane``
     - ``u_lane0`` to ``u_lane3``
     - 22,000 each, plus four SRAM macros
     - 18,307 each, and the four macros (run ``lane-place-6``)
     - 52% (cells and macros over core)
   * - fair-share partition
     - ``afd_fairshare``
     - ``u_fairshare``
     - 19,000
     - 50,719 (run ``fairshare-place-7``)
     - 58%

The planned total is about 117,000 placed cells and 16 macros. Every size comes from the package ``afd_pkg``, and the
partitions are instantiated without parameter overrides. ``NUM_CLASSES`` is the sizing parameter, and any value from 4
to 12 is accepted. It is 5. At 8 classes the placed total was 129,358 cells. At 5 it is 4 x 18,307 + 50,719 + 4,466
= 128,413, against about 107,000 estimated at 4 from the placed sizes per class. The fair-share partition is larger
than planned, and the lanes and the top are smaller. The partition holds a bucket with its own one-cycle recurrence
for every port and class, and about a quarter of its placed cells are buffers added by timing-driven placement across
its 132.948 um width. The reference model reads it from the package, so the test cases follow it.

The flow-record memory is the kit's two-port ``fakeregfile_128x64`` (one read port and one write port, separate
``rclk`` and ``wclk``, 8.36 x 33.6 um, all signal pins on the west edge on M4). It is instantiated only inside the
wrapper ``afd_sram_128x64``. Its Liberty view is typical-only, so timing that rests on it is an estimate.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Sinks
   * - ``clk``
     - 833 ps in ``func``, 10 ns in ``shift``
     - everything except the APB slave
   * - ``pclk``
     - 10 ns in both modes
     - the APB slave and its half of the register handshake

The two clocks are asynchronous. ``rst_n`` (core) and ``presetn`` (APB) are active low and asynchronous at the pins.
Each is synchronized by two flops of its own clock in the wrapper ``afd_sync``. The ``clk`` half of the register
handshake takes the APB reset from the APB slave's synchronized reset through a second ``afd_sync`` in ``clk``, so
that it enters and leaves the APB reset after the slave (Register block). Every flop has a synchronous reset,
because no ASAP7 scan flop has a reset pin. The synchronized core reset reaches each partition through a register in
the top and a second register inside the partition, so it is an ordinary timed signal there.

Counting the first rising ``clk`` edge after ``rst_n`` rises as edge 1, the core comes out of reset as follows.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - 2
     - the synchronizer output releases
   * - 3
     - the top's own reset register and the partition reset registers in the top release, the epoch prescaler starts
   * - 4
     - each partition's own reset register releases
   * - 5 to 132
     - each lane writes zeros to rows 0 to 127 of its four banks
   * - 136
     - the first edge that accepts a descriptor (``ACCEPT_EDGE``)

Between the release and edge 136 the block is in an extended internal reset. Every stage leaves reset no earlier
than the stage it sends to, so a descriptor that the top accepts is never cleared further on. The minimum length of
``rst_n`` is 16 ``clk`` cycles and the minimum length of ``presetn`` is 4 ``pclk`` cycles. Both are long enough for
the synchronizer and the reset registers (four ``clk`` edges) and for the two synchronizers of the APB reset, in
``pclk`` and then in ``clk``.

The modes are ``func`` (``scan_en`` = 0) and ``shift`` (``scan_en`` = 1, both clocks at 10 ns). Full scan uses
seven chains: one per lane, one for the fair-share partition, one for the top's ``clk`` flops and one for its
``pclk`` flops. No chain mixes clocks, so no lockup latch is needed.

Clock gating is used throughout. The top gates each lane and the fair-share partition with one ICG each, placed at
the clock root, and each macro's ``rclk`` and ``wclk`` has its own ICG inside the lane. Every ICG has its test enable
on ``scan_en``. A root gate's enable is a register next to the gate, loaded on every edge with the partition's inputs
that arrive at the next edge, its ``busy`` output and the reset force. It therefore covers every stage in flight,
including the cycle that the enable register adds, up to the edge that clears the last valid bit leaving the
partition, so every valid output of a partition is 0 whenever its gate is closed. Each gate is forced on from the
core reset until the partition's own reset register has released. Gating never changes state. The lane state changes
only when a packet, a register access or a reset passes, so the flow-record stamps use the epoch counter in the top
and the LFSR steps once per packet. The fair-share partition stays clocked until every token bucket that refill would
still change is full.

Pipeline
--------

Edges are counted from the cycle in which a descriptor is at the port (cycle 0). The descriptor is sampled at edge
1, and its verdict is on ``verdict_data`` during cycle 10.

.. list-table::
   :header-rows: 1

   * - Edge
     - Lane ``p``
     - Fair-share partition
     - Top
   * - 1
     -
     -
     - west station registers the descriptor, root gate enable for lane ``p`` registered from ``desc_valid[p]``,
       epoch counter value that the packet will use
   * - 2
     - L0 input register, samples ``epoch``, drives the fair-share request
     -
     -
   * - 3
     - CRC-32 of the key registered
     -
     - request station
   * - 4
     - macro samples the read address
     - F0 request register
     -
   * - 5
     - R: read data, bank mux and decay shift amounts registered
     - F1: bucket update, response loads F[class] as held before this edge
     -
   * - 6
     - U: record update registered and driven to the write port
     - increment registered
     - response station
   * - 7
     - macro samples the write, response register, product stage 1
     - F[class] written
     -
   * - 8
     - product stage 2
     -
     -
   * - 9
     - decision, counters, lane verdict register, ``fs_ret`` driven
     -
     -
   * - 10
     -
     -
     - east station drives ``verdict_data``, return station
   * - 11
     -
     - F0 return register
     -
   * - 12
     -
     - return added to the bucket
     -

Descriptor to verdict is 10 cycles against a limit of 14, a margin of 4. A packet's fair-share update is written at
its edge 7. A packet presented 3 cycles later has its F1 edge at edge 8 of the first packet, so it reads the new
value, and its response reaches its lane response register at edge 10 of the first packet. A packet presented 2
cycles later reads F at edge 7, before the write, and sees the old value. The update is therefore visible at every
lane within 10 cycles, against a limit of 10. That bound has no margin, so no stage may be added between a lane's
request register and its response register. Forwarding the value being written would gain a cycle, but it does not
fit in one cycle at the slow corner.

Lane partition
--------------

Descriptor and hash
~~~~~~~~~~~~~~~~~~~

The descriptor holds the flow key in bits [103:0], the length in bytes in [117:104] and the class in
[117+W:118], where W is 3 when ``NUM_CLASSES`` is 8 or less and 4 above. Bits above the class are ignored. A class
value at or above ``NUM_CLASSES``, which exists only when ``NUM_CLASSES`` is below 2^W, is a parser error. Such a
descriptor is admitted with verdict {1, 0, 0, 0, class}, counted in the lane's ERRORS register, and sends no
fair-share request. It does not touch the flow record, the LFSR or the class counters.

The key is hashed with CRC-32 (IEEE 802.3, initial value all ones, reflected, final inversion) over its 13 bytes,
key[7:0] first. Bits [8:7] of the CRC select the bank and bits [6:0] the row, so nine bits select one of 512 records,
and flows that alias share a record.

Flow record
~~~~~~~~~~~

The 64-bit record is {stamp[63:48], shadow[47:24], rate[23:0]}. ``rate`` is a decaying byte count that halves at every
epoch boundary, ``shadow`` is the same with a window four times longer, and ``stamp`` is the epoch of the last update.
A packet of length ``len`` with epoch E updates the record as follows.

.. code-block:: text

   d       = (E - stamp) mod 2^16
   ds      = ((E >> 2) - (stamp >> 2)) mod 2^14
   rate'   = min(2^24 - 1, (d  >= 24 ? 0 : rate   >> d)  + len)
   shadow' = min(2^24 - 1, (ds >= 24 ? 0 : shadow >> ds) + len)
   stamp'  = E

E is the value of the epoch counter after the packet's edge 1, which the lane samples at edge 2. The decision uses
``rate'`` and ``shadow'``.

Every packet sees the record as left by every earlier packet of its lane. A record is read at edge 4 and written at
edge 7 of its packet, so the next three packets could see a stale copy. The lane closes that gap with a bypass. The
loop mux takes U when the previous packet had the same record. R loads the U value when the packet two cycles
earlier had the same record, and the value of a hold register written from U when the packet three cycles earlier
had it. The last case also covers a read and a write of one row on the same edge, which the macro leaves undefined.
The shift amounts are computed from the read data and registered in R. A record taken through the bypass is at most
three cycles old, so its shift is 0 or 1, taken from a registered epoch-tick flag. This requires an epoch period of at
least 4 cycles, which is why EPOCH_SHIFT values 0 and 1 act as 2. The loop is then the bypass mux, the shifter, a
24-bit add and saturation, about 470 ps at the slow corner.

Modulo-2^16 approximation
~~~~~~~~~~~~~~~~~~~~~~~~~

The elapsed time is taken modulo 2^16 epochs, and no scrubber rewrites idle records, because its writes would race
the bypass. A record that has been idle for k x 2^16 + d epochs with d below 24 therefore decays by d, not to zero.
The leftover part of the old rate halves every epoch and is gone at most 24 epochs after the record's next packet.
The same holds for ``shadow`` with 2^16 epochs and 96 epochs (24 windows of four epochs). With the reset value of
EPOCH_SHIFT (10), 2^16 epochs are 55.9 ms, so the error needs a flow that returns after an idle time within 20 us of
a multiple of 55.9 ms, and it lasts at most 20 us.

Row clear
~~~~~~~~~

After the partition's own reset register releases, a 7-bit row counter that the reset clears steps through rows 0
to 127 and writes zeros to all four banks, at edges 5 to 132. No descriptor is accepted before edge 136, so every
record reads as zero after a reset.

Decision
~~~~~~~~

The response carries the fair share F (16 bits) for the packet's class. The lane's SHARE_SHIFT S scales it to
fair = F x 2^S. The verdict bits are computed at edge 9.

.. code-block:: text

   over       = rate' > fair
   persistent = shadow' > 4 x fair
   drop       = POLICE_EN and over and (U16 x rate' >= fair x 2^16)

U16 is drawn from a 32-bit Fibonacci LFSR with the polynomial x^32 + x^22 + x^2 + x + 1. One step shifts the state
left and inserts s[31] ^ s[21] ^ s[1] ^ s[0] at bit 0. A fixed XOR network advances the state by 16 steps for each
packet with a valid class, in packet order, and U16 is bits [15:0] of the new state, so each draw is fresh. A drop
therefore happens with probability 1 - fair/rate', rounded to 1/65536. The reset seed of lane p is
0xACE1_0001 + p x 2^28, and bit 0 of a written seed is forced to 1 so the state never becomes zero. The 24 x 16
product is split over edges 7 and 8.

The lane verdict byte is {valid, drop, over, persistent, class[3:0]}. Four 48-bit counters per class count admitted
packets, admitted bytes, dropped packets and dropped bytes. For every dropped packet the lane drives the class and
length on ``fs_ret_*`` from the verdict register for one cycle.

Fair-share partition
--------------------

The partition holds a token bucket ``bucket[p][c]`` and a previous error ``e_prev[p][c]`` for every port and class
(signed, 21 bits, reset 16384), and a fair share ``F[c]`` for every class (16 bits, reset 0xFFFF). It has four
request ports, four return ports and four response ports, one of each for every lane.

Bucket update
~~~~~~~~~~~~~

On every edge each bucket gains its class rate R[c], loses the length of a request from its port and class at F1 and
regains the length of a return from its port and class at this edge.

.. code-block:: text

   bucket' = clamp(bucket + R[c] - request_len + return_len, -B[c], B[c])

The sum is formed in enough bits not to overflow. Buckets floor at -B[c]. Since every dropped packet's length comes
back, a bucket measures the admitted load of its port, a few cycles late.

Controller
~~~~~~~~~~

A request at F1 uses e = bucket' of its own bucket as its error and computes an increment with a
proportional-integral law in velocity form. Shifts are arithmetic and round toward minus infinity.

.. code-block:: text

   P   = (e - e_prev[p][c]) >>> KP
   I   = (e - L_REF) >>> KI
   I   = 0  if I > 0 and under[c]
   inc = clamp(P + I, -2^17, 2^17 - 1)
   e_prev[p][c] = e

``under[c]`` is set while any port's bucket of class c was below L_REF before the request's F1 edge. It keeps a
lightly loaded port, whose bucket is full, from raising F while another port overloads the class. Without it, the
full buckets of the quiet ports would hold F up and the overloading port would keep its excess.

L_REF and e_prev are read at the request's F1 edge, where the differences e - e_prev and e - L_REF are formed beside
the bucket update and registered with it. The next stage only shifts, applies the rule above, adds and clamps. So an
L_REF written on the F1 edge of a request is not seen by that request, which the rule for configuration written
during traffic already allows.

Two edges after F1 the partition writes

.. code-block:: text

   F[c] = clampF(F[c] + sum of inc of every request of class c at that F1 edge)
   clampF(x) = x > F_MAX[c] ? F_MAX[c] : (x < F_MIN[c] ? F_MIN[c] : x)

F[c] is written only on edges that follow a request of class c at F1 two edges earlier. The increments are clamped
to 18 bits so that the five-operand add with its clamp fits one cycle. When several lanes send one class in the same
cycle, their increments add, so their order does not matter. The response to a request carries its class and F[class]
as held before its F1 edge, at a fixed latency. Nothing stalls, so the lane matches responses by position and checks
the class.

Top
---

The top holds the west descriptor stations, the request, response and return stations in the channels, the east
verdict stations, the clock root with its gates, the reset synchronizers, the epoch counter and the register block.
The verdict merge registers the four lane verdict bytes onto ``verdict_data``. A lane in reset drives no valid
verdict.

Epoch counter
~~~~~~~~~~~~~

A free-running prescaler counts edges from edge 3 of the reset timeline, starting at 0. The 16-bit epoch counter
increments on every edge at which the low EPOCH_SHIFT bits of the prescaler are all ones, so the epoch period is
2^EPOCH_SHIFT cycles. Without register writes, the epoch after edge n of the reset timeline is floor((n - 3) / 2^s).
Writing EPOCH_SHIFT does not restart the prescaler. Writing EPOCH sets the counter.

Register block
~~~~~~~~~~~~~~

The register block is split at the clock boundary. The ``pclk`` half is the APB slave with one request register
(address, write data, write flag). The ``clk`` half holds all configuration and status registers and drives each
partition's register port. The halves use a four-phase level handshake. The request is held while ``req`` is high
and the read data is held while ``ack`` is high, so only the two level signals cross between the clocks, each
through a two-flop synchronizer. The ``clk`` half of the handshake is reset by the slave's synchronized APB reset,
synchronized again into ``clk``, never by the core reset. It enters and leaves the APB reset two or three ``clk``
edges after the slave, so the read data and the error flag of a pending acknowledge hold until the slave is in
reset, and the request that the ``clk`` half is serving holds until the ``clk`` half is in reset (in its reset the
slave reloads the request only from a bus that the master holds for its pending access). During a core reset and its
extension it answers every request with ``ack`` and an error flag, so ``ack`` and the read data always fall after
``req``, and the slave ends the access with ``apb_pslverr``.

A partition register port takes a request as a one-cycle valid. A write takes effect at that edge, and the read data
is registered one edge later and held until the next request.

Floorplan
---------

The die is a rectangle twice as tall as it is wide. Descriptors enter on the west edge, verdicts leave on the east
edge, and APB, clocks, resets and scan are on the south edge. Each partition is a band across the die, so its
descriptor pins face the west stations and its verdict pins the east stations. From north to south the bands are
``u_lane0``, ``u_lane1``, ``u_fairshare``, ``u_lane2`` and ``u_lane3``, which puts the fair-share partition at most
one band away from every lane. ``u_lane0`` and ``u_lane1`` are placed in R0, ``u_lane2`` and ``u_lane3`` in MX, so
every lane's fair-share edge faces the middle.

The sizes are derived from about 0.10 um² per placed cell.

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Area
   * - lane cells
     - 22,000 x 0.10 um²
     - 2,200 um²
   * - lane macros
     - 4 x 8.36 x 33.6 um
     - 1,124 um²
   * - lane partition
     - 3,324 um² at 52%
     - 6,400 um²
   * - fair-share partition
     - 1,900 um² at 58%
     - 3,300 um²
   * - top cells
     - 1,000 um² at 52%
     - 1,900 um²
   * - partitions
     - 4 x 6,400 + 3,300
     - 28,900 um²

The top's own cells sit in a west column and an east column of 2.5 um each and in a south strip. The request,
response and return stations sit in the two channels next to ``u_fairshare``. The two outer channels only separate
the lanes. With four channels of 4 um, the band width is W - 5 um and the height is 2W, so
28,900 / (W - 5) + 16 + strip = 2W. The columns take 2 x 2.5 x 256 = 1,280 um² of the top's 1,900 um², and the
strip takes the remaining 620 um², which is 5 um over the band width. The result is a die of about
128 x 256 um, with bands 123 um wide, lanes 52.0 um tall and the fair-share partition 26.8 um tall. The plan's first
estimate of 124 x 248 um left no room for the channels. The outline is fixed after the first synthesis, from the
measured cell areas.

Inside a lane the hash logic is on the west side and the decision and counters on the east side. The four macros
form a 33.4 x 33.6 um cluster in the middle, flush with the edge away from the fair-share partition, because rows
under 14 um wide beside a macro get no taps. That leaves 18.4 um of rows between the cluster and the fair-share edge.
The macro pin edges face the read-modify-write logic. Request, response, return and clock pins are on the edge toward
the fair-share partition, with ``clk`` at mid-width where the M7 trunk ends.

Clock tree
----------

The clock enters at the middle of the south edge. The root gates drive M7 trunks up the middle of the die to each
partition's clock pin. Each partition builds its own tree from its pin, and the top balances its trunks and its own
sinks to the same total insertion delay. Both partitions build their trees from SLVT buffers, and the clock gates
that synthesis adds are SLVT too (the gates that the RTL instantiates stay RVT): with LVT cells the lane's tree was
256.6 ps from its pin, flat (run ``rel-6b``), and with SLVT it is 199.5 ps, with the fair-share partition's 178.2 ps
(run ``rel-7``). The lane's macro clock gates are balanced like every other gate.

.. list-table::
   :header-rows: 1

   * - Budget
     - Value
   * - partition pin to sinks, lane (macro clock pins included)
     - at most 250 ps
   * - partition pin to sinks, fair-share partition
     - within 25 ps of the lane's
   * - pad to sinks, every flop and macro clock pin, flat
     - target 500 ps, limit 595 ps
   * - skew, flat over ``clk``
     - at most 100 ps, split as 40 ps inside a partition, 30 ps between partitions and 30 ps for the top, each
       sink of the top counted against its scheduled arrival

Hold is closed at the fast corner with 5% OCV on every boundary. Every boundary signal is registered on both sides,
and hold buffers stay under 10% of the standard-cell area at every level.

The west descriptor stations take the clock ahead of the top's other sinks on purpose. A descriptor input's budget
counts from the register nearest the mean clock arrival, with no common-path credit, so at FF a station register
needs about 40 ps of delay on each of its 516 inputs even at the mean arrival. The column segments ``west_0``,
``west_1`` and ``west_3`` are therefore led by 40 ps at SS and the farthest segment, ``west_4``, whose trunk is
mostly wire and runs later once routed, by 10 ps, so that each input needs one delay cell rather than two. Every
register on a port path stays within sign-off's window of 5% of the period (41.7 ps) around the mean, and the flat
skew over every sink, the lead included, must stay within 100 ps at every corner. The lead is set at SS, and the
tree gives about 25, 21, 16 and 0 ps at FF on the four segments (run ``top-cts-12``). Because the led station
changes ``desc_*`` into the lanes before the lanes' mean arrival, the lanes' ``desc_*`` hold budget is broken on the
top's side, while flat hold on those paths passes.

The split gives 40 ps to the spread inside a partition, 30 ps to the spread of the partitions' latest sinks, and
30 ps to the top's own sinks. The top's share counts each sink against its scheduled arrival, since the station's
lead is scheduled and not skew: a sink under a led segment is taken later by the segment's lead, which is set at SS
and scaled at another corner by the mean arrival of the top's other sinks against the 500 ps insertion target
(0.596 at FF in trial ``t2``). The flat timing check judges the three shares at both corners.

Above a partition a trunk runs on M7 in one column from channel to channel, since the partition leaves it no layer
below for a jog. Each trunk up the middle therefore stands at least 0.65 um from every M7 strap, so that the routing
cells beside it keep all their M7 tracks: in the rebuild ``rel-8`` channel 2's west trunk stood where a strap
leaves three or four tracks in each cell, and the first global route sent it round by the east column (204 um of
guides over 56 um), 40 ps late at FF.

The tree balances every branch on placement estimates, and routing moves them apart: trunks above the partitions
run faster than the estimate, and trunks beside crowded signal wires slower (on ``rel-8``'s routed top the top's
branches with no lead spread 34.7 ps at SS, where the tree had held them within about 15 ps). The post-route stage
therefore balances the routed and extracted top by threshold flavour, which keeps every cell's footprint and pins,
so that no wire moves. The partitions' trunks come first: a partition whose latest sink lies more than 15 ps after
the earliest partition's takes faster twins on its trunk, since a later partition clock would take the partitions
further from the top registers that their port budgets meet. Then each of the top's branches that starts more than
20 ps before the latest branch, both counted against their schedule, takes slower twins on its own trunk.

A partition's input hold shares, where the top launches and the partition captures, and its output hold shares,
where the partition launches and the top captures, move oppositely with the partition's clock against the top's
registers, and together they leave it a window of about 10 ps at FF. Where an output drives a station register
directly, no cell on the top's side can take a shortfall. So before the port-budget repair below, the post-route
stage reads every share from one pair of flat sessions, and a partition whose hold shares on one side fall under the
repair's margin (1 ps) while the other side has room takes slower twins on its trunk (a later clock, for its outputs)
or faster ones (an earlier clock, for its inputs), towards the middle of the window at FF. The move is at most 15 ps
at FF and no more than the setup shares on the side that it takes from can spare, scaled to SS by the clock pin's
arrivals.

On the layouts of trial ``t2`` (commit d6de45d, the top rebuilt on ``rel-8``'s partitions) the lanes spread 28.7 ps
at SS and 24.1 ps at FF and the fair-share partition 27.6 and 21.9 ps, the partitions' latest sinks lie within 13.9
and 8.9 ps, and the top's own sinks spread 20.0 and 23.7 ps against their schedule (53.5 and 41.0 ps as they
arrive), so every share is met. The flat skew over every sink is 53.5 ps at SS and 44.5 ps at FF, within 100, with
insertion 524.4 and 319.6 ps. Run ``t4`` (commit 0e81de1, the top built by make from synthesis on ``rel-8``'s
partitions) gives the same figures.

Port budgets
------------

Every partition port is budgeted against the mean clock arrival at the partition's own registers, and the
partition's constraints give the outside share as an input or output delay. A port that meets a station register of
the top gives the top 40% of the period (333.2 ps) and leaves the partition 60% (499.8 ps), with a minimum delay of
0, so that the sending side must not change the signal before the mean arrival and the receiving side must not need
it after. The second round gave the lanes' register-port inputs (``cfg_valid``, ``cfg_write``, ``cfg_addr``,
``cfg_wdata``) 50% on each side (416.5 ps), because the lane registers them at its pins and the register block sits
in the south strip, far from the outer lanes. The third round, below, sets the share and the minimum delay of every
interface that the final layouts showed wrong. In scan shift the functional ports take the shares of the 10 ns period
and the minimum delays of functional mode, and the chain ends (``scan_in``, ``scan_out``) take 2.5 ns outside.
``scan_en`` is held by case analysis in both modes and has no budget.

The flat timing check measures every budget on the final netlists and extracted parasitics, setup at SS and hold at
FF in both modes, with the same sessions as ``make flat-timing``. Each pin is split at the sending side's driver, so
the wire belongs to the receiving side. Both sides are measured from the partition's mean register arrival, with the
top's clock variation counted outside and the clock uncertainty counted inside, as the partition's own constraints
charge it. Clock reconvergence credit is not taken, which makes the outside figures a few picoseconds pessimistic. A
setup figure is the part of the period that one side takes. A hold figure is the earliest change at the pin for the
sending side and the latest time that the receiving side still needs the old value, both after the mean arrival, so
the sending side must be at or above its budget and the receiving side at or below it. The slack is that of the worse
side. ``make port-budgets`` writes the tables to ``build/own_checks/port_budgets.rpt`` and fails on a broken budget,
on an interface that no path crosses, or on a constraint line that it does not read. Constant pins (``lane_id`` and
the unused class bit) and pins without a load are listed but have no path. In ``func`` the scan chain ends have no
path, because the top's constraints make them false paths and ``scan_en`` = 0 takes every scan input out of the
timing.

.. note::

   The figures below come from run ``flat-3``, the final layouts of runs ``lane-route-5``, ``fairshare-route-3`` and
   ``top-route-4``. Setup rows are ``func`` at SS and hold rows ``func`` at FF. Shift mode gives the same hold figures
   and leaves over 3.4 ns of setup slack on every functional port, so only its scan rows are listed. Each lane figure
   is the worst of the four instances. The budgets are those of the second round. The full tables, both modes, are
   in ``runs/port_budgets_flat3.txt``.

.. list-table:: Lane partition budgets (ps), run ``flat-3``
   :header-rows: 1

   * - Interface
     - Check
     - Budget inside
     - Budget outside
     - Measured inside
     - Measured outside
     - Slack
   * - ``desc_*`` in
     - setup
     - 499.8
     - 333.2
     - 389.1
     - 235.8
     - +97.4
   * - ``desc_*`` in
     - hold
     - 0
     - 0
     - -14.9
     - 16.3
     - +14.9
   * - ``verdict`` out
     - setup
     - 499.8
     - 333.2
     - 316.1
     - 124.6
     - +183.7
   * - ``verdict`` out
     - hold
     - 0
     - 0
     - 23.6
     - 23.7
     - -23.7
   * - ``fs_req_*`` out
     - setup
     - 499.8
     - 333.2
     - 367.0
     - 413.5
     - -80.3
   * - ``fs_req_*`` out
     - hold
     - 0
     - 0
     - 42.3
     - 30.5
     - -30.5
   * - ``fs_ret_*`` out
     - setup
     - 499.8
     - 333.2
     - 217.5
     - 449.1
     - -115.9
   * - ``fs_ret_*`` out
     - hold
     - 0
     - 0
     - 22.8
     - 26.7
     - -26.7
   * - ``fs_rsp_*`` in
     - setup
     - 499.8
     - 333.2
     - 227.9
     - 326.4
     - +6.8
   * - ``fs_rsp_*`` in
     - hold
     - 0
     - 0
     - -15.3
     - 16.3
     - +15.3
   * - ``cfg_*`` in
     - setup
     - 416.5
     - 416.5
     - 333.8
     - 552.4
     - -135.9
   * - ``cfg_*`` in
     - hold
     - 0
     - 0
     - -19.3
     - 22.7
     - +19.3
   * - ``cfg_*`` out
     - setup
     - 499.8
     - 333.2
     - 223.2
     - 500.8
     - -167.6
   * - ``cfg_*`` out
     - hold
     - 0
     - 0
     - 20.8
     - -39.5
     - +20.8
   * - ``rst`` in
     - setup
     - 499.8
     - 333.2
     - 211.2
     - 344.7
     - -11.5
   * - ``rst`` in
     - hold
     - 0
     - 0
     - -23.9
     - 104.4
     - +23.9
   * - ``epoch`` in
     - setup
     - 499.8
     - 333.2
     - 230.1
     - 367.2
     - -34.0
   * - ``epoch`` in
     - hold
     - 0
     - 0
     - -18.3
     - 39.2
     - +18.3
   * - ``busy`` out
     - setup
     - 499.8
     - 333.2
     - 490.8
     - 323.0
     - +9.0
   * - ``busy`` out
     - hold
     - 0
     - 0
     - 58.1
     - -92.8
     - +58.1
   * - ``scan_*`` in
     - setup
     - 8000.0
     - 2000.0
     - 237.6
     - 2262.1
     - -262.1
   * - ``scan_*`` in
     - hold
     - 0
     - 0
     - -25.4
     - 7.9
     - +7.9
   * - ``scan_*`` out
     - setup
     - 8000.0
     - 2000.0
     - 249.4
     - 2217.5
     - -217.5
   * - ``scan_*`` out
     - hold
     - 0
     - 0
     - 48.8
     - -81.9
     - +48.8

.. list-table:: Fair-share partition budgets (ps), run ``flat-3``
   :header-rows: 1

   * - Interface
     - Check
     - Budget inside
     - Budget outside
     - Measured inside
     - Measured outside
     - Slack
   * - ``fs_req_*`` in
     - setup
     - 499.8
     - 333.2
     - 425.5
     - 217.9
     - +74.3
   * - ``fs_req_*`` in
     - hold
     - 0
     - 0
     - -14.5
     - 9.9
     - +9.9
   * - ``fs_ret_*`` in
     - setup
     - 499.8
     - 333.2
     - 389.3
     - 199.2
     - +110.5
   * - ``fs_ret_*`` in
     - hold
     - 0
     - 0
     - -17.0
     - 16.0
     - +16.0
   * - ``fs_rsp_*`` out
     - setup
     - 499.8
     - 333.2
     - 258.5
     - 341.3
     - -8.1
   * - ``fs_rsp_*`` out
     - hold
     - 0
     - 0
     - 12.8
     - 15.8
     - -15.8
   * - ``cfg_*`` in
     - setup
     - 499.8
     - 333.2
     - 449.1
     - 338.1
     - -4.9
   * - ``cfg_*`` in
     - hold
     - 0
     - 0
     - -10.6
     - 54.8
     - +10.6
   * - ``cfg_*`` out
     - setup
     - 499.8
     - 333.2
     - 229.8
     - 328.0
     - +5.2
   * - ``cfg_*`` out
     - hold
     - 0
     - 0
     - 18.3
     - -65.2
     - +18.3
   * - ``rst`` in
     - setup
     - 499.8
     - 333.2
     - 219.0
     - 284.1
     - +49.1
   * - ``rst`` in
     - hold
     - 0
     - 0
     - -26.9
     - 104.5
     - +26.9
   * - ``busy`` out
     - setup
     - 499.8
     - 333.2
     - 453.1
     - 374.3
     - -41.1
   * - ``busy`` out
     - hold
     - 0
     - 0
     - 63.2
     - -150.1
     - +63.2
   * - ``scan_*`` in
     - setup
     - 8000.0
     - 2000.0
     - 198.9
     - 2217.8
     - -217.8
   * - ``scan_*`` in
     - hold
     - 0
     - 0
     - -9.9
     - 64.8
     - +9.9
   * - ``scan_*`` out
     - setup
     - 8000.0
     - 2000.0
     - 257.9
     - 2148.7
     - -148.7
   * - ``scan_*`` out
     - hold
     - 0
     - 0
     - 61.3
     - -113.5
     - +61.3

Against the second round, every break on the final layouts is on the top's side. The hold breaks on ``verdict``,
``fs_req_*``, ``fs_ret_*`` and ``fs_rsp_*`` show that the top's station registers need the old value up to 31 ps
after the partition's mean arrival at FF, where the budget allows none. Flat hold passes on these paths because the
top delays each endpoint that a partition pin starts, and the partition's clock-to-output covers the rest. The setup
breaks on ``rst``, ``epoch``, ``cfg_*``, ``busy`` and the request and return valid bits are paths that run across
the die from the south strip or into the root gates' enable registers. The scan chain ends break because the top
takes its own 2.0 ns from the scan pads against the top's mean arrival, which leaves nothing for the route to the
partition pin. The final layouts of the fourth pass (run ``flat-4``, the top of run ``top-route-5``) break the same
budgets by similar amounts, and so do those of the fifth pass (run ``flat-5``, the top of run ``top-route-6``, 23
rows, ``runs/port_budgets_flat5.txt``), the sixth (run ``flat-6``, the top of run ``top-route-9``, 25 rows,
``runs/port_budgets_flat6.txt``) and the release rebuild (run ``rel-4c``, 27 rows), whose tables are in
``runs/port_budgets_rel4c.txt``.

Third round
~~~~~~~~~~~

The third round takes the figures of run ``rel-4c`` and places each budget between the worst figure of each side
over the four lanes, with the margins in the table below. Where one split cannot serve the worst pins of an interface,
the interface is split into pin groups. The request and return valid bits also reach the root gate enable register
in the south strip, which takes the clock 29 to 36 ps ahead of the lanes' mean arrival at SS, and the register
port's flags, address, write data and read data reach the register block over different distances. A hold budget is
the time after the mean arrival before which the sending side must not change the pin and after which the receiving
side must not need the old value. Every budget that the table does not list is unchanged. Both partitions are built
and signed off again with it.

.. list-table:: Third round of port budgets, inside / outside (ps)
   :header-rows: 1

   * - Partition
     - Pins
     - Check
     - Second round
     - Third round
     - Measured, ``rel-4c``
     - Margin
   * - Lane
     - ``desc_*``
     - hold
     - 0
     - -11
     - -15.5 / -6.6
     - 4.5 / 4.4
   * - Lane
     - ``verdict``
     - hold
     - 0
     - 60
     - 43.9 / 54.0
     - -16.1 / 6.0
   * - Lane
     - ``fs_req_valid``, ``fs_ret_valid``
     - setup
     - 499.8 / 333.2
     - 249.9 / 583.1
     - 194.8 / 533.3
     - 55.1 / 49.8
   * - Lane
     - ``fs_req_valid``, ``fs_ret_valid``
     - hold
     - 0
     - 31
     - 41.0 / 20.8
     - 10.0 / 10.2
   * - Lane
     - ``fs_req_class``, ``fs_req_len``
     - hold
     - 0
     - 58
     - 70.4 / 46.0
     - 12.4 / 12.0
   * - Lane
     - ``fs_ret_class``, ``fs_ret_len``
     - hold
     - 0
     - 48
     - 51.3 / 44.8
     - 3.3 / 3.2
   * - Lane
     - ``fs_rsp_*``
     - setup
     - 499.8 / 333.2
     - 458.1 / 374.9
     - 230.5 / 336.2
     - 227.6 / 38.7
   * - Lane
     - ``cfg_valid``, ``cfg_write``
     - setup
     - 416.5 / 416.5
     - 358.2 / 474.8
     - 318.5 / 440.1
     - 39.7 / 34.7
   * - Lane
     - ``cfg_addr``, ``cfg_wdata``
     - setup
     - 416.5 / 416.5
     - 261.6 / 571.4
     - 252.8 / 562.2
     - 8.8 / 9.2
   * - Lane
     - ``cfg_rdata``
     - setup
     - 499.8 / 333.2
     - 199.9 / 633.1
     - 168.5 / 602.7
     - 31.4 / 30.4
   * - Lane
     - ``rst``, ``epoch``
     - setup
     - 499.8 / 333.2
     - 333.2 / 499.8
     - 228.7 / 429.4
     - 104.5 / 70.4
   * - Lane
     - ``busy``
     - setup
     - 499.8 / 333.2
     - 424.8 / 408.2
     - 455.8 / 383.0
     - -30.9 / 25.2
   * - Lane
     - ``scan_in``, ``scan_out``
     - shift setup
     - 8000 / 2000
     - 7500 / 2500
     - 247.2 / 2325.4
     - 7252.8 / 174.6
   * - Lane
     - ``scan_in``
     - shift hold
     - 0
     - -12
     - -20.5 / -3.9
     - 8.5 / 8.1
   * - Fair-share
     - ``fs_rsp_*``
     - setup
     - 499.8 / 333.2
     - 449.8 / 383.2
     - 219.8 / 354.9
     - 230.0 / 28.3
   * - Fair-share
     - ``fs_rsp_*``
     - hold
     - 0
     - 44
     - 33.9 / 38.9
     - -10.1 / 5.1
   * - Fair-share
     - ``cfg_valid``, ``cfg_write``
     - setup
     - 499.8 / 333.2
     - 483.1 / 349.9
     - 455.2 / 324.4
     - 27.9 / 25.5
   * - Fair-share
     - ``cfg_addr``
     - setup
     - 499.8 / 333.2
     - 440.7 / 392.3
     - 434.4 / 386.1
     - 6.3 / 6.2
   * - Fair-share
     - ``cfg_wdata``
     - setup
     - 499.8 / 333.2
     - 393.2 / 439.8
     - 388.0 / 434.0
     - 5.2 / 5.8
   * - Fair-share
     - ``cfg_rdata``
     - setup
     - 499.8 / 333.2
     - 374.8 / 458.2
     - 186.5 / 402.1
     - 188.3 / 56.1
   * - Fair-share
     - ``rst``
     - setup
     - 499.8 / 333.2
     - 333.2 / 499.8
     - 216.6 / 339.7
     - 116.6 / 160.1
   * - Fair-share
     - ``busy``
     - setup
     - 499.8 / 333.2
     - 391.5 / 441.5
     - 417.0 / 414.3
     - -25.5 / 27.2
   * - Fair-share
     - ``scan_in``, ``scan_out``
     - shift setup
     - 8000 / 2000
     - 7500 / 2500
     - 218.6 / 2202.8
     - 7281.4 / 297.2

Four rows have no budget that holds both measured sides, so the third round gives the top its measured side with a
margin and leaves the change to the partition. Each lane's ``busy`` reaches its root gate enable register 29 ps
ahead of the lanes' mean arrival, and its two sides add up to 838.8 ps, more than the period. The fair-share
partition's ``busy`` leaves 1.7 ps of the period. The lane's path to ``busy`` must become 30.9 ps shorter and the
fair-share partition's 25.5 ps. At FF the east station needs ``verdict`` until 54.0 ps after the lanes' mean
arrival while two bits of each lane change as early as 43.9 ps, and the response stations need ``fs_rsp_*`` until
38.9 ps while some of the fair-share partition's 84 response pins change as early as 33.9 ps. Those pins need up to
16.1 and 10.1 ps of delay. Against the third round the ``rel-4c`` layouts break exactly these rows (six, counting
both modes of the hold rows), all on the partitions' side. The register port's address and write data keep under
10 ps on each side, 8.8 and 9.2 ps in the lanes and 5.2 to 6.3 ps in the fair-share partition, which decodes them
into clock gate enables straight from its pins.

An output budget counts from the reference registers' late clock arrival in setup and from their early arrival in
hold, which is how ``at_mean_arrival`` reads in a partition's own timing, and the flat check reads an output's
measured sides from the same mean. Against the second round, whose tables above come from the earlier reading that
took the mean from the other side, this moves 36 to 37 ps of every output's setup figures at SS and 20 to 21 ps of
its hold figures at FF from the outside to the inside, and the third round's output budgets move with them. Only
then does a partition's own timing see the four rows above: on the built partitions of run ``rel-4`` against the
third round it reads ``busy`` at -20.8 ps (lane) and -36.4 ps (fair-share) at SS, and ``verdict`` at -11.5 ps and
``fs_rsp_*`` at -6.5 ps at FF, so that their rebuild repairs them.

The partitions built with the third round and their top (run ``rel-7``, ``make signoff`` from an empty build at
commit 834d48f) break 4 rows of the flat check, all on the top's side, against 23 on the candidate's layouts (run
``rel-6b``). The tables of every interface of both partitions, with both sides measured, are in
``runs/port_budgets_rel7.txt``.

.. list-table:: Rows broken on the layouts of run ``rel-7``, inside / outside (ps)
   :header-rows: 1

   * - Partition
     - Pins
     - Check
     - Budget
     - Measured
     - Slack
   * - Fair-share
     - ``fs_rsp_*``
     - setup, func
     - 449.8 / 383.2
     - 224.7 / 426.8
     - -43.6, outside, ``fs_rsp_valid[0]``
   * - Lane
     - ``busy``
     - setup, func
     - 424.8 / 408.2
     - 398.6 / 431.8
     - -23.6, outside, ``u_lane1``
   * - Lane
     - ``desc_*``
     - hold, func and shift
     - -11 / -11
     - -27.2 / -14.6
     - -3.6, outside, ``u_lane2/desc_data[63]``

The ``busy`` and ``fs_rsp_*`` rows are met inside, and the partitions' own timing meets them; the top's side takes
more than its share. The ``desc_*`` row is the led descriptor station (Clock tree). Flat timing meets setup and
hold on every one of these paths. These rows are listed as open; no fourth round is made.

The release rebuild (run ``rel-8``, ``make signoff`` from an empty build at commit 9a83b1a) breaks 6 rows, again all
on the top's side: ``fs_rsp_*`` setup at -58.5 ps (outside 441.6 against 383.2), the lanes' ``busy`` setup at
-18.2 ps (``u_lane2``, outside 426.4 against 408.2), the lanes' ``desc_*`` hold at -4.2 ps in both modes
(``u_lane3/desc_data[29]``, outside -15.2 against -11.0), and the lanes' ``fs_rsp_*`` hold at -1.2 ps in both modes
(``u_lane1/fs_rsp_share[2]``, outside -1.2 against 0). The tables are in ``runs/port_budgets_rel8.txt``. Both setup
rows end at the root gates' enable registers in the south strip, which are also port registers (``desc_valid``),
so sign-off's clock check holds their clock within 41.7 ps of the port registers' mean.

Trial ``t2`` (commit d6de45d, the top rebuilt on ``rel-8``'s partitions, with the partitions' trunks balanced after
routing) breaks 7 rows, all on the top's side: ``fs_rsp_*`` setup at -78.6 ps (outside 461.8 against 383.2),
``fs_ret_*`` setup at -3.2 ps (outside 336.4 against 333.2), the lanes' ``busy`` setup at -8.7 ps (``u_lane2``,
outside 416.8 against 408.2), the lanes' ``desc_*`` hold at -4.0 ps in both modes (``u_lane1/desc_data[62]``) and
the lanes' ``fs_rsp_*`` hold at -1.4 ps in both modes (``u_lane1/fs_rsp_share[3]``). The tables are in
``runs/port_budgets_t2.txt``.

The top's post-route stage repairs the top's side of every budget in place. The partitions' views cannot tell the
top's share: their clock latency inside a partition differs from flat timing's by up to about 12 ps, and on them the
descriptor inputs' hold share read 11.6 ps better than flat timing reads it. The stage therefore runs the flat timing
sessions of ``func`` at SS and FF on the routed and extracted top as it stands, reads each timed pin's outside slack
from the budget check, and, for each pin under a 1 ps margin, swaps the cells of the top's part of the pin's worst
path, nearest the pin first, for their twins of the next faster (setup) or slower (hold) threshold flavour, which keep
the footprint and pins, so that no wire moves. A swap is kept while the other check keeps the stage's reserve (20 ps
of setup at SS, 10 ps of hold at FF) and the pin's slack on the views grows; the pin stops once it has grown by its
shortfall. A shortfall over the reach (below) is left to the report, since flavour swaps cannot take it. The
sessions run again after each round, up to three rounds.

In trial ``t3`` (the top rebuilt from its post-route stage on ``t2``'s routed layout) the first round found 57 pins
under the margin, 56 of them within reach, and swapped 57 cells: the lanes' ``busy`` paths took two buffers in SLVT
for LVT and an OR3x1 in LVT for RVT (``u_lane2``, 23.1 ps gained); ``fs_ret_class[1]`` took an inverter in LVT for
RVT; 49 descriptor inputs of ``u_lane1`` and ``u_lane3`` and 4 response-share inputs of ``u_lane1`` took their
station registers in RVT for LVT, about 6.6 to 7.1 ps each. The second round took two more descriptor inputs, and
the third found only ``fs_rsp_valid[0]``, 79.6 ps short. Every budget row but ``fs_rsp_*`` setup is then met
(``runs/port_budgets_t3.txt``), and run ``t4``, the top built by make from synthesis at commit 0e81de1 on the same
partitions, gives the same swaps and the same table (``runs/port_budgets_t4.txt``). That row's paths end at the
root gates' enable registers in the south strip, on the top's own clock. Placement had put the logic of lane 0's
enable beside lane 0, 53 um north of the fair-share partition's pins, and the clock tree stage then moved the
registers to the root gates at the clock pin, so ``fs_rsp_valid[0]`` ran north to the logic and back before its
225 um to the strip. The clock tree stage therefore moves the logic that feeds only the enable registers with them,
removes the buffers that drive it (placed along the old routes) and lets the repair buffer the new nets along their
own routes. Moving the registers north instead would lengthen their own paths to the root gates, whose clock pins take
the clock about 400 ps before the registers do at SS.

The inputs of that logic, and the APB read path from the partitions' ``cfg_rdata`` outputs, come down to the strip
across ``u_lane3``. A slew repair buffers a net along its global route, and its buffers cannot stand on a band: on a
net that the router sends round a band through a column it puts them in the column, and on a net routed straight
across a band it puts them on the band, whence the legalizer moves them into the nearest column, channel or strip,
so that the net then runs round the band through them. The global route stage therefore holds every signal net whose
pins lie on both sides of a band within 80 um of half-perimeter, however it is routed, out of its slew repair, so
that the final route takes it across the band on M7, where it needs no buffer; where the router still sends it round,
the final pass guides it straight across. A held net that still misses the slew or capacitance limit is driven
harder from its driver's side: a weaker buffer takes a BUFx4f of its own threshold flavour in place, and any other
driver gets a BUFx4f beside it that drives all the net's loads. The lanes' ``busy`` nets from the channel above
``u_lane3`` to the enable logic, and the read multiplexer's nets from channel 0 to the strip, cross the band so.

A shortfall over the reach, 40 ps, is left to the report. Once the top's cells of an output's setup path are spent,
also beyond the reach, the stage tries the capturing register's faster twin, which sets up sooner; it keeps the swap
where the hold of the register's data pin and outputs keeps the reserve and the pin's slack grows. The lanes'
``busy`` paths end at the root gates' enable registers, whose clock comes about 87 ps before the lanes' registers'
at SS.

Power grid and routing
----------------------

Partitions route signals on M2 to M6 and supplies up to M6, with M1 and M2 rails, M5 and M6 straps, and M5 straps
across each macro's M4 supply pins. The M6 straps are the partition's supply pins. The top routes signals on M2 to M7,
crossing partitions on M7 only, and carries supplies on M7, M8 and M9, fed from bump sites on M9.

The static IR drop limit is 2% per rail. The drops of the two levels add, so the limit is split as 1.5% for the top
and 0.5% for each partition. At 0.63 V that is 9.5 mV in the top grid and 3.2 mV inside a partition. Each macro is
taken as 3 mW, so the 16 macros draw 48 mW, 76 mA at 0.63 V. LVT is the main threshold flavour, SLVT is kept to at
most 35% of cells, and RVT serves non-critical paths and hold buffers.

Verification
------------

The Python reference model (``model/afd_model.py``) is cycle-accurate at the ports of ``jabiru_afd``. It follows the
edge numbers above, reads ``NUM_CLASSES`` from the package, and checks the rules of the case files. A register access
takes effect at an unknown edge of its window, so the model runs every case six times with the accesses at
different points of their windows and fails if the verdicts or read data differ. ``model/gen_cases.py`` builds the
cases from fixed seeds and writes ``tests/cases/NAME.in`` and ``NAME.exp``. The testbench drives the ``.in`` file,
checks every cycle of ``verdict_data`` against the ``.exp`` file and every APB response against its line.

.. list-table::
   :header-rows: 1

   * - Case
     - What it covers
   * - ``random``
     - random traffic on all ports with heavy key reuse and aliasing keys, every class value, random lengths,
       policing with a low fair share, every counter preloaded just below a carry into bit 32, then every counter,
       SEED, ERRORS and F[c] read back
   * - ``bypass``
     - one record at distances 1 to 8 before, on and after epoch boundaries (EPOCH_SHIFT 2) on every port, aliasing
       keys, with pinned fair shares
   * - ``isolated``
     - single packets with idle gaps of 1 to 20 cycles (exactly one verdict each), one class from all four lanes in
       one cycle, and the 10-cycle visibility bound: every lane sees the old F 2 cycles after the update's packet and
       the new F 3 cycles after it, with different over bits
   * - ``overload``
     - one class overloaded on port 0 while ports 1 to 3 send it lightly, and a second class overloaded on one port;
       F falls and the admitted bytes settle near R
   * - ``registers``
     - identity, reset values, write and read-back, unmapped addresses, a counter read across a carry into bit 32,
       a zero seed, epoch write and read, and every counter word of every lane, class and kind written while a
       stream of packets updates that counter at each edge of the write
   * - ``wrap``
     - records revisited across the 2^16-epoch stamp wrap, and the drop fraction and drop runs of one flow above its
       share
   * - ``resets``
     - core reset in mid-traffic at 16 cycles, descriptors at the first accepted cycle and around it on every port,
       back-to-back resets, APB reset alone, both resets together, accesses during and after each reset
   * - ``apb_reset``
     - a core reset starting in each of 60 consecutive cycles of an APB write or read, then a normal access; then
       ``presetn`` falling in each 1 ns step of the first 60 ns of a read of ID that the master holds across the APB
       reset, alone and with ``rst_n`` low from the same instant, each read ending with ID or with ``apb_pslverr``
       and read data 0
   * - ``limits``
     - increments at both 18-bit limits summed into one F update, F moved across F_MIN and F_MAX by known sums, and
       every bucket drained and refilled alone while the fair-share partition is otherwise idle, with F[c] checked
       after each step, and each class drained alone after its other fields are written with low 16 bits of zero
       (nonzero where R is 0), so that a refill that stops during the idle gap shows in F[c]. Every bucket is also
       brought a few refills below B = 2^20 - 1, asked for R plus a few bytes from full, and taken to about -3B/4
       with B = 2^16, and F is moved to within 8 of F_MAX, so that single carry bits of the limit tests decide F[c]
   * - ``workload``
     - a descriptor on every port in every cycle for 3,000 cycles, then the refill wait and a 1,000-cycle idle window
       for power; the bench prints ``FIGURE decisions_per_cycle``

Every traffic case ends by reading F[c] of every class. The bench also keeps its own count of every lane counter,
ERRORS and the LFSR state from the verdicts it sees, and reads all of them back at the end of every run.

The overload case uses a 2^7-cycle epoch, B = 8192, KP = 2, KI = 7 and F_MAX = 8192 so that it settles within
its 3,500 cycles of traffic. The generator prints F and the admitted bytes per cycle for each eighth of the run. In
the second half, port 0 admits 21.5 bytes per cycle of the lightly shared class, and the single overloaded port of
the other class admits 19.0, both against R = 20. That class's F, sampled at the end of each window, stays between
780 and 1,480, well above F_MIN. With the reset settings (B = 16384, KP = 4, KI = 10, EPOCH_SHIFT 10) the same traffic takes about
30,000 cycles to settle the single-port class and more than 60,000 cycles for the shared one, which is too long for
a simulated case. The generator runs that version in the model alone and prints it for comparison.
