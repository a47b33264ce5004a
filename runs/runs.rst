Runs
====

Each row is one run that decided something. Placement figures use ideal clocks and estimated parasitics, and the
SRAM's typical-only view makes every lane figure an estimate. Overflow and DRC counts come from global and detailed
routing, which no run has reached yet.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS at SS (ps)
     - TNS at SS (ps)
     - Hold at FF (ps)
     - Overflow
     - DRC
     - Cell area (um²)
     - Record
   * - ``lane-place-1``
     - before 2ba0ad7
     - ``afd_lane``
     - placement
     - -11.0
     - -343
     - -11.7
     - -
     - -
     - 2,509
     - ``lane_place.rst``
   * - ``lane-place-2``
     - 2ba0ad7
     - ``afd_lane``
     - placement
     - -19.3
     - -651
     - -11.7
     - -
     - -
     - 2,555
     - ``lane_place.rst``
   * - ``fairshare-place-1``
     - before 2ba0ad7
     - ``afd_fairshare``
     - placement
     - -261.7
     - -275,891
     - -4.0
     - -
     - -
     - 6,682
     - ``fairshare_place.rst``
   * - ``fairshare-place-2``
     - 2ba0ad7
     - ``afd_fairshare``
     - placement
     - -262.8
     - -285,628
     - -3.9
     - -
     - -
     - 6,730
     - ``fairshare_place.rst``
   * - ``fairshare-place-3``
     - b0f1bf5
     - ``afd_fairshare``
     - placement
     - -158.3
     - -169,530
     - -3.0
     - -
     - -
     - 6,458
     - ``fairshare_place.rst``
   * - ``lane-grt-1``
     - 46dc50d
     - ``afd_lane``
     - clock tree and global route
     - -66.2
     - -32,600
     - +5.0
     - 0
     - -
     - 2,851
     - ``lane_cts_grt.rst``
   * - ``top-place-1``
     - 2ba0ad7
     - ``jabiru_afd``
     - placement
     - +0.4
     - 0
     - -2.7
     - -
     - -
     - 551
     - ``top_place.rst``
   * - ``top-place-2``
     - 656f42d
     - ``jabiru_afd``
     - placement
     - +41.4
     - 0
     - -2.4
     - -
     - -
     - 549
     - ``top_place.rst``
   * - ``mutants-1`` to ``mutants-3``
     - 262cb2a to 1bd565a
     - ``jabiru_afd``
     - bench on RTL
     - -
     - -
     - -
     - -
     - -
     - -
     - ``mutants.rst``
   * - ``ci-1``
     - 2ba0ad7
     - all
     - bench, coverage, mutants, lane placement, early sign-off
     - -19.3 (lane)
     - -651 (lane)
     - -
     - -
     - -
     - -
     - ``ci.rst``
   * - ``ci-2``
     - 656f42d
     - all
     - bench, coverage, mutants, lane placement, early sign-off
     - -19.3 (lane)
     - -651 (lane)
     - -
     - -
     - -
     - -
     - ``ci.rst``
   * - flow checks
     - a8d4839
     - ``afd_lane``
     - planted faults on the placed lane
     - -
     - -
     - -
     - -
     - -
     - -
     - ``flow_checks.rst``
