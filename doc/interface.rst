Jabiru-AFD interface
====================

This document specifies what you see at the ports and registers of ``jabiru_afd``. Together with the arithmetic in the
specification (sections Lane partition and Fair-share partition) it is enough to verify the block from outside. Cycle
numbers count rising ``clk`` edges. A signal driven in cycle t is driven right after edge t and sampled at edge t+1.

Ports
-----

All timing budgets are given against the mean clock arrival. Every input is driven by a ``BUFx2_ASAP7_75t_R`` and
every output drives 4 fF.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge of die
     - Budget
   * - ``clk``
     - in
     - 1
     -
     - south
     - 833 ps period in ``func``, 10 ns in ``shift``
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - south
     - at least 16 ``clk`` cycles low
   * - ``pclk``
     - in
     - 1
     -
     - south
     - 10 ns period
   * - ``presetn``
     - in
     - 1
     - asynchronous
     - south
     - at least 4 ``pclk`` cycles low
   * - ``desc_valid``
     - in
     - 4
     - ``clk``
     - west
     - input delay 375 ps
   * - ``desc_data``
     - in
     - 512
     - ``clk``
     - west
     - input delay 375 ps
   * - ``verdict_data``
     - out
     - 32
     - ``clk``
     - east
     - output delay 415 ps
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - south
     - input delay 4.0 ns
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     - south
     - input delay 4.0 ns
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - south
     - input delay 4.0 ns
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - south
     - output delay 4.0 ns
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - ``pclk``
     - south
     - output delay 4.0 ns
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - 2.0 ns in ``shift``
   * - ``scan_in``
     - in
     - 7
     - ``clk`` or ``pclk`` by chain
     - south
     - input delay 2.0 ns in ``shift``
   * - ``scan_out``
     - out
     - 7
     - ``clk`` or ``pclk`` by chain
     - south
     - output delay 2.0 ns in ``shift``

Scan chains 0 to 3 run through the lanes, chain 4 through the fair-share partition, chain 5 through the top's
``clk`` flops and chain 6 through its ``pclk`` flops. ``scan_en`` is 0 in functional operation.

Descriptors and verdicts
------------------------

Port p uses ``desc_valid[p]``, ``desc_data[128p+127:128p]`` and ``verdict_data[8p+7:8p]``. A descriptor is taken in
every cycle in which ``desc_valid[p]`` is 1, with no back-pressure.

.. list-table::
   :header-rows: 1

   * - Descriptor bits
     - Field
   * - [103:0]
     - flow key
   * - [117:104]
     - length in bytes (0 to 16383, 0 allowed)
   * - [120:118]
     - class, when ``NUM_CLASSES`` is 8 or less
   * - [121:118]
     - class, when ``NUM_CLASSES`` is above 8
   * - above the class
     - ignored

.. list-table::
   :header-rows: 1

   * - Verdict bit
     - Meaning
   * - 7
     - valid
   * - 6
     - drop
   * - 5
     - over: ``rate'`` above the fair share
   * - 4
     - persistent: ``shadow'`` above four times the fair share
   * - [3:0]
     - class of the descriptor

A descriptor at the port in cycle t gives its verdict on ``verdict_data`` during cycle t+10, exactly. When valid is 0
the whole byte is 0, so in every cycle without a verdict ``verdict_data`` for that port is 0. A class value at or
above ``NUM_CLASSES`` gives the verdict {1, 0, 0, 0, class} and is counted in ERRORS.

The fair share used by a packet presented in cycle t is F[class] as held before edge t+5. A packet's own update of
F[class] is written at edge t+7, so a packet of the same class presented in cycle t+3 or later on any port sees it,
and one presented in cycle t+2 or earlier does not. A dropped packet's length is added back to its bucket at edge
t+12. The epoch that a packet uses is the epoch counter value after edge t+1.

Registers
---------

