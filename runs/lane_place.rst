Lane partition through placement
================================

``afd_lane`` was taken through synthesis, floorplan, power grid and placement (``make afd_lane-place``, 4 threads)
twice with the final scripts, once in the working build and once in a clean CI checkout. Both gave the same
figures, so the run repeats exactly at a fixed thread count.

The first synthesis script added an ABC pass that rebuilt XOR and gate chains as balanced trees, meant for the
CRC. The lane's CRC is already written as a balanced tap matrix, and the pass cost slack elsewhere: register to
register slack before placement went from +31.1 ps without it to -10.5 ps with it (fair-share partition +1.4 ps to
-228.7 ps). The pass was removed. Adders are mapped to Kogge-Stone carries with no full-adder extraction, since the
kit's FA and HA cells are slow at SS.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lane-place-1``
     - ``lane-place-2``
   * - Scripts
     - before the scan enable repair and flow checks
     - commit 2ba0ad7
   * - Cells after synthesis
     - 16,517
     - 16,517
   * - Placed cells, taps and macros aside
     - 17,746
     - 17,910
   * - Utilization at floorplan, placed
     - 51%, 53%
     - 51%, 54%
   * - WNS and TNS at SS
     - -11.0 ps, -343 ps
     - -19.3 ps, -651 ps
   * - Hold at FF, ideal clocks
     - -11.7 ps
     - -11.7 ps
   * - LVT, RVT, SLVT share
     - 29.8%, 59.0%, 11.2%
     - 29.5%, 58.6%, 11.8%

The second run buffers the scan enable net, which the first left unrepaired because case analysis holds it constant
in the functional SDC (2,700 to 3,100 slew misses on SE pins). That costs about 8 ps on the worst path. Both are
inside the -42 ps target for this stage.

The worst paths run from the register port into the counters::

    Startpoint: cfg_write (input port clocked by clk)
    Endpoint: u_counters.counter[0][423]_reg
    ...  place2556/Y (BUFx6f_ASAP7_75t_SL)   fanout 10
    ...  u_counters.counter[0][423]_reg/D     arrival 790.75, required 779.70
                                              slack -11.05 (lane-place-1)

The write decode goes straight from the ``cfg_*`` ports, which take 40% of the period as their outside budget,
into all 1,536 counter flops through a seven-buffer fanout tree. The next paths are the macro read data through the
bank and bypass muxes into the 16-bit subtract that forms the decay shift amounts (-1.7 ps and -0.9 ps). Both will
lose more once the macro clock runs through its gate and the tree. The fix planned for the rebudget is a register
on the register port inside the lane and a 25% outside budget for the station inputs.

The placed lane still has slew misses of up to 700 ps against the SDC's 120 ps on the 256 ``wmask_in`` pins of
the four macros, which are tied high::

    u_record.g_bank[3].u_sram.u_macro/wmask_in[63]  120.00  700.07 -580.07 (VIOLATED)

Synthesis maps every constant to one tie cell (``hilomap -singleton``), so a single TIEHI drives all of them, and
``repair_design`` leaves a constant net alone. The fix is a tie cell per constant bit, or one per macro, at
synthesis. It changes the lane's netlist and is left for the next run of the lane.
