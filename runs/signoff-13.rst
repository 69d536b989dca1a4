Sign-off with the throughput of the specification's case
========================================================

The bench measures the throughput on the pan with the most bank conflicts,
projected to the 1080i60 field (``throughput-1.rst``), and the limits judge
the release goal of 726 as ``release_pixels_per_kcycle`` of its own. The RTL,
constraints, flow and settings of both products are those of release 1.9, so
``make signoff`` rebuilds the same two layouts. The runs below were made
with the kit's extra DRC rules left out, as for the earlier releases.

Clean checkout of 21bbbf0
-------------------------

``make signoff`` on a fresh clone of 21bbbf0, with an empty build folder,
ran in 1 hour 56 minutes beside other simulation work on the machine. Release
1.8's layout (flow run ``signoff``) has the placed and final DEF of ``m13``
by digest. The derivative's (flow run ``signoff-compact``, final DEF sha256
4beb91b6871024e4...) gives the same sign-off figures as the row
``mbe_compact`` of ``signoff.csv`` (setup +2.540 ns, hold +0.084 ns,
54.711 mW); no digest of ``p3`` is committed to compare it with. Every own
check passed but the derivative's corrections compare, the listed miss
``compact-target:corrections``. Each configuration failed its ``record``
check, because ``runs/signoff.csv`` held no ``release_pixels_per_kcycle``,
and left its ``goals`` open on the release goal alone:

.. code-block:: text

   signoff-compact  FAIL  SIGNOFF FAIL mbe_compact (not signed off): 28 passed; failed: record; open: goals; not applicable: lock, frozen, rebuilt, levels
   signoff          FAIL  SIGNOFF FAIL mbe (not signed off): 28 passed; failed: record; open: goals; not applicable: lock, frozen, rebuilt, levels
   signoff125       FAIL  SIGNOFF FAIL mbe125 (not signed off): 28 passed; failed: record; open: goals; not applicable: lock, frozen, rebuilt, levels

   FAIL  record       19 of 20 items passed, 0 s
         fail listed: 1 figures are not in runs/signoff.csv (--record writes them): release_pixels_per_kcycle

   OPEN  goals        6 of 7 items passed, 0 s
         fail release_pixels_per_kcycle: 670 (at least 726) [open: ...]

The bench's twelve runs took 56.7 s of wall time and 38.9 s of processor
time together in the bench check of ``signoff`` (the workload run 6.3 s and
5.0 s), on a loaded machine. The mutant draw caught 27 of 30 with the same
three survivors (1, 10, 29) and 20 of 20 in control logic. ``lock`` was not
applicable in this clone.

Record runs
-----------

``signoff run signoff/mbe.toml -D results=build/flow/signoff/... -j 6
--record --out build/signoff/record``, the same with ``signoff/mbe125.toml``
into ``record-125`` and with ``signoff/mbe_compact.toml`` on the
derivative's flow folder into ``record-compact``, each in a clone of commit
3b611da holding a copy of the clean checkout's flow folders:

.. code-block:: text

   SIGNOFF OPEN mbe (not signed off): 28 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, record
   SIGNOFF OPEN mbe125 (not signed off): 28 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, record
   SIGNOFF OPEN mbe_compact (not signed off): 28 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, record

Each added one line to ``signoff.csv``, ``release_pixels_per_kcycle`` 670,
and changed no other figure. The bench figures (``bench_pixels_per_kcycle``
670 and ``bench_workload_pixels_per_kcycle`` 726) had been recorded with
``--only bench --record`` before.

Clean checkout of 87b9b03
-------------------------

``make signoff`` on a fresh clone of 87b9b03, which holds the recorded
figure, with an empty build folder, rebuilt the same two layouts (release
1.8's final DEF again equal to ``m13``'s by digest) and ran the three
configurations side by side on five jobs each, beside CI for part of the
time. The clone sat where the locked files are found, so ``lock`` ran and
passed:

.. code-block:: text

   signoff-compact  OPEN  SIGNOFF OPEN mbe_compact (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, levels
   signoff125       OPEN  SIGNOFF OPEN mbe125 (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, levels
   signoff          OPEN  SIGNOFF OPEN mbe (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, levels

   OPEN  goals        6 of 7 items passed, 0 s
         fail release_pixels_per_kcycle: 670 (at least 726) [open: ...]
   PASS  record       21 of 21 items passed, 0 s

The own checks that followed all passed (59 steps) but the derivative's
corrections compare, the listed miss, as on 21bbbf0. The run took 1 hour 50
minutes, the clone's working tree stayed clean, and ``make signoff`` ended
with an error, since no configuration gives SIGNOFF PASS.

CI
--

``.ci/run`` on a fresh clone of 87b9b03 with an empty ``HOME`` passed in
14 minutes 46 seconds, beside a ``make signoff`` on the same machine. It
placed both products, held release 1.8's placed DEF to its digest, ran
``make throughput-bad`` among the function checks, proved both placed
netlists equal to the RTL and ran the early sign-off of the three
configurations, each SIGNOFF PARTIAL with nothing failed.

``.ci/run`` on a fresh clone of 08da0ef, which changes the specification's
text alone after 601a39a, passed in 10 minutes 22 seconds with an empty
``HOME`` on an otherwise idle machine; its early sign-off of the three
configurations gave SIGNOFF PARTIAL each with nothing failed.