The APB registers are 32 bits wide at byte addresses. ``apb_paddr[1:0]`` is ignored. Unmapped addresses, and the
registers of classes at or above ``NUM_CLASSES``, read 0 and ignore writes, without an error. Writes to RO registers
are ignored, without an error. Unused bits read 0. An access that ends with ``apb_pslverr`` returns read data 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x000
     - ID
     - RO
     - [31:16] 0x4AFD, [15:8] ``NUM_CLASSES``, [7:0] 0x01
     - 0x4AFD_0501 at 5 classes
   * - 0x004
     - STATUS
     - RO
     - [0] core ready
     - 0x1
   * - 0x008
     - EPOCH_CTRL
     - RW
     - [3:0] EPOCH_SHIFT, values 0 and 1 act as 2 but read back as written
     - 0xA
   * - 0x00C
     - EPOCH
     - RW
     - [15:0] current epoch; a write sets it
     - 0x0
   * - 0x200
     - PI_GAIN
     - RW
     - [12:8] KI, [4:0] KP
     - 0x0A04
   * - 0x204
     - L_REF
     - RW
     - [20:0] signed reference level, read sign-extended to 32 bits
     - 0x0
   * - 0x280 + 4c
     - F[c]
     - RO
     - [15:0] fair share of class c
     - 0xFFFF
   * - 0x300 + 16c
     - R[c]
     - RW
     - [15:0] bucket refill in bytes per cycle
     - 0x10
   * - 0x304 + 16c
     - B[c]
     - RW
     - [19:0] burst, the bucket limit
     - 0x4000
   * - 0x308 + 16c
     - F_MIN[c]
     - RW
     - [15:0] lower limit of F[c]
     - 0x10
   * - 0x30C + 16c
     - F_MAX[c]
     - RW
     - [15:0] upper limit of F[c]
     - 0xFFFF
   * - L + 32c + 0x00 / 0x04
     - admitted packets, low / high
     - RW
     - low word [31:0], high word [15:0] = counter [47:32]
     - 0
   * - L + 32c + 0x08 / 0x0C
     - admitted bytes, low / high
     - RW
     - as above
     - 0
   * - L + 32c + 0x10 / 0x14
     - dropped packets, low / high
     - RW
     - as above
     - 0
   * - L + 32c + 0x18 / 0x1C
     - dropped bytes, low / high
     - RW
     - as above
     - 0
   * - L + 0x1F0
     - CTRL
     - RW
     - [7:4] SHARE_SHIFT, [0] POLICE_EN
     - 0x01
   * - L + 0x1F4
     - SEED
     - RW
     - [31:0] LFSR state; a write loads it with bit 0 forced to 1
     - 0xACE1_0001 + p x 2^28
   * - L + 0x1F8
     - ERRORS
     - RO
     - [31:0] parser errors, wraps
     - 0

L is the base of lane p, 0x400 + 0x200 x p, so the lanes occupy 0x400 to 0xBFF. Addresses 0xC00 to 0xFFF are
unmapped. The counters are 48 bits and wrap. The configuration registers of the fair-share partition are 0x200 to
0x3FF.

Counter reads
~~~~~~~~~~~~~

Read a 48-bit counter low word first. The low-word read copies bits [47:32] of that counter into the lane's single
hold register, and a read of any high word of that lane returns the hold register. A carry into bit 32 between the
two reads therefore does not tear the value. An access to an unmapped word or to a class at or above ``NUM_CLASSES``
leaves the hold register unchanged. Counter writes leave the hold register unchanged. Writing a low word sets bits
[31:0] of the counter and writing a high word sets bits [47:32] from write data [15:0]. If a write and a packet
update reach one counter at the same edge, the write wins and the update is lost.

Timing of register accesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~

