Continuous integration run
==========================

``.ci/run`` was run on a clean clone of commit 2ba0ad7 with an empty home folder and an empty ``build/``. It took
13 minutes 10 seconds of wall time (50 minutes of CPU), with the bench and mutants beside the lane flow.

::

    PASS  design       14 of 14 items passed, 14 s
    PASS  bench        14 of 14 items passed, 45 s
    PASS  coverage     3 of 3 items passed, 52 s
    OPEN  mutants      1 of 2 items passed, 339 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    SIGNOFF PARTIAL jabiru_afd (not signed off): 3 passed; open: mutants; not applicable: lock

    PASS  placement    2 of 2 items passed, 3 s
            note: only taps were judged, by the rows and by the 17910 of 17910 cells that lie on one
    PASS  exceptions   3 of 3 items passed, 51 s
    PASS  constrained  19 of 19 items passed, 51 s
    PASS  sdc          20 of 20 items passed, 51 s
    SIGNOFF PARTIAL afd_lane (not signed off): 4 passed; not applicable: lock

    SIGNOFF PARTIAL afd_fairshare (not signed off): 3 passed; not applicable: lock, placement
    SIGNOFF PARTIAL jabiru_afd (not signed off): 3 passed; not applicable: lock, placement

    check: FAIL keep-outs: 4 blocks with a halo of 6.00 x 6.00 um, 5881 intruders

The lock check is not applicable in a clone without the locked limits beside it, and passes in the working checkout. The
fair-share partition and the top are held to their constraints on their synthesized netlists, since CI places only
the lane. The last line is the planted fault of the floorplan check, which must fail.

The log also holds one Yosys error line, ``File build/kit_lib/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib not
found``, printed while the kit's Liberty files were still being unpacked. No stage failed and every synthesis log
ends normally, and a second clean run of ``make -j 2 early`` did not print it, so its source was not found.

The lane's placement in CI gave exactly the figures of ``lane-place-2`` (WNS -19.3 ps, TNS -651.4 ps, hold -11.7
ps), so the flow repeats at a fixed thread count.

A second clean run (``ci-2``) on commit 656f42d, after the fair-share restructure, took 13 minutes 6 seconds and
gave the same verdicts: design, bench and coverage pass, mutants open at 25 of 30, the early sign-off passes at all
three levels, and the floorplan check fails on its planted fault. The Yosys error line of the first run did not
appear.

Run ``ci-flow-3`` is ``make ci-flow`` in the working checkout after commit 821961c, on the lane placed with five
classes. The early sign-off of all three levels and the floorplan check passed, and the planted keep-out fault
failed as it must. The lane's floorplan check read 52.0% at floorplan and 53.7% placed.

Run ``ci-3`` is ``.ci/run`` on a clean clone of commit 2ae3dfc, with an empty home folder and an empty ``build/``.
It took 10 minutes 26 seconds of wall time and ended with exit 0. The bench, coverage and the early sign-off of all
three levels passed, the mutants stood OPEN at 25 of 30 on their pending row, and the floorplan check passed with
its planted fault failing.

Run ``ci-4`` repeated ``.ci/run`` on a clean clone of commit 9dbf71a, after the top's sign-off entries changed. It
took 9 minutes 29 seconds and ended with exit 0, with the same verdicts as ``ci-3``.

Run ``ci-5`` is ``.ci/run`` on a clean clone of commit c3aa335, after the second pass changed the lane's RTL and
budgets and the ``limits`` case. It took 8 minutes 46 seconds and ended with exit 0. The bench and coverage passed,
the mutants stood OPEN at 25 of 30 on their pending row, the early sign-off of all three levels passed, and the
floorplan check read 53.2% at floorplan and 54.7% placed, with its planted fault failing.

Run ``ci-6`` is ``.ci/run`` on a clean clone of commit bd7e941, after the third pass narrowed the partitions and
copied the outline's die-area goal into the top's limits. It took 9 minutes 17 seconds and ended with exit 0. The
floorplan check read 51.7% at floorplan and 53.2% placed against its new half-point tolerance, with its planted fault
failing.

