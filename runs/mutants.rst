Mutation check of the top-level bench
=====================================

The bench was run against the sign-off command's mutation check (``signoff run signoff/jabiru_afd.toml --only
mutants``), which draws 30 mutants over all modules and 20 more in control logic from the RTL as Yosys reads it.
The draw depends only on each expression's text, so the three rounds below saw the same mutants.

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

Round 1 showed that no case wrote and read back every counter word, every fair-share register or F[c], and that
no increment reached its 18-bit clamp. The second round added those reads to every traffic case and the
``limits`` case. The survivor in the counter write decode (``afd_lane_counters.sv``, the high-word write of one
counter) shows only when a write and a packet update meet at one edge, which the specification defines as "the write
wins". Round 3 tests that with a descriptor stream that runs beside the APB accesses.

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
   * - 14
     - ``afd_clock_gate.sv``, a macro read gate's test enable inverted
     - The read clock runs on every lane edge, but the macro loads read data only when its read enable is set. Only
       power changes.
   * - 18
     - ``afd_top_clocks.sv``, a lane root gate's enable stuck on
     - Idle edges change no lane state, since every register loads under a valid or enable. Only power changes.
   * - 20
     - ``afd_reg_handshake.sv``, the ``core_reset`` term of the handshake's error flag
     - It matters only when ``rst_n`` falls after the request has reached the ``clk`` half. The interface
       specification lets such an access complete from the state before the reset or end with ``pslverr``.

The general draw therefore stays at 25 of 30, one short of its bar, and is listed as pending. Control logic passes.