An access crosses into ``clk`` and takes effect at one ``clk`` edge within the access, which you cannot predict
from outside. Write configuration only while no descriptor is in flight, that is from 12 cycles after the last
descriptor until the next one. A configuration write during traffic takes effect at an unspecified edge, and the
packets around that edge may see either value. A packet uses SHARE_SHIFT one edge before POLICE_EN, so the packet
at a CTRL write can see one field's new value with the other's old value. A write to R[c] or B[c] while a bucket of
class c is still refilling changes the refill from that edge. Read counters, SEED and F[c] only while no packet of
that lane or class is in flight if you need an exact value.

EPOCH and EPOCH_SHIFT take effect at one edge within the access too. An EPOCH write, or an EPOCH read, gives an exact
epoch only if no epoch tick falls within the access. At EPOCH_SHIFT 7 or more (128 cycles or longer) you can always
find such a window, because an access takes less than 80 ``clk`` cycles, from the ``pclk`` edge that starts its
setup phase to the one at which ``apb_pready`` is sampled high, also back to back. After a change of EPOCH_SHIFT the
ticks follow the new value from that edge, and the prescaler is not restarted. At EPOCH_SHIFT below 7 the absolute
epoch after an EPOCH_SHIFT change is known only within the number of ticks in the access, while the positions of
the ticks are exact.

An EPOCH write moves the epoch by more than one between two packets. A record forwarded through the one-cycle update
loop (the same record one cycle earlier) then decays by one epoch step at most, whatever the jump. Write EPOCH only
while no descriptor is in flight, as for any other configuration.

Resets
------

Core reset
~~~~~~~~~~

Hold ``rst_n`` low for at least 16 ``clk`` cycles. The core reset returns every configuration register to its reset
value, clears the counters, ERRORS, the hold register, the fair-share state and the epoch counter and prescaler,
reloads the reset seeds and, through the row clear, sets every flow record to zero. It discards every packet in
flight and every pending return. It does not reset the APB slave or the ``clk`` half of the handshake.

If ``rst_n`` falls right after edge c, ``verdict_data`` is undefined during cycles c to c+7 and is 0 from cycle c+8
until the first verdict of an accepted descriptor. If ``rst_n`` rises right after edge c+n, edge c+n+1 is edge 1 of
the reset timeline. A descriptor at the port in cycle c+n+135 or later is accepted, its first verdict appearing in
cycle c+n+145. A descriptor in an earlier cycle after the reset started is ignored: it gives no verdict and changes
no state. A reset that starts again during the extension restarts the timeline.

Every APB access that reaches the ``clk`` half while the core is in reset, or before edge 136 of the timeline, ends
with ``apb_pslverr`` = 1 and read data 0, and a write has no effect. An access whose request reaches the ``clk`` half
after edge 136 is answered normally, so an access that you start after cycle c+n+136 always is. An access that is in
progress when ``rst_n`` falls either completes normally from the state before the reset, or ends with
``apb_pslverr``. Its write has no lasting effect either way, because the reset clears the configuration.

APB reset
~~~~~~~~~

Hold ``presetn`` low for at least 4 ``pclk`` cycles. The APB reset clears the APB slave and both halves of the
handshake. The ``clk`` half takes the slave's synchronized reset through a second synchronizer, so it enters and
leaves the reset two or three ``clk`` edges after the slave. The configuration, the counters and the traffic are not
affected, and verdicts continue unchanged.

You can start an access in the first ``pclk`` cycle after ``presetn`` rises. The slave holds ``apb_pready`` low
until its own synchronized reset has released and then completes the access normally. An access in progress when
``presetn`` falls can still complete in the first three ``pclk`` cycles after the fall, before the synchronized
reset reaches the slave, with the read data and error that the ``clk`` half holds for it. An access that is in
progress when ``presetn`` falls stays pending while the slave is in reset, because the master keeps ``apb_psel``
high, and completes after the reset, normally or with ``apb_pslverr``. Its write may or may not have taken effect.
Never issue a new access while ``presetn`` is low.

Both resets
~~~~~~~~~~~

