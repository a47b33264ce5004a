Runs
====

Each row is one run that decided something. Placement figures use ideal clocks and estimated parasitics, and the
SRAM's typical-only view makes every lane figure an estimate. Overflow counts come from global routing and DRC counts
from detailed routing. Cell area leaves out the macros and, at the top, the partitions.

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
   * - ``lane-place-3``
     - 821961c
     - ``afd_lane``
     - placement
     - 0.0
     - 0
     - -13.6
     - -
     - -
     - 2,252
     - ``classes_5.rst``
   * - ``fairshare-place-4``
     - before 821961c
     - ``afd_fairshare``
     - placement
     - -80.9
     - -4,022
     - -3.8
     - -
     - -
     - 5,023
     - ``classes_5.rst``
   * - ``fairshare-place-5``
     - 821961c
     - ``afd_fairshare``
     - placement
     - -8.0
     - -302
     - -4.1
     - -
     - -
     - 5,545
     - ``classes_5.rst``
   * - ``lane-grt-2``
     - 821961c
     - ``afd_lane``
     - clock tree and global route
     - -7.6
     - -20
     - +4.8
     - 0
     - -
     - 2,438
     - ``classes_5.rst``
   * - ``fairshare-grt-1``
     - 821961c
     - ``afd_fairshare``
     - clock tree and global route
     - -0.5
     - -4
     - +5.0
     - 0
     - -
     - 5,753
     - ``classes_5.rst``
   * - ``top-place-3``
     - 821961c
     - ``jabiru_afd``
     - placement
     - +27.4
     - 0
     - -3.6
     - -
     - -
     - 567
     - ``classes_5.rst``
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
   * - ``lane-route-1``
     - 645cdc2
     - ``afd_lane``
     - detailed route, extraction, GDS
     - -16.1
     - -20
     - +1.3
     - -
     - 0
     - 2,398
     - ``lane_route.rst``
   * - ``fairshare-route-1``
     - 9c052f0
     - ``afd_fairshare``
     - detailed route, extraction, GDS
     - -11.1
     - -98
     - +3.5
     - -
     - 0
     - 5,753
     - ``fairshare_route.rst``
   * - ``fairshare-signoff-1``
     - 4eb1590
     - ``afd_fairshare``
     - full sign-off, FAIL on slack, slew, mutants and record
     - -10.8
     - -97
     - +3.5
     - -
     - 0
     - 5,722
     - ``fairshare_route.rst``
   * - ``lane-signoff-1``
     - 645cdc2
     - ``afd_lane``
     - full sign-off, FAIL
     - -16.2
     - -21
     - +1.3
     - -
     - 0
     - 2,398
     - ``lane_route.rst``
   * - ``lane-signoff-3``
     - 8135efe
     - ``afd_lane``
     - full sign-off with ``--record``, FAIL on slack and slew
     - -16.2
     - -21
     - +1.3
     - -
     - 0
     - 2,398
     - ``lane_route.rst``
   * - ``lane-signoff-2``
     - 4dcd824
     - ``afd_lane``
     - design, bench, coverage, mutants
     - -
     - -
     - -
     - -
     - -
     - -
     - ``lane_route.rst``
   * - ``eco-1``
     - after 645cdc2
     - ``afd_lane``
     - repair on the routed layout, stopped
     - -
     - -
     - -
     - -
     - 240,279 at 40%
     - -
     - ``lane_route.rst``
   * - ``mutants-4``, ``mutants-5``
     - d21ecfc, 821961c
     - ``jabiru_afd``
     - bench on RTL
     - -
     - -
     - -
     - -
     - -
     - -
     - ``mutants.rst``
   * - ``scan-shift-1``, ``reset-x-1``
     - 711f200
     - all
     - scan shift and reset simulations
     - -
     - -
     - -
     - -
     - -
     - -
     - ``scan_shift.rst``, ``reset_x.rst``
   * - ``own-checks-1``
     - 9e2c9b7
     - all
     - own checks on copies of the placed and global-routed levels
     - -
     - -
     - -
     - -
     - -
     - -
     - ``own_checks.rst``
   * - ``top-route-proof``
     - b77494c
     - ``jabiru_afd``
     - clock tree to merged GDS on the earlier partitions
     - -89.2
     - -122
     - -7.0
     - 113
     - 0
     - 862
     - ``top_route.rst``
   * - ``top-grt-1``
     - 2ae3dfc
     - ``jabiru_afd``
     - clock tree and global route on the current partitions
     - +30.5
     - 0
     - +3.4
     - 1
     - -
     - 862
     - ``top_route.rst``
   * - ``flat-1``
     - 4eb1590
     - all
     - flat timing, routed partitions and globally routed top, both modes at SS and FF
     - -40.2
     - -810
     - -5.0
     - -
     - -
     - -
     - ``flat_timing.rst``
   * - ``top-route-1``
     - 257e648
     - ``jabiru_afd``
     - detailed route, extraction, merged GDS
     - +28.0
     - 0
     - -3.9
     - -
     - 0
     - 862
     - ``top_route.rst``
   * - ``top-signoff-1``
     - 707ebd7
     - ``jabiru_afd``
     - full sign-off, FAIL on slack, gatesim, ir, structure and crossings
     - +28.0
     - 0
     - -3.9
     - -
     - 0
     - 862
     - ``top_route.rst``
   * - ``top-cross-1``
     - 589b571
     - ``jabiru_afd``
     - structure and crossings with the new entries, pass
     - -
     - -
     - -
     - -
     - -
     - -
     - ``top_route.rst``
   * - ``own-checks-2``
     - e5ffeee
     - all
     - hold-buffer area and SLVT share on the final layouts
     - -
     - -
     - -
     - -
     - -
     - -
     - ``own_checks.rst``
   * - ``top-signoff-2``
     - 21c4a4a
     - ``jabiru_afd``
     - full sign-off with ``--record``, FAIL on drc and levels, four checks OPEN
     - +28.0
     - 0
     - -3.9
     - -
     - 10,151 (V6)
     - 862
     - ``top_route.rst``
   * - ``ci-flow-3``
     - 821961c
     - all
     - early sign-off and floorplan check
     - -
     - -
     - -
     - -
     - -
     - -
     - ``ci.rst``
   * - ``ci-3``
     - 2ae3dfc
     - all
     - bench, coverage, mutants, lane placement, early sign-off
     - 0.0 (lane)
     - 0 (lane)
     - -
     - -
     - -
     - -
     - ``ci.rst``
   * - ``ci-4``
     - 9dbf71a
     - all
     - bench, coverage, mutants, lane placement, early sign-off
     - 0.0 (lane)
     - 0 (lane)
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
   * - ``lane-place-4``
     - 2a7ba07
     - ``afd_lane``
     - placement
     - +54.1
     - 0
     - -15.0
     - -
     - -
     - -
     - ``second_pass.rst``
   * - ``lane-grt-3``
     - 2a7ba07
     - ``afd_lane``
     - global route
     - +21.2
     - 0
     - +3.3
     - 0
     - -
     - -
     - ``second_pass.rst``
   * - ``lane-grt-4``
     - acd0b32
     - ``afd_lane``
     - global route
     - +21.2
     - 0
     - +6.6
     - 0
     - -
     - -
     - ``second_pass.rst``
   * - ``lane-route-2``
     - acd0b32
     - ``afd_lane``
     - detailed route, extraction
     - +37.5
     - 0
     - +3.4
     - -
     - 0
     - -
     - ``second_pass.rst``
   * - ``lane-signoff-4``
     - a6b4317
     - ``afd_lane``
     - sign-off, stopped
     - -
     - -
     - -
     - -
     - -
     - -
     - ``second_pass.rst``
   * - ``lane-grt-5``
     - a6b4317
     - ``afd_lane``
     - global route
     - +15.6
     - 0
     - +7.9
     - 0
     - -
     - -
     - ``second_pass.rst``
   * - ``lane-route-3``
     - da38e56
     - ``afd_lane``
     - detailed route, extraction
     - +30.9
     - 0
     - +6.2
     - -
     - 0
     - 2,484.5
     - ``second_pass.rst``
   * - ``lane-signoff-5``
     - 3fc33ea
     - ``afd_lane``
     - full sign-off, PASS
     - +30.9
     - 0
     - +6.2
     - -
     - 0
     - 2,484.5
     - ``second_pass.rst``
   * - ``fairshare-place-6``
     - 2a7ba07
     - ``afd_fairshare``
     - placement
     - -4.4
     - -179
     - -4.1
     - -
     - -
     - -
     - ``second_pass.rst``
   * - ``fairshare-grt-2``
     - acd0b32
     - ``afd_fairshare``
     - global route
     - +9.7
     - 0
     - +4.8
     - 0
     - -
     - -
     - ``second_pass.rst``
   * - ``fairshare-route-2``
     - acd0b32
     - ``afd_fairshare``
     - detailed route, extraction
     - -0.8
     - -0.8
     - +2.4
     - -
     - 0
     - -
     - ``second_pass.rst``
   * - ``fairshare-eco-1``
     - da38e56
     - ``afd_fairshare``
     - flavour repair
     - +3.7
     - 0
     - +2.4
     - -
     - 0
     - 5,723.7
     - ``second_pass.rst``
   * - ``fairshare-signoff-2``
     - 3fc33ea
     - ``afd_fairshare``
     - full sign-off, OPEN
     - +3.7
     - 0
     - +2.4
     - -
     - 0
     - 5,723.7
     - ``second_pass.rst``
   * - ``mutants-6``
     - f665d70
     - ``afd_fairshare``
     - mutants, own draw 28 of 30
     - -
     - -
     - -
     - -
     - -
     - -
     - ``mutants.rst``
   * - ``top-place-4``
     - da38e56
     - ``jabiru_afd``
     - placement
     - +209.0
     - 0
     - -13.0
     - -
     - -
     - -
     - ``second_pass.rst``
   * - ``top-cts-2``
     - acd0b32
     - ``jabiru_afd``
     - clock tree, stopped (RSZ-0060)
     - -
     - -
     - -
     - -
     - -
     - -
     - ``second_pass.rst``
   * - ``top-grt-2``
     - acd0b32
     - ``jabiru_afd``
     - global route
     - -54.1
     - -5,416
     - +5.5
     - 8
     - -
     - -
     - ``second_pass.rst``
   * - ``top-grt-3``
     - acd0b32
     - ``jabiru_afd``
     - global route
     - -5.7
     - -5.7
     - +5.5
     - 8
     - -
     - -
     - ``second_pass.rst``
   * - ``top-grt-4``
     - a6b4317
     - ``jabiru_afd``
     - global route
     - -16.5
     - -16.5
     - +8.1
     - 4
     - -
     - -
     - ``second_pass.rst``
   * - ``top-grt-5``
     - a6b4317
     - ``jabiru_afd``
     - global route
     - +22.8
     - 0
     - +8.1
     - 9
     - -
     - -
     - ``second_pass.rst``
   * - ``top-grt-6``
     - da38e56
     - ``jabiru_afd``
     - global route
     - +33.2
     - 0
     - +8.0
     - 11
     - -
     - -
     - ``second_pass.rst``
   * - ``top-route-3``
     - da38e56
     - ``jabiru_afd``
     - detailed route, extraction
     - +22.7
     - 0
     - -9.2
     - -
     - 0
     - 881.5
     - ``second_pass.rst``
   * - ``top-grt-7``
     - 3fc33ea
     - ``jabiru_afd``
     - global route, final views
     - +1.4
     - 0
     - -12.6
     - 20
     - -
     - -
     - ``second_pass.rst``
   * - ``top-signoff-3``
     - 3fc33ea
     - ``jabiru_afd``
     - full sign-off of a copy
     - +22.7
     - 0
     - -9.2
     - -
     - 0
     - 881.5
     - ``second_pass.rst``
   * - ``ir-1, ir-2``
     - acd0b32
     - ``jabiru_afd``
     - IR drop on a copy of top-route-1
     - -
     - -
     - -
     - -
     - -
     - -
     - ``second_pass.rst``
   * - ``flat-2``
     - da38e56
     - all
     - flat timing, final layouts
     - +3.7
     - 0
     - -15.6
     - -
     - -
     - -
     - ``flat_timing.rst``
   * - ``top-signoff-4``
     - 3fc33ea
     - ``jabiru_afd``
     - full sign-off, OPEN
     - +26.8
     - 0
     - -9.2
     - -
     - 0
     - 881.5
     - ``second_pass.rst``
   * - ``own-checks-3``
     - 3fc33ea
     - all
     - own checks, final layouts
     - -
     - -
     - -
     - -
     - -
     - -
     - ``own_checks.rst``
   * - ``ci-5``
     - c3aa335
     - all
     - bench, coverage, mutants, lane placement, early sign-off
     - -
     - -
     - -
     - -
     - -
     - -
     - ``ci.rst``
   * - ``lane-place-6``
     - 3bf1ed3
     - ``afd_lane``
     - placement, 132.948 um, 182 rows
     - +42.9
     - 0
     - -11.9
     - -
     - -
     - 2,322
     - ``third_pass.rst``
   * - ``lane-grt-5``
     - 3bf1ed3
     - ``afd_lane``
     - global route, one clock root at 133 ps
     - +27.8
     - 0
     - +7.5
     - 0
     - -
     - -
     - ``third_pass.rst``
   * - ``lane-route-4``
     - 1fb85ed
     - ``afd_lane``
     - route, extraction, flavour repair
     - +42.3
     - 0
     - +6.6
     - 0
     - 0
     - -
     - ``third_pass.rst``
   * - ``lane-signoff-6``
     - 1fb85ed
     - ``afd_lane``
     - full sign-off, FAIL (clock-pin slew 70.7 ps at TT)
     - +42.3
     - 0
     - +6.6
     - -
     - 0
     - -
     - ``third_pass.rst``
   * - ``lane-route-5``
     - d1e2c83
     - ``afd_lane``
     - route, extraction, flavour repair, leaves moved
     - +32.5
     - 0
     - +6.4
     - 0
     - 0
     - 2,489
     - ``third_pass.rst``
   * - ``lane-signoff-7``
     - d1e2c83
     - ``afd_lane``
     - full sign-off, PASS
     - +32.5
     - 0
     - +6.4
     - -
     - 0
     - 2,489
     - ``third_pass.rst``
   * - ``fairshare-place-7``
     - 3bf1ed3
     - ``afd_fairshare``
     - placement, 221 rows
     - -6.6
     - -201
     - -4.1
     - -
     - -
     - 5,537
     - ``third_pass.rst``
   * - ``fairshare-route-3``
     - ce6f584
     - ``afd_fairshare``
     - route, extraction, flavour repair
     - +10.0
     - 0
     - +5.5
     - 0
     - 0
     - 5,747
     - ``third_pass.rst``
   * - ``fairshare-signoff-3``
     - ce6f584
     - ``afd_fairshare``
     - full sign-off, PASS
     - +10.0
     - 0
     - +5.5
     - -
     - 0
     - 5,747
     - ``third_pass.rst``
   * - ``top-place-5``
     - ce6f584
     - ``jabiru_afd``
     - placement, 140.40 x 280.80 um
     - -
     - -
     - -
     - -
     - -
     - 722
     - ``third_pass.rst``
   * - ``top-cts-9``
     - ce6f584
     - ``jabiru_afd``
     - tree with a 25 ps port-clock lead, trial
     - -
     - -
     - -
     - -
     - -
     - -
     - ``third_pass.rst``
   * - ``top-grt-9``
     - ce6f584
     - ``jabiru_afd``
     - global route, one settling pass
     - -38.7
     - -39
     - +8.1
     - 26
     - -
     - -
     - ``third_pass.rst``
   * - ``top-grt-10``
     - ce6f584
     - ``jabiru_afd``
     - settling loop, 10% capacity cut, no convergence
     - -16.7
     - -17
     - +8.0
     - 43
     - -
     - -
     - ``third_pass.rst``
   * - ``top-grt-11``
     - 925560b
     - ``jabiru_afd``
     - settling loop, full capacity, round 1
     - +16.1
     - 0
     - +7.5
     - 18
     - -
     - -
     - ``third_pass.rst``
   * - ``top-route-4``
     - 925560b
     - ``jabiru_afd``
     - route, hold repair on the extracted top, finish
     - +8.7
     - 0
     - +5.3
     - -
     - 0
     - -
     - ``third_pass.rst``
   * - ``top-signoff-5``
     - 4088e98
     - ``jabiru_afd``
     - full sign-off, OPEN
     - +8.7
     - 0
     - -0.25 (shift)
     - -
     - 0
     - 908
     - ``third_pass.rst``
   * - ``flat-3``
     - 4088e98
     - all
     - flat timing, final layouts
     - +5.5
     - 0
     - +3.3 (func), -0.6 (shift)
     - -
     - -
     - -
     - ``flat_timing.rst``
   * - ``own-checks-4``
     - 4088e98
     - all
     - own checks, final layouts
     - -
     - -
     - -
     - -
     - -
     - -
     - ``own_checks.rst``
   * - ``ci-6``
     - bd7e941
     - all
     - bench, coverage, mutants, lane placement, early sign-off
     - -
     - -
     - -
     - -
     - -
     - -
     - ``ci.rst``
   * - ``mutants-8``
     - 3b58c93
     - ``jabiru_afd``
     - general and control draws again with sign-off 1.6d, 25 of 30
     - -
     - -
     - -
     - -
     - -
     - -
     - ``mutants.rst``
   * - ``mutants-9``
     - 2325508
     - ``jabiru_afd``
     - the general draw tried again (``tool:`` row), 25 of 30, the same five survivors
     - -
     - -
     - -
     - -
     - -
     - -
     - ``mutants.rst``
   * - ``top-place-6``
     - f975802
     - ``jabiru_afd``
     - placement, scan-enable chain held FIRM
     - -
     - -
     - -
     - -
     - -
     - -
     - ``fourth_pass.rst``
   * - ``top-grt-12``
     - f975802
     - ``jabiru_afd``
     - settling loop at a 35% slew margin, shift pass with open gates, round 3
     - +26.3
     - 0
     - -
     - 13
     - -
     - -
     - ``fourth_pass.rst``
   * - ``top-route-5``
     - f975802
     - ``jabiru_afd``
     - route and finish, 3,091 s at 11 threads
     - +32.9
     - 0
     - +1.0
     - -
     - 0
     - 944
     - ``fourth_pass.rst``
   * - ``top-eco-2``
     - f975802
     - ``jabiru_afd``
     - post-route hold and slew repair, route failed (two tries)
     - -
     - -
     - -
     - -
     - 89
     - -
     - ``fourth_pass.rst``
   * - ``top-eco-3``
     - f975802
     - ``jabiru_afd``
     - post-route repair reported, layout kept as routed
     - +32.9
     - 0
     - +1.0
     - -
     - 0
     - -
     - ``fourth_pass.rst``
   * - ``top-signoff-6``
     - f975802
     - ``jabiru_afd``
     - full sign-off without DRC; LVS read a stale GDS
     - +32.9
     - 0
     - +1.0 (every slack item passes)
     - -
     - -
     - -
     - ``fourth_pass.rst``
   * - ``top-signoff-7``
     - f975802
     - ``jabiru_afd``
     - LVS and DRC on the GDS streamed again
     - -
     - -
     - -
     - -
     - see record
     - -
     - ``fourth_pass.rst``
   * - ``flat-4``
     - f975802
     - all
     - flat timing, final layouts of the fourth pass
     - +10.0
     - 0
     - +1.0 (func and shift)
     - -
     - -
     - -
     - ``fourth_pass.rst``
   * - ``own-checks-5``
     - f975802
     - all
     - own layout checks, scan shift, reset simulation, port budgets and idle power on the fourth-pass top
     - -
     - -
     - -
     - -
     - -
     - -
     - ``own_checks.rst``
   * - ``rel-1``
     - d234a80
     - all
     - make signoff from an empty build/: lane and fair-share SIGNOFF PASS, the top stopped in its post-route stage
     - +37.3 (lane), +10.0 (fair-share)
     - 0
     - +5.7 (lane), +5.5 (fair-share)
     - -
     - 0
     - -
     - ``release_1_0.rst``
   * - ``top-signoff-8``
     - f975802
     - ``jabiru_afd``
     - full sign-off, recorded
     - +32.9
     - 0
     - +1.0
     - -
     - -
     - -
     - ``fourth_pass.rst``
   * - ``top-grt-13``
     - e5d3f11
     - ``jabiru_afd``
     - settling loop with detoured nets guided straight across the bands, round 3
     - +26.3
     - 0
     - -
     - 13
     - -
     - -
     - ``fifth_pass.rst``
   * - ``top-route-6``
     - e5d3f11
     - ``jabiru_afd``
     - route and finish, 2,423 s at 11 threads
     - +32.9
     - 0
     - +0.7
     - -
     - 0
     - 944
     - ``fifth_pass.rst``
   * - ``top-eco-4``
     - e5d3f11
     - ``jabiru_afd``
     - post-route repair: no slew, capacitance or hold miss, layout kept as routed
     - +32.9
     - 0
     - +0.7
     - -
     - 0
     - -
     - ``fifth_pass.rst``
   * - ``top-signoff-9``
     - 6a7cc17
     - ``jabiru_afd``
     - full sign-off, recorded: SIGNOFF OPEN on mutants only
     - +32.9
     - 0
     - +0.7
     - -
     - pass
     - 944
     - ``fifth_pass.rst``
   * - ``flat-5``
     - 6a7cc17
     - all
     - flat timing, final layouts of the fifth pass
     - +10.0
     - 0
     - +0.7 (func and shift)
     - -
     - -
     - -
     - ``fifth_pass.rst``
   * - ``own-checks-6``
     - 6a7cc17
     - all
     - own checks on the fifth-pass top
     - -
     - -
     - -
     - -
     - -
     - -
     - ``own_checks.rst``
   * - ``rel-2``
     - 6a7cc17
     - all
     - make signoff from an empty build/ (checkout moved from 7a3dcd4 before the top's stages): lane and fair-share
       SIGNOFF PASS, top SIGNOFF FAIL on slew (5 pins), every own check run
     - +36.8 (lane), +10.0 (fair-share), +5.7 (top)
     - 0
     - +6.2 (lane), +5.5 (fair-share), +3.5 (top)
     - 12 (top)
     - 0
     - 948 (top)
     - ``release_1_0.rst``
   * - ``top-grt-14``
     - 7508805
     - ``jabiru_afd``
     - settling loop with slew and capacitance judged on M7 fully coupled, round 2
     - +15.9
     - 0
     - +8.3
     - 19
     - -
     - 949
     - ``sixth_pass.rst``
   * - ``top-route-7``
     - 7508805
     - ``jabiru_afd``
     - detailed route and extraction, read in a session of its own (no pin over 120 ps, worst 114.3 ps); stopped
       before the post-route repair
     - +22.2
     - 0
     - +4.4
     - -
     - 0
     - 949
     - ``sixth_pass.rst``
   * - ``top-cts-10``
     - d0fb8ff
     - ``jabiru_afd``
     - tree with the descriptor station's lead by segment (783 hold cells, 8.72%)
     - -7.0
     - -11.7
     - +8.2
     - -
     - -
     - 917
     - ``sixth_pass.rst``
   * - ``top-grt-15``
     - 94f38db
     - ``jabiru_afd``
     - settling loop with a 25% slew margin, round 1 (hold cells 9.02%)
     - +23.4
     - 0
     - +8.1
     - 21
     - -
     - 909
     - ``sixth_pass.rst``
   * - ``top-route-8``
     - 94f38db
     - ``jabiru_afd``
     - detailed route and extraction (no pin over 120 ps, worst 107.1 ps); three endpoints under the repair's
       margin left as routed
     - +6.5
     - 0
     - -0.6
     - -
     - 0
     - 909
     - ``sixth_pass.rst``
   * - ``top-cts-11``
     - 603dd9b
     - ``jabiru_afd``
     - tree with a 12 ps hold margin, trial (959 hold cells, 10.47%)
     - -6.8
     - -
     - +12.0
     - -
     - -
     - 935
     - ``sixth_pass.rst``
   * - ``top-grt-16``
     - 603dd9b
     - ``jabiru_afd``
     - settling loop on the 12 ps margin, three rounds without settling setup (-19.6, -64.0, -6.6 ps); stopped
     - -6.6
     - -6.6
     - +12.0
     - 21
     - -
     - -
     - ``sixth_pass.rst``
   * - ``top-eco-5``
     - d5218cd
     - ``jabiru_afd``
     - post-route repair by threshold-flavour swaps on a copy of ``top-route-8`` (three cells)
     - +6.5
     - 0
     - +0.1
     - -
     - 0
     - 909
     - ``sixth_pass.rst``
   * - ``top-route-9``
     - d5218cd
     - ``jabiru_afd``
     - the top from its tree again (``top-cts-12`` and ``top-grt-17`` repeat ``top-cts-10`` and ``top-grt-15``),
       detailed route with 0 violations
     - +6.5
     - 0
     - -0.6
     - -
     - 0
     - 909
     - ``sixth_pass.rst``
   * - ``top-eco-6``
     - d5218cd
     - ``jabiru_afd``
     - post-route repair: three cells swapped for slower threshold twins in place, no wire touched
     - +6.5
     - 0
     - +0.1
     - -
     - 0
     - 909
     - ``sixth_pass.rst``
   * - ``top-signoff-10``
     - d5218cd
     - ``jabiru_afd``
     - full sign-off, recorded: SIGNOFF OPEN on the mutant draw alone (25 of 30, ``tool:``), 28 checks pass, worst
       slew 107.1 ps, IR drop 0.86%
     - +6.5
     - 0
     - +0.1
     - -
     - pass
     - 909
     - ``sixth_pass.rst``
   * - ``flat-6``
     - d5218cd
     - all
     - flat timing, final layouts of the sixth pass
     - +2.3
     - 0
     - +0.1 (func and shift)
     - -
     - -
     - -
     - ``sixth_pass.rst``
   * - ``own-checks-7``
     - d5218cd
     - all
     - own checks on the sixth-pass top: hold buffers 9.02% at the top pass
     - -
     - -
     - -
     - -
     - -
     - -
     - ``own_checks.rst``
   * - ``rel-3``
     - d5218cd
     - all
     - make signoff from an empty build/ (checkout moved from 7508805 before the top's stages): lane and fair-share
       SIGNOFF PASS; the top's detailed route kept one violation and stopped the top; stopped after 4 h 34 min
     - +37.3 (lane), +10.0 (fair-share)
     - 0
     - +5.7 (lane), +5.5 (fair-share), +8.1 (top, global route)
     - -
     - 1 (top)
     - 913 (top)
     - ``release_1_0.rst``
   * - ``top-grt-18``
     - 2325508
     - ``jabiru_afd``
     - the final global-route pass on ``rel-3``'s third-round netlist: the same database, guides widened by 1,697
       boxes at the partitions' edges; setup through the straightened nets read on placement (+28.1 ps at worst)
     - -100.5 (global routes, behind a straightened net)
     - -100.5
     - +8.1
     - 27
     - -
     - -
     - ``seventh_pass.rst``
   * - ``top-route-10``
     - 2325508
     - ``jabiru_afd``
     - detailed route of ``top-grt-18``: 0 violations after 20 iterations (``rel-3``'s M6 short gone), 4,588 s at
       6 threads
     - -
     - -
     - -
     - -
     - 0
     - -
     - ``seventh_pass.rst``
   * - ``top-eco-7``
     - 5f3ee1d
     - ``jabiru_afd``
     - post-route stage and finish on ``top-route-10``: two setup swaps (L to SL) and 128 hold swaps (L to R) in
       place; no slew or capacitance pin over the limits on the flow's extraction
     - +4.4
     - 0
     - +0.3
     - -
     - 0
     - -
     - ``seventh_pass.rst``
   * - ``rel-4``
     - 72cf4e2 to 5f3ee1d
     - all
     - make signoff from an empty build/ (checkout moved twice before the top's stages): lane and fair-share
       SIGNOFF PASS; the first top routed with 0 violations and stopped on three slew pins (the coupled estimate's
       missing M7 resistance)
     - +35.1 (lane), +10.0 (fair-share), +0.1 (top)
     - 0
     - +6.5 (lane), +5.5 (fair-share), +6.3 (top)
     - -
     - 0
     - -
     - ``release_1_0.rst``
   * - ``rel-4b``
     - 4889aec
     - ``jabiru_afd``
     - make's second phase again in ``rel-4``'s build, the top from its global route: SIGNOFF FAIL on one detoured
       clock trunk (slew 135.6 ps and the port-register window)
     - +17.7
     - 0
     - -0.1 (flow), met at sign-off
     - -
     - 0
     - 922
     - ``release_1_0.rst``
   * - ``rel-4c``
     - fda0a74
     - ``jabiru_afd``
     - the top from its global route again on ``rel-4``'s partitions, then its sign-off and the own checks: SIGNOFF
       OPEN, 28 checks passed, open only on the mutant draw (``tool:``)
     - +6.0
     - 0
     - +2.1
     - -
     - 0
     - 921
     - ``release_1_0.rst``
   * - ``rel-5``
     - 0438115
     - all
     - make signoff from an empty build/, uninterrupted until stopped in the top's detailed route: lane and
       fair-share SIGNOFF PASS; the top's route stood at 65 violations after 25 iterations
     - +32.5 (lane), +10.0 (fair-share), -61.1 (top, global route, every miss behind the five straightened nets;
       the final pass reads them on placement estimates, where they meet setup)
     - 0
     - +6.4 (lane), +5.5 (fair-share), +8.1 (top, global route)
     - 28 (top)
     - 65 (top, stopped)
     - -
     - ``release_1_0.rst``
   * - ``lane-cts-8``
     - 0438115, with trial settings
     - ``afd_lane``
     - clock tree and global route on ``rel-4``'s placement, SLVT clock cells and delayed bank 3 gates (``v2``):
       latest sink 266.6 ps and spread 27.9 ps at the clock-tree stage (``rel-4``: 310.3 and 50.0)
     - +16.0
     - 0
     - +8.0
     - 0
     - -
     - -
     - ``eighth_pass.rst``
   * - ``lane-tree-8``
     - 0438115, with trial settings
     - ``afd_lane``
     - ``v2`` routed, filled, extracted: latest sink 252.8 ps and spread 25.7 ps alone (``rel-4``: 294.7 and 51.0)
     - +36.3
     - 0
     - +5.3
     - 0
     - 0
     - -
     - ``eighth_pass.rst``
   * - ``budgets-3``
     - 0438115, with trial constraints
     - ``afd_lane``, ``afd_fairshare``
     - third setting of the port budgets checked on ``rel-4c``'s flat sessions: 6 rows broken instead of 27
     - -
     - -
     - -
     - -
     - -
     - -
     - ``eighth_pass.rst``
   * - ``mutants-10``
     - 0438115
     - ``jabiru_afd``
     - the top's mutant draw alone, the ``tool:`` row tried again with sign-off 1.6d: 25 of 30, the same five
       survivors
     - -
     - -
     - -
     - -
     - -
     - -
     - ``mutants.rst``
   * - ``top-route-11``
     - 0438115
     - ``jabiru_afd``
     - ``rel-5``'s detailed route repeated on a copy of its global route, stopped after ten iterations for its report:
       the same counts, all 67 violations on ``net4061``, whose straightened guide ran on M6 through ``u_lane3``
     - -
     - -
     - -
     - 28
     - 67
     - -
     - ``eighth_pass.rst``
   * - ``top-grt-19``
     - ec660ff
     - ``jabiru_afd``
     - the final global-route pass again on ``rel-5``'s settled database: the same routes and timing, new guides for
       ``net4061`` and ``net2170``, the guide file check passing (it fails on ``rel-5``'s guides)
     - -61.1 (0.0 as the pass reads it)
     - -61.1
     - +8.1
     - 28
     - -
     - -
     - ``eighth_pass.rst``
   * - ``top-route-12``
     - ec660ff
     - ``jabiru_afd``
     - detailed route of ``top-grt-19``: 0 violations after 7 iterations, 1,695 s at 11 threads; not taken further
     - -
     - -
     - -
     - -
     - 0
     - -
     - ``eighth_pass.rst``
   * - ``top-final-12``
     - ec660ff
     - ``jabiru_afd``
     - post-route stage and finish of ``top-route-12``: nothing to repair; GDS, views and sign-off not run
     - +3.6
     - 0
     - +4.2
     - -
     - 0
     - -
     - ``eighth_pass.rst``
   * - ``rel-6``
     - d779f90
     - all
     - make signoff from an empty build/, uninterrupted: lane and fair-share SIGNOFF PASS; the top's detailed route
       ended with one M3 spacing violation between the scan enable and a VSS via stack, which stopped the top's
       stages; make's second phase repeated the route and was stopped
     - +39.6 (lane), +10.0 (fair-share), +17.6 (top, global route)
     - 0
     - +6.4 (lane), +5.5 (fair-share)
     - 6 (top)
     - 1 (top)
     - -
     - ``release_1_0.rst``
   * - ``lane-9``, ``lane-signoff-9``
     - cddf82d (branch ``partitions-2``)
     - ``afd_lane``
     - the lane from an empty build with the SLVT tree, balanced macro gates and the third port budgets, routed,
       extracted and signed off (SIGNOFF PASS, 28 checks); alone at SS its sinks spread 29.8 ps and end 234.2 ps
       from the pin (``rel-6``: 50.7 and 294.5 ps)
     - +21.6
     - 0
     - +6.4
     - -
     - 0
     - -
     - ``ninth_pass.rst``
   * - ``fairshare-9``, ``fairshare-signoff-9``
     - cddf82d (branch ``partitions-2``)
     - ``afd_fairshare``
     - the fair-share partition from an empty build with the 245 ps target and the third port budgets, signed off
       (SIGNOFF PASS, 27 checks); alone at SS its sinks spread 42.3 ps against its 40 ps share
     - +1.3
     - 0
     - +6.2
     - -
     - 0
     - -
     - ``ninth_pass.rst``
   * - ``rel-6b``
     - 2ddd54d, then 3559684
     - ``jabiru_afd``
     - make's second phase on a copy of ``rel-6``'s build: the top from its power grid with two-cut rail stacks,
       routed clean in 6 iterations; sign-off failed hold at FF by 2.3 ps on 33 descriptor inputs; with the
       post-route margin at 9 ps, 169 cells swapped and SIGNOFF OPEN on the mutant draw only, 28 checks pass
     - +22.5
     - 0
     - +3.2
     - 9
     - 0
     - 918
     - ``release_1_0.rst``
   * - ``top-9``
     - cddf82d with 2ddd54d (branch ``partitions-2``)
     - ``jabiru_afd``
     - the top against the trial partitions' final views: routed clean in 4 iterations; flat lane tree 199.4 ps and
       spread 29.8 ps, the fair-share tree 63.3 ps behind the lanes' against 25 ps; flat timing met, 5 port-budget rows broken on the top's side; sign-off not run
     - +15.1
     - 0
     - +5.9
     - 24
     - 0
     - -
     - ``ninth_pass.rst``
   * - ``rel-7`` (lane)
     - 834d48f
     - ``afd_lane``
     - make signoff from an empty build, uninterrupted: the SLVT lane tree with balanced macro gates and the third
       port budgets; SIGNOFF PASS, 27 checks; flat at the top its latest sink is 199.5 ps and its spread 29.8 ps
     - +25.0
     - 0
     - +5.3
     - 0
     - 0
     - 2,481
     - ``release_1_0.rst``
   * - ``rel-7`` (fair-share)
     - 834d48f
     - ``afd_fairshare``
     - the same run: the SLVT fair-share tree, median 208.1 ps at its clock-tree stage with no padding; SIGNOFF
       FAIL on slew alone, 9 pins of one net up to 143.7 ps at FF whose driver is SLVT already; flat at the top its
       latest sink is 178.2 ps, 21.3 ps before the lanes', and its spread 27.2 ps
     - +0.2
     - 0
     - +5.0
     - 0
     - 0
     - 5,744
     - ``release_1_0.rst``
   * - ``rel-7`` (top)
     - 834d48f
     - ``jabiru_afd``
     - the same run: routed clean in 3 iterations, 311 cells slowed in place after the route; SIGNOFF FAIL on the
       levels check (the fair-share partition) with the mutant draw open on its ``tool:`` row, 27 checks pass; flat
       timing met in both modes, every clock check passes, 4 port-budget rows broken on the top's side
     - +22.0
     - 0
     - +2.0
     - 18
     - 0
     - 913
     - ``release_1_0.rst``
   * - ``rel-7b``
     - f743d03
     - ``afd_fairshare``, ``afd_lane``
     - the partitions' new slew-repair stage on a copy of ``rel-7``'s partitions: the lane kept as routed (the same
       final netlist, SIGNOFF PASS, 27 checks); the fair-share partition's ``net24912`` split by one buffer and the
       partition routed again with 0 violations in 3,728 s; SIGNOFF PASS, 26 checks, no slew pin over
     - +3.9
     - 0
     - +5.5
     - -
     - 0
     - 5,744
     - ``release_1_0.rst``
   * - ``rel-8``
     - 9a83b1a
     - ``afd_lane``
     - ``make signoff`` from an empty ``build/``, uninterrupted (08:22:29 to 12:38:06 UTC, exit status 2 from the
       own checks); the slew-repair stage found no miss and kept the layout; SIGNOFF PASS, 27 checks
     - +25.6
     - 0
     - +6.4
     - 0
     - 0
     - 2,481
     - ``release_1_0.rst``
   * - ``rel-8``
     - 9a83b1a
     - ``afd_fairshare``
     - the same run: detailed route 0 violations in 4,485 s, the slew-repair stage split ``net24912`` and routed again
       in 3,570 s at 12 threads (the same netlist as ``rel-7b``); SIGNOFF PASS, 26 checks
     - +3.9
     - 0
     - +5.5
     - 0
     - 0
     - 5,745
     - ``release_1_0.rst``
   * - ``rel-8`` (top)
     - 9a83b1a
     - ``jabiru_afd``
     - the same run: two settling rounds, routed clean (1,559 s), 97 cells slowed in place after the route; SIGNOFF
       OPEN, 28 checks pass, the mutant draw open on its ``tool:`` row; flat timing met in both modes, 6 port-budget
       rows broken on the top's side; the top's hold buffers 12.09% (1,147 cells)
     - +22.1
     - 0
     - +9.1
     - 18
     - 0
     - 963
     - ``release_1_0.rst``
   * - ``clock-split-1``
     - 8c84cdc
     - all, flat
     - the flat timing check with the skew split, func at SS and FF, on ``rel-8``'s final layouts: inside a partition
       28.7 and 24.1 ps, between partitions 22.1 and 6.4 ps, the top's own sinks against their schedule 34.7 and
       31.0 ps (share 30, fail); with the leads set to zero the top reads 58.7 ps
     - +10.5
     - 0
     - +5.5
     - -
     - -
     - -
     - ``release_1_0.rst``
   * - ``grt-probe-1``
     - 9a83b1a
     - ``jabiru_afd``
     - probe: the first global route repeated on ``rel-8``'s and ``rel-7``'s clock-tree databases; ``rel-8``'s trunk
       from ``clock_channel_2_west_0`` ran 204.2 um of guides over 56.2 um (58.6 ps at FF against 19.0); with the
       middle trunk buffers moved clear of the straps, no detour and hold +7.3 ps at FF against -15.5
     - -
     - -
     - -15.5
     - 23
     - -
     - -
     - ``tenth_pass.rst``
   * - ``t1``
     - 19bab93
     - ``jabiru_afd``
     - trial on a copy of ``rel-8``'s build, the top from its clock tree: trunks clear of the straps, top branches
       balanced after routing; the repair pass still added 387 hold cells (12.36%); the hand-off's clock report test
       failed on the skew split's lines, so sign-off did not run; between partitions 31.8 ps at SS
     - +13.1
     - 0
     - +9.1
     - 18
     - 0
     - 959
     - ``tenth_pass.rst``
   * - ``grt-probe-2``
     - 19bab93
     - ``jabiru_afd``
     - probe on ``t1``'s clock-tree database: the port reference read on placement estimates is a ``west_3`` register
       36 ps earlier at FF on the routes (386 descriptor inputs under the margin); read after the route, none
     - -
     - -
     - -4.9
     - 21
     - -
     - -
     - ``tenth_pass.rst``
   * - ``eco-probe-1``, ``eco-probe-2``
     - working tree before d6de45d
     - ``jabiru_afd``
     - probes: the post-route stage's functional pass on copies of ``rel-8``'s and ``t1``'s routed tops, the balance
       by flavour (``rel-8``'s top branches from 489.2 to 523.9 ps to 504.7 to 523.9 ps) and the slew swap
     - +21.6
     - 0
     - +9.1
     - -
     - -
     - -
     - ``tenth_pass.rst``
   * - ``t1b``, ``t1c``
     - working tree before d6de45d
     - ``jabiru_afd``
     - ``t1`` again from its post-route stage with the partitions' balance (``t1b``: SIGNOFF FAIL on one slew pin,
       127.1 ps) and the slew swap (``t1c``: SIGNOFF OPEN, 28 pass, mutants ``tool:`` only); all clock checks pass
     - +30.4
     - 0
     - +9.1
     - 18
     - 0
     - 959
     - ``tenth_pass.rst``
   * - ``t2``
     - d6de45d
     - ``jabiru_afd``
     - trial on a copy of ``rel-8``'s build, the top from its clock tree: SIGNOFF OPEN, 28 checks pass, mutants
       ``tool:`` only; hold buffers 778 cells (8.63%); every skew share met; flat timing met in both modes; 7
       port-budget rows broken; IR drop 1.19%
     - +27.7
     - 0
     - +6.1
     - 12
     - 0
     - 919
     - ``tenth_pass.rst``
   * - ``rows-bad-1``
     - d6de45d
     - ``jabiru_afd``
     - the hand-off's clock report row test on copies of ``t2``'s report without the top's row and with it twice:
       both fail
     - -
     - -
     - -
     - -
     - -
     - -
     - ``tenth_pass.rst``
   * - ``budget-probe-1``
     - 2fb1dff
     - ``jabiru_afd``
     - probe: flat sessions of ``t2``'s final layouts, the worst paths through the pins that miss their budgets
       (each top-side path has a cell with a twin of the other flavour)
     - -
     - -
     - -
     - -
     - -
     - -
     - ``eleventh_pass.rst``
   * - ``t3-views-1``, ``t3-views-2``
     - working tree before d9ae0a7
     - ``jabiru_afd``
     - the post-route stage with the top's shares taken on the views less the partitions' own port slacks, with and
       without clock reconvergence credit: ``busy`` -5.9 and -13.4 ps against flat timing's -8.7, no hold pin found
       against flat timing's -4.0 ps, so the shares are taken from flat sessions instead
     - -
     - -
     - -
     - -
     - -
     - -
     - ``eleventh_pass.rst``
   * - ``t3``
     - d9ae0a7
     - ``jabiru_afd``
     - trial on a copy of ``t2``'s build, the top from its post-route stage with the port-budget swaps (59 cells in
       three rounds of flat sessions): SIGNOFF OPEN, 28 checks pass, mutants ``tool:`` only; one port-budget row
       broken (``fs_rsp_*`` setup, -78.6 ps), against 7; flat timing met in both modes; hold buffers 8.63%; IR drop
       1.19%
     - +40.5
     - 0
     - +6.1
     - 12
     - 0
     - 919
     - ``eleventh_pass.rst``
   * - ``rel-9``
     - 2fb1dff, resumed at 8b511cb and 7053201
     - all
     - ``make signoff`` from an empty ``build/``, stopped at 19:20 UTC by a watch script and at 23:19 UTC by the
       session's end and resumed each time in the same build with no finished stage redone, ended at 00:54 UTC: lane
       and fair-share SIGNOFF PASS (27 and 26 checks; the lane's detailed route not ``rel-8``'s); the top SIGNOFF FAIL
       on one hold endpoint at FF (-0.26 ps, ``desc_data[190]``), flat setup -1.3 ps, three budget rows broken; figures
       for the top
     - +12.4
     - 0
     - -0.3
     - 21
     - 0
     - 914
     - ``eleventh_pass.rst``, ``twelfth_pass.rst``
   * - ``t4``
     - 0e81de1
     - ``jabiru_afd``
     - the top from synthesis by ``make -k -j 2 signoff-jabiru_afd own-checks`` on a copy of ``rel-8``'s partitions:
       SIGNOFF OPEN, 28 checks pass, mutants ``tool:`` only; the same layout and figures as ``t3``: one port-budget
       row broken (``fs_rsp_*`` setup, -78.6 ps); hold buffers 8.63%; every skew share met; IR drop 1.19%
     - +40.5
     - 0
     - +6.1
     - 12
     - 0
     - 919
     - ``eleventh_pass.rst``
   * - ``grt-budget-probe-1`` to ``-4``
     - 8b511cb
     - ``jabiru_afd``
     - probes: the global-route repair pass on a copy of ``t4``'s clock-tree database with a tighter target on the
       paths from ``fs_rsp_valid[*]`` to the root gates' enable registers: raised uncertainty (path 108 and 76 ps
       slower), a maximum delay 85 and 160 ps under the path (42.8 ps gained each time, about half the shortfall)
     - -
     - -
     - -
     - 21
     - -
     - -
     - ``eleventh_pass.rst``
   * - ``gate-logic-1`` to ``-3``
     - 7053201
     - ``jabiru_afd``
     - probes on ``t4``'s databases: the root gates' enable logic in a placement region of the strip (60 and 16 um
       wide) or moved there after global placement; the region changed the whole placement and global route
       overflowed (280 to 2,019), the moved cells were pulled back north; figures for ``-2`` at global route
     - -42.2
     - -
     - -
     - 2019
     - -
     - -
     - ``twelfth_pass.rst``
   * - ``gate-logic-4``, ``-5``
     - 7053201
     - ``jabiru_afd``
     - probes: the enable logic moved with its registers in the clock tree stage, its own buffers removed (``-4``),
       and every buffer that drives its inputs as well (``-5``): ``fs_rsp_valid[0]``'s path +230.3 ps at the clock
       tree against +129.1, global route met in one round; ``-5`` stopped in detailed route
     - +3.1
     - 0
     - +8.2
     - 23
     - -
     - -
     - ``twelfth_pass.rst``
   * - ``rel-9-top2``
     - 09ef2d3
     - ``jabiru_afd``
     - ``make signoff`` again in ``rel-9``'s build: the top from its clock tree stage with the enable logic moved, the
       partitions' sign-offs again (PASS): SIGNOFF OPEN, 28 checks, mutants ``tool:`` only; ``fs_rsp_*`` setup met
       (63.0 ps to spare); three budget rows broken (``cfg_rdata[7]`` setup -24.2 ps, ``desc_*`` hold -3.3 ps in both
       modes); the top's own sinks 30.0 ps at FF against 30
     - +21.5
     - 0
     - +0.0
     - 22
     - 0
     - 939
     - ``twelfth_pass.rst``
   * - ``rel-9-top3``
     - 1a49963
     - ``jabiru_afd``
     - ``make signoff`` again in ``rel-9``'s build with the budget repair's reach at 40 ps: the top from its post-route
       stage, every sign-off and own check again: lane and fair-share SIGNOFF PASS, the top SIGNOFF OPEN, 28 checks,
       mutants ``tool:`` only; flat timing met; one budget row broken (``desc_*`` hold, -3.3 ps in both modes); the
       top's own sinks 30.0 ps at FF against 30; hold buffers 8.42%; IR drop 1.05%
     - +21.5
     - 0
     - +0.0
     - 22
     - 0
     - 939
     - ``twelfth_pass.rst``

   * - ``rel-10``
     - e0488ab (partitions), c43b75b
     - all
     - ``make signoff`` from an empty ``build/`` on a new machine, as two makes in one build: the partitions' views
       at e0488ab, then ``make signoff`` at c43b75b (the APB reset mend), no stage done twice: lane and fair-share
       SIGNOFF PASS; the top SIGNOFF OPEN, 28 checks, mutants ``tool:`` only; flat func setup -3.3 ps at SS on
       lane 0's ``busy`` path, which detours by the west column; two ``busy`` budget rows broken; figures for the top
     - +0.1
     - 0
     - +0.8
     - 44
     - 0
     - 959
     - ``thirteenth_pass.rst``
   * - ``busy-whatif-1``
     - c43b75b
     - ``jabiru_afd``
     - probe: a flat session on ``rel-10``'s final netlists with the enable registers of lanes 0 and 1 in SLVT for
       LVT: 4.8 and 5.0 ps of setup, lane 0's flat setup +1.5 ps, hold at FF kept over 35 ps
     - -
     - -
     - -
     - -
     - -
     - -
     - ``thirteenth_pass.rst``
   * - ``rel-10b``
     - 953dd5e
     - ``jabiru_afd``
     - ``make signoff`` again in ``rel-10``'s build with the capturing register tried by the budget repair: the top
       from its post-route stage, every sign-off and own check again: lane and fair-share SIGNOFF PASS, the top
       SIGNOFF OPEN, 28 checks, mutants ``tool:`` only; flat timing met (func setup +1.5 ps); one budget row broken
       (``busy`` setup, -37.3 ps at ``u_lane0``); hold buffers 8.40%; every skew share met; IR drop 0.98%
     - +5.0
     - 0
     - +0.8
     - 44
     - 0
     - 959
     - ``thirteenth_pass.rst``
   * - ``bench-final-1``
     - 86bc3ad
     - ``jabiru_afd``
     - ``signoff run --only lock,design,bench,coverage,mutants,gatesim`` in ``rel-10``'s build with the bench as
       committed: every check passes but the mutant draw (25 of 30, ``tool:``); gatesim on ``rel-10b``'s final
       netlists
     - -
     - -
     - -
     - -
     - -
     - -
     - ``thirteenth_pass.rst``
   * - ``detour-settle-2``
     - 6c777f0 with a change to the settling pass (not committed)
     - ``jabiru_afd``
     - probe in a copy of ``rel-10``'s build: detouring nets up to 80 um held out of the settling slew repair and
       straightened by the final pass; the ``busy`` shares met, but SIGNOFF FAIL on hold at FF (-2.5 ps at
       ``desc_data[128]``, 60 endpoints) and the ``desc_*`` hold budget row broken (-0.7 ps)
     - +1.7
     - -
     - -2.5
     - -
     - 0
     - 950
     - ``thirteenth_pass.rst``
