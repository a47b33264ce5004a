Mutation check of the top-level bench
=====================================

The bench was run against the sign-off command's mutation check (``signoff run signoff/jabiru_afd.toml --only
mutants``), which draws 30 mutants over all modules and 20 more in control logic from the RTL as Yosys reads it.
The draw depends only on each expression's text, so rounds 1 to 3 saw the same mutants. Setting ``NUM_CLASSES`` to 5
changed the per-class logic that Yosys unrolls and gave a new draw, which rounds 4 and 5 saw.

.. list-table::
   :header-rows: 1

   * - Round
     - Bench
     - General (bar 26 of 30)
     - Control (bar 14 of 20)
   * - 1
     - nine cases as first generated
     - 20 of 30
     - 18 of 20
   * - 2
     - full read-back of every counter, configuration register and F[c]; new case ``limits``
     - 24 of 30
     - 20 of 20
   * - 3
     - counter words written while a stream of dropped packets updates them (case operation ``S``)
     - 25 of 30
     - 20 of 20
   * - 4
     - the round 3 cases regenerated at ``NUM_CLASSES`` = 5 (new draw)
     - 23 of 30
     - 20 of 20
   * - 5
     - every counter of every lane and class written during a stream; refill across an idle gap after writes
       whose low 16 bits are zero
     - 25 of 30
     - 20 of 20

Round 1 showed that no case wrote and read back every counter word, every fair-share register or F[c], and that
no increment reached its 18-bit clamp. The second round added those reads to every traffic case and the
``limits`` case. The survivor in the counter write decode (``afd_lane_counters.sv``, the high-word write of one
counter) shows only when a write and a packet update meet at one edge, which the specification defines as "the write
wins". Round 3 tests that with a descriptor stream that runs beside the APB accesses.

In the new draw, mutant 4 lets the packet update of the dropped-packet counter of class 1 in lane 0 win over a
register write at the same edge. Round 3 had tested that rule only for class 4 in lane 0, where the old draw had put
its mutant. The ``registers`` case now writes the high word of each packet counter and both words of each byte
counter, for every lane, class and kind, while a stream of zero-length packets updates that counter at every edge
of the write's window. Admitted counters are streamed with policing off, and dropped counters with F[c] pinned at 0.
Each of these words ends at the same value whichever edge the write meets, so all of them are read back and
checked, and the low word of the packet counter reads one increment short.

Mutant 15 updates the nonzero-refill flag of class 2 in the fair-share partition on a write to any field of the
class, not only R. The flag keeps the partition busy, and so clocked, while a bucket of its class is below B. A
write to B or F_MIN with zero low 16 bits clears it, the root gate closes once the partition is idle, and the drained
buckets stop refilling, although the specification keeps the partition clocked until every bucket that refill would
still change is full. The existing refill test in ``limits`` always wrote F_MAX = 0xFFFF last, so the flag came
back. Round 5 gives classes 0, 2 and 4 B = 2^16 and a nonzero R and then writes F_MIN = 0 and B = 2^16 last, in
both orders. Classes 1 and 3 get R = 0 written with only upper bits set and a nonzero F_MIN last. Each class in turn
is drained by 8191 bytes on every port, left idle for 300 cycles and probed with zero-length packets. With KP = 0,
F[c] returns to 40000 only if every bucket of the class is full again. Under the mutant, F[2] reads 0x2244 instead
of 0x9C40. Each class is drained alone, because the refill of any other class would keep the clock running through
the gap.

Five survivors remain, and none of them changes what the specification defines at the ports.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place
     - Why no test can see it
   * - 9
     - ``afd_lane_hash.sv``, one CRC row bit inverted in lane 3
     - A one-to-one remap of the 512 records. Aliasing, bypass matches and the row clear are unchanged.
   * - 10
     - ``afd_fairshare_share.sv``, bit 19 of the F_MIN test for class 4
     - Equivalent. Where the sign test changes, the clamp gives the same F. A SAT miter of ``share_next`` over all
       inputs proved it, and the same miter with bit 3 flipped finds a counterexample.
   * - 13
     - ``afd_clock_gate.sv``, the test enable of the bank 0 read gate in lane 1 inverted
     - The read clock runs on every lane edge, but the macro loads read data only when its read enable is set. Only
       power changes.
   * - 18
     - ``afd_top_clocks.sv``, the root gate enable of lane 0 stuck on
     - Idle edges change no lane state, since every register loads under a valid or enable. Only power changes.
   * - 20
     - ``afd_reg_handshake.sv``, the ``core_reset`` term of the handshake's error flag
     - It matters only when ``rst_n`` falls after the request has reached the ``clk`` half. The interface
       specification lets such an access complete from the state before the reset or end with ``pslverr``.