With both resets low together the outcomes above combine. The first normal access is the first one that you start
after cycle c+n+136 of the core reset and after ``presetn`` has risen.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - one record at distances 1 to 4 on one lane (same flow, or aliasing keys)
     - every packet sees the record as left by every earlier packet of its lane, as if each packet were processed
       alone in order
   * - one record at distances 1 to 4 across an epoch boundary
     - the same, with each packet's decay computed from its own epoch
   * - different keys with the same CRC bits [8:0] on one lane
     - they share one record and its rate; this is intended
   * - the same key on different lanes
     - separate records, one per lane
   * - one class from several lanes in one cycle
     - each request reads F as held before its F1 edge, each bucket is updated, and the increments add into one F
       update two edges later; the order of the lanes does not matter
   * - a request and a return on one bucket at one edge
     - both apply in the same update with the refill
   * - a counter write and a counter update at one edge
     - the write wins
   * - a configuration write during traffic
     - takes effect at an unspecified edge within the access
   * - an EPOCH write and an epoch tick at one edge
     - the write wins
   * - a SEED write of zero
     - the LFSR is loaded with 0x0000_0001 and drops continue
   * - a SEED write and a packet's LFSR step at one edge
     - the write wins: the step is lost, and that packet draws U16 from bits [15:0] of the loaded value
   * - an APB access during a core reset or its extension
     - ``apb_pslverr``, read data 0, no effect
   * - an APB access across the start of a core reset
     - normal completion from the state before the reset, or ``apb_pslverr``
   * - an APB access across an APB reset
     - completes after the reset, effect or no effect
   * - the first descriptor after a core reset
     - accepted from cycle c+n+135, ignored before

Case files
----------

The test cases are text files in ``tests/cases``, generated by ``model/gen_cases.py``. The first line of each file
is a comment naming the generator. ``NAME.in`` holds one operation per line, read in order by one sequential reader.
Numbers are decimal except hexadecimal address and data fields, which have no prefix.

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
   * - ``# text``
     - comment
   * - ``X c n``
     - ``rst_n`` low from right after edge c for n cycles, run in parallel with the reader
   * - ``P c n``
     - ``presetn`` low from cycle c for n ``pclk`` cycles, run in parallel with the reader
   * - ``A c``
     - wait until cycle c
   * - ``D c p data``
     - descriptor (32 hexadecimal digits) on port p in cycle c
   * - ``S c p n data``
     - the same descriptor on port p in every cycle from c to c+n-1, run in parallel with the reader
   * - ``W addr data``
     - write that must complete without error
   * - ``C addr data``
     - read that must complete without error and return data
   * - ``E addr``
     - read that must end with ``apb_pslverr``
   * - ``WQ addr data``
     - write that may end either way
   * - ``CQ addr data``
     - read that may end with ``apb_pslverr``, and must return data if it does not
   * - ``M name``
     - print ``FIGURE name`` with the simulation time in ns

``NAME.exp`` lists ``c value`` (``verdict_data`` during cycle c, 8 hexadecimal digits) or ``c X`` (not checked).
Every cycle not listed must show 0. Each case starts with ``X 0 16``, and ``presetn`` is low for the first 4
``pclk`` cycles without a ``P`` line.

The generator keeps these rules, and the model fails on any case that breaks them. It allows 80 ``clk`` cycles for
each APB access, and one more slot for an access that an APB reset cuts. Every configuration write lies where no
descriptor is in flight, with one exception. A counter word of lane p may be written while the only descriptors in
flight are those of ``S`` lines on port p. The model then works out the counter for the write at every edge of its
window, with the packet update at that edge lost, and fails unless every edge gives the same value. Every EPOCH
access, and every EPOCH_SHIFT write, lies in a window without an epoch tick under the value in force before it. Every
``C`` and ``W`` lies outside all resets, every ``E`` lies wholly inside a core reset. The model runs each case with
every access at six points of its window and fails if any verdict or read data differs.
