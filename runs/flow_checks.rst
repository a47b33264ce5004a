Flow checks on planted faults
=============================

The flow stops on four faults that CI must catch: an SDC object that matches nothing, an unconstrained endpoint,
an illegal macro and an unconnected supply pin. The checks are ``read_constraints``, ``check_constrained``,
``check_macros`` and ``check_supplies`` in ``flow/kit.tcl``, called from the placement stage. Each was run once on
the placed lane (``build/afd_lane/4_place.odb``) with a planted fault, and once clean.

.. list-table::
   :header-rows: 1

   * - Fault planted
     - Output
   * - ``set_load 4 [get_ports verdicts_typo]`` added to a copy of the lane SDC
     - ``[WARNING STA-0366] port 'verdicts_typo' not found.`` then ``constraints: 1 objects in ... match nothing``
   * - macro ``u_record.g_bank[0].u_sram.u_macro`` set to PLACED instead of FIRM
     - ``macros: 1 illegal macro placements``
   * - the power pins of one cell disconnected, no ``global_connect``
     - ``supplies: 5843 supply pins are unconnected``
   * - none
     - ``constraints: every endpoint is constrained``, ``macros: 4 macros placed legally``, ``supplies: every supply
       pin is connected``

The first version of ``read_constraints`` wrapped ``read_sdc`` in ``sta::with_output_to_variable``, which catches
errors. The SDC failed inside it unseen, no clock was created, and the unconstrained-endpoint check then reported
7,384 endpoints. The proc now catches and raises the error itself.

The floorplan check (``tests/check_floorplan.py``) is shown to fail by ``make check-floorplan-fault``, which runs it
on the placed lane with a 6 um macro keep-out in place of the floorplan's and expects ``FAIL keep-outs``.