Round 4 (run ``mutants-4``) is in ``build/so_mut5`` and round 5 (run ``mutants-5``, the RTL of commit 821961c) in
``build/mt_work/so``, from ``signoff run signoff/jabiru_afd.toml
--only lock,design,bench,coverage,mutants -j 4``. Round 5 took 12 minutes 24 seconds of wall time. Its ten bench runs
passed in 7.1 seconds together, and the longest, ``registers``, takes 2.6 seconds. The command's own lines were these.

.. code-block:: text

   PASS  bench        14 of 14 items passed, 157 s
   PASS  coverage     3 of 3 items passed, 170 s
   OPEN  mutants      1 of 2 items passed, 741 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

The general draw therefore stays at 25 of 30, one short of its bar, and is listed as pending. Control logic passes.

Round 7 (run ``mutants-7``, in ``build/h1_scratch`` and ``build/h1_hier``) tried a clock-gating check in the bench
against survivors 13 and 18. The bench sampled each root gate's output (``u_clocks.lane_clk`` and
``u_clocks.fairshare_clk``) and the read and write gate outputs of every bank by hierarchical reference, and counted
their edges in windows planned from each case. A lane clock must have an edge at every core edge from edge 2 to edge
10 of each packet and through the row clear, and none from edge 12 on while no packet, register access or reset is in
flight. A bank's read clock must have an edge exactly at edge 4 of each packet that reads that bank, and its write
clock at edge 7 and at every edge of the row clear. The fair-share clock must run from edge 4 to edge 7 of each
request and at edges 11 and 12 of each return, and must stop in the power window of ``workload``.

On the unchanged RTL all ten runs passed. With each mutant applied by hand to a copy of the RTL, all ten runs failed,
while the bench without the check passed all ten on both copies. The first failure of ``isolated`` was this line for
mutant 13 and for mutant 18.

.. code-block:: text

   ERROR cycle 240: clock gating: lane 1 bank 0 read clock (u_lane1.u_record.g_bank[0].u_sram.read_clock) has 166 edges in the stop window of core edges 21 to 239, expected 0
   ERROR cycle 174: clock gating: lane 0 root clock (u_clocks.lane_clk[0]) has 22 edges in the stop window of core edges 152 to 173, expected 0

The check was not kept. The sign-off command's design check rejects a bench that reaches inside the design, and its
mutation check simulates the design as Yosys flattens it, where these names do not exist, so the bench would not
build there.

.. code-block:: text

   FAIL  design       13 of 14 items passed, 33 s
           fail bench/inside: 13 places where the bench reaches inside the design
   %Error: jabiru_afd_tb.sv:1298:24: Can't find definition of 'u_clocks' in dotted scope/variable: 'dut.u_clocks'

Both survivors change only clock pins inside the design, and the specification requires that gating never changes
state, so no bench that stays at the ports can see them. The command proves equivalent a mutant that changes only a
memory's pins while it is idle, but only for the memory port names that it knows (the kit's fakeram, OpenRAM and IHP
names). The register-file macro's pins (``rclk``, ``wclk``, ``ren_in`` and the rest) are not among them, so mutant 13
is counted as a survivor where a known memory would have set it aside, and with it set aside the draw would be 25 of
29 (86.2%) against 85%. The general draw stays at 25 of 30 and is listed as pending with that reason.

Round 8 (run ``mutants-8``, commit 3b58c93, ``signoff run signoff/jabiru_afd.toml --only lock,design,bench,mutants``)
ran the same draw again with version 1.6d of the sign-off command, to see whether its newer version sets survivor 13
aside. It did not: the draw was 25 of 30 with one mutant proved equivalent, the same five survivors (9, 10, 13, 18
and 20) and the same notes, in 246 s. The row keeps its ``tool:`` reason.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 246 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

Round 9 (run ``mutants-9``, commit 2325508, ``signoff run signoff/jabiru_afd.toml --only mutants``) tried the
``tool:`` row again with the same version 1.6d. Its help now also sets aside a survivor that shows only when a
clock gate's test pin rises where ``[[inserted]]`` holds that input at 0; survivor 13 instead inverts the wire into
the gate's test pin, so the pin is high in every mode, and it was not set aside. The draw was 25 of 30 again, with
one mutant proved equivalent and the same five survivors, in 302 s. The row keeps its ``tool:`` reason.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 302 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