Run ``ci-7`` is ``.ci/run`` on a clean clone of commit f975802, after the fourth pass changed the top's flow and the
build's thread counts (the lane now places at its pinned 7 threads here too). It took 9 minutes 45 seconds and ended
with exit 0: the bench and coverage passed, the mutants stood OPEN at 25 of 30 on their pending row, the early
sign-off of all three levels passed, and the floorplan check passed with its planted fault failing.

Run ``ci-8`` is ``.ci/run`` on a clean clone of commit 2a708b6, which adds the records of the fourth pass and of the
release rebuild and the new pending rows. It took 7 minutes 59 seconds and ended with exit 0, with the same verdicts
as ``ci-7``.

Run ``ci-9`` is ``.ci/run`` on a clean clone of commit 6e487cb, which adds the fifth pass of the top (its global-route
script changes) and its records. It took 10 minutes 58 seconds beside the release rebuild and ended with exit 0, with
the same verdicts as ``ci-7``.

Run ``ci-10`` is ``.ci/run`` on a clean clone of commit 4d0b6cf, which adds the record of the second release
rebuild and the project's own pending row for the top's slew. It took 8 minutes 1 second and ended with exit 0,
with the same verdicts as ``ci-7``.

Run ``ci-11`` is ``.ci/run`` on a clean clone of commit 591e521, which adds the sixth pass of the top (its
clock-tree, global-route and post-route scripts and settings change, and the own hold-buffer check counts every
hold prefix) and its records. It ran with an empty ``HOME`` beside the third release rebuild, took 12 minutes
10 seconds, and ended with no error from make (its exit status was not captured by the wrapper that timed it), with
the same verdicts as ``ci-7``.

Run ``ci-12`` is ``.ci/run`` on a clean clone of commit b926e54, which adds the review of the clock lead, corrected
comments and records. It ran with an empty ``HOME``, took about 12 minutes and ended with exit 0, with the same
verdicts as ``ci-7``.

Run ``ci-13`` is ``.ci/run`` on a clean clone of commit 6331f3b, which adds the seventh pass of the top (its
global-route and post-route scripts and one setting change) and its records. It ran with an empty ``HOME`` beside
the fourth release rebuild, took 10 minutes 32 seconds, and ended with exit 0, with the same verdicts as ``ci-7``.

Run ``ci-14`` is ``.ci/run`` on a clean clone of commit c45e1ed, which adds the records of the fourth release
rebuild and the top scripts of fda0a74. It ran with an empty ``HOME``, took 12 minutes 10 seconds, and ended with
exit 0, with the same verdicts as ``ci-7``.

Run ``ci-15`` is ``.ci/run`` on a clean clone of commit ec660ff, which adds the records of the fifth release
rebuild, the trials for the partitions' next rebuild and the top's global-route fix for ``rel-5``'s route. It ran
with an empty ``HOME``, at the lowest scheduling priority beside a trial detailed route of the top at 11 threads,
took 13 minutes 29 seconds, and ended with exit 0, with the same verdicts as ``ci-7``.

Run ``ci-16`` is ``.ci/run`` on a clean clone of commit b749da4, which adds the records of the route fix to
``ci-15``'s commit. It ran with an empty ``HOME`` at the lowest scheduling priority, beside the trial top's
post-route stage and finish, took 11 minutes 29 seconds, and ended with exit 0, with the same verdicts as ``ci-7``.

Run ``ci-17`` is ``.ci/run`` on a clean clone of commit 0e9280a, which adds the top's power-grid and post-route hold
fixes after ``rel-6`` and its records. It ran with an empty ``HOME``, beside the sign-off of ``rel-6b`` and a trial
top at the lowest priority, took 12 minutes 4 seconds, and ended with exit 0, with the same verdicts as ``ci-7``.

Run ``ci-18`` is ``.ci/run`` on a clean clone of commit e5da884, which adds the records of ``rel-6b`` and the
partitions' trial. It ran with an empty ``HOME``, took 9 minutes 21 seconds, and ended with exit 0, with the same
verdicts as ``ci-7``.

Run ``ci-20`` is ``.ci/run`` on a clean clone of commit 6563fac, which carries the partitions' SLVT trees, the
third port budgets, the slew-repair stage and the shared guide procedure of both post-route repairs. It ran with an
empty ``HOME``, beside the fair-share partition's second route of ``rel-7b``, took 12 minutes 17 seconds, and ended
with exit 0. (A run on 54733b8 was stopped after its bench items, when 6563fac changed the flow scripts; it is not
counted.)