Round 10 (run ``mutants-10``, commit 0438115, ``signoff run signoff/jabiru_afd.toml --only mutants -j 4``) tried
the ``tool:`` row once more, since the release rebuild ``rel-5`` did not reach the top's sign-off. With the same
version 1.6d it gave the same result in 424 s: 25 of 30, one mutant proved equivalent, and survivors 9, 10, 13, 18
and 20 with the same notes.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 424 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

The rebuild ``rel-9`` and its tops ``rel-9-top2`` (commit 09ef2d3) and ``rel-9-top3`` (commit 1a49963) ran the top's
full sign-off three more times with version 1.6d, and so tried the ``tool:`` row again: each drew 25 of 30 in the
general draw, with one mutant proved equivalent, and 20 of 20 in control logic; the survivors of ``rel-9-top3``, whose
table was read, are 9, 10, 13, 18 and 20 (the earlier two tables were overwritten in the shared build before they were
read). The row keeps its ``tool:`` reason.

The APB reset mend (commit c43b75b) changes ``afd_top_reset`` and the bench's ``apb_reset`` case, which now ends with
a sweep of ``presetn`` across a held read of ID. ``ci-28`` (c43b75b), the rebuild ``rel-10`` and its top ``rel-10b``
(953dd5e) ran the draw again with version 1.6d: 25 of 30 each, one mutant proved equivalent, 20 of 20 in control
logic, and the same survivors 9, 10, 13, 18 and 20 (read in the logs of all three). The sweep reads
only ID, a constant, so it does not reach survivor 20 (the core reset dropped from ``failed``), which the interface
specification allows as before.

The tops ``detour-hold-1`` and ``detour-hold-2``, the rebuild ``rel-11`` (a06ff56) and its tops ``rel-12``
(5660b08) and ``rel-13`` (64d6553) ran the draw again with version 1.6d, and so tried the ``tool:`` row again:
25 of 30 each, one mutant proved equivalent, 20 of 20 in control logic; the tables of ``rel-12`` and ``rel-13``
were read and hold the same survivors 9, 10, 13, 18 and 20 (``rel-11``'s table was overwritten in the shared build
by ``rel-12``'s before it was read). The row keeps its ``tool:`` reason.

The fair-share partition's own draw
-----------------------------------

The fair-share partition's sign-off draws its own 30 mutants and 20 in control logic from its RTL. Its first full
run (``fairshare-signoff-1``) caught 24 of 30 against 26. Four survivors were single carry-save bits of the bucket
limit tests and of the F_MAX test, which no case drove so that the mutated bit decides the comparison. Round 6 extends
the ``limits`` case in three steps, each on all four ports and every class, with F[c] read back after each.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Traffic that decides it
     - F[c] under the mutant and as expected
   * - 9, port 1 class 0, the refill carry at bit 12
     - B = 2^20 - 1 and R = 4096, a drain of 16,383 bytes and a zero-length probe one cycle later, while the level is
       B - 12,287, whose forced bit passes B
     - 0x8A63, 0x6A64
   * - 19, port 1 class 1, the upper test's carry at bit 4
     - a request of R + 6 bytes from a full bucket, which leaves the sum 6 below B
     - 0xEA2E, 0xEA28
   * - 26, port 3 class 2, bit 16 of B in the lower test
     - B = 2^16, seven requests of 16,383 bytes to a level of -49,033, then a probe two cycles later
     - 0x285B, 0x2C64
   * - 18, class 1, one inverted carry of the F_MAX test
     - a sum of 35,648 against F_MAX = 35,645
     - 0x8B40, 0x8B3D

Round 6 (run ``mutants-6``, ``signoff run signoff/afd_fairshare.toml --only lock,design,bench,mutants``) catches 28 of 30
in the general draw and 19 of 20 in control logic, which meets both bars. The ``limits`` case grows from 43,667 to
52,154 cycles. The top's draw with the same cases stays at 25 of 30 and 20 of 20,
with the same five survivors, and the top's and the lane's benches pass.

Three survivors remain in the partition's draw, all in the ``busy`` output. Mutant 2 holds ``busy`` at 1, which
only keeps the partition's root gate open, and the partition then behaves as specified. Mutants 25 and 102 drop
``increment_valid`` from ``busy``. The flag is set after edge t+6 and keeps edge t+8 open, but ``fs_rsp_valid``
already opens edge t+7, where F is written, and by edge t+8 nothing is left to change, so the term is redundant.
None of the three changes what the specification defines at the ports.