Run ``ci-22`` is ``.ci/run`` on a clean clone of commit 1d41cfa, which adds the flat timing check's skew split and
the records of ``rel-8`` to the release commit 9a83b1a. It ran with an empty ``HOME`` on an otherwise idle machine,
took 9 minutes 35 seconds, and ended with exit 0. (A run on 9a83b1a after ``ci-20`` also ended with exit 0 in 9
minutes 40 seconds.)

Run ``ci-23`` is ``.ci/run`` on a clean clone of commit d6de45d, which carries the top's trunk positions, the
constraints read again after each global route, the post-route balance and slew swaps, and the hand-off's clock
report test. It ran with an empty ``HOME``, beside the end of trial ``t2``'s sign-off, took 7 minutes 59 seconds,
and ended with exit 0. The commits after d6de45d change records only.

Run ``ci-25`` is ``.ci/run`` on a clean clone of commit d9ae0a7, which carries the top's post-route budget swaps
and the budget check's share list. It ran with an empty ``HOME``, beside the end of run ``rel-9`` and the start of
trial ``t4``, took 10 minutes 0 seconds (19:16:31 to 19:26:31 UTC), and ended with exit 0. (Run ``ci-24``, on
commit 2fb1dff, also ended with exit 0 and is not otherwise recorded.)

Run ``ci-26`` is ``.ci/run`` on a clean clone of commit be035e0, the records of runs ``t3``, ``t4`` and the probes on
top of d9ae0a7. It ran with an empty ``HOME``, beside the fair-share partition's route of the restarted run
``rel-9``, took 10 minutes 36 seconds (21:05:24 to 21:16:00 UTC), and ended with exit 0. The commits after be035e0
change records only.

Run ``ci-27`` is ``.ci/run`` on a clean clone of commit 580b3a3, which carries the move of the root gates' enable
logic (09ef2d3), the budget repair's reach of 40 ps (1a49963) and the records of ``rel-9`` and its tops. It ran with
an empty ``HOME`` on an otherwise idle machine, took 10 minutes 28 seconds (03:36:32 to 03:47:00 UTC on
2026-12-28), and ended with exit 0. A first start of it on commit 8f3c80d was stopped within a minute for the
record's title fix and has no result. The commits after 580b3a3 change records only.

Run ``ci-28`` is ``.ci/run`` on a clean clone of commit c43b75b, which resets the ``clk`` half of the register
handshake from the APB slave's synchronized reset and adds the held-read sweep to the bench's ``apb_reset`` case.
It ran with an empty ``HOME`` at nice 10 on a new machine, beside the partitions' detailed routes of run ``rel-10``,
took 6 minutes 51 seconds (19:52:42 to 19:59:33 UTC on 2026-12-28), and ended with exit 0. The bench passed its ten
runs, coverage passed, and the mutant draw stayed at 25 of 30 with the same five survivors (its ``tool:`` row).

Run ``ci-29`` is ``.ci/run`` on a clean clone of commit 6c777f0, which carries the bench's held read through
``apb_access`` (86bc3ad), the capturing-register swap of the budget repair (953dd5e) and the records of ``rel-10``
and ``rel-10b``. It ran with an empty ``HOME``, alone on the machine at first and then beside the first minutes of a
probe of the top's global route, took 5 minutes 3 seconds (22:31:41 to 22:36:44 UTC on 2026-12-28), and ended with
exit 0.

Run ``ci-30`` is ``.ci/run`` on a clean clone of commit d7dbbc2, which carries the held band-crossing nets and the
four middle M7 pairs (277df0f, 5660b08) and the post-route placement of the partitions' clocks (64d6553, d7dbbc2). It
ran with an empty ``HOME`` on a new machine, beside the sign-off of run ``rel-14``, took 6 minutes 12 seconds
(19:29:16 to 19:35:28 UTC on 2026-12-29), and ended with exit 0. The bench passed its ten runs, coverage passed,
every level passed its early checks, the floorplan check failed on its planted fault as it must, and the mutant draw
stayed at 25 of 30 (its ``tool:`` row). The commits after d7dbbc2 change records only.
