Releases
========

Releases 1.1 to 2.1 on the mended RTL
-------------------------------------

Releases 1.1 to 2.1 were laid out again on the mended RTL (run record
"Mended RTL of releases 1.1 to 2.1") and are commit cd3de12. Release 3.0
stays commit c5b302b: its patched sources and final DEF are the same.

At a9d1c4f a new clean clone of main, with ``build/`` linked to an empty
folder and the locked limits beside it, built the five releases with their
own targets at four threads (``make final``, ``make burst`` and ``make
power`` in one chain, ``make fast`` and ``make spare`` in another). The
final DEFs of releases 1.1, 1.2, 1.3, 2.0 and 2.1 were byte for byte those
of the working checkout that the whole runs with ``--record`` had signed
off. The clone then took the commits that recorded those runs (``git
pull``; none of them changes an input of a layout) and ran ``signoff run
--release`` of each configuration at -j 6, two at a time:

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Result
   * - 1.1
     - 6953485
     - SIGNOFF PASS, 29 passed, record 21 of 21
   * - 1.2
     - 6953485
     - SIGNOFF PASS, 30 passed, record 21 of 21 (a first start was stopped
       to free memory for release 2.1's whole run)
   * - 1.3
     - 6953485
     - SIGNOFF PASS, 30 passed, record 21 of 21
   * - 2.0
     - cd3de12
     - SIGNOFF PASS, 30 passed, record 21 of 21
   * - 2.1
     - cd3de12
     - SIGNOFF PASS, 30 passed, record 21 of 21

Release 3.0
-----------

Release 3.0 of Choiseul-PDS is commit c5b302b: the 1 GHz block with the
session's command window in every Data-In PDU and a 17th macro, with the
faults of releases 1.1 to 2.1 mended in its RTL, a pick of a disabled
session dropped, and 56 islands of spare cells, behind release 2.0's pins
and outline (run record "Command window in Data-In PDUs (release 3.0)").
It replaces the layout first released as 3.0 at e23fa5e, whose RTL could
keep a disabled session sending. It was built and judged as follows:

#. In the working checkout at 5a534f2, ``make window`` built the layout
   from synthesis to the islands, and the whole run with ``--record``
   (run ``signoff-window-5a534f2``, 2,284 s at -j 4) gave SIGNOFF PASS; its
   rows were committed at b1026c7. On the same final database the proofs,
   own checks with their failing cases, island check, route check,
   hand-off views with their checks, timing models against release 2.1's,
   clock report and power reports were made.
#. In a clean clone of main, with ``build/`` linked to an empty folder,
   the locked limits beside it and release 2.0's final DEF for the frozen
   check taken from the working build, ``make window`` at b1026c7 rebuilt
   the final DEF and netlist byte for byte and found them up to date at
   c5b302b, and at c5b302b ``signoff run --release`` of
   ``signoff/choiseul_pds_window.toml`` gave SIGNOFF PASS with the record
   check holding all 23 figures (2,199 s at -j 4).

Results::

  release 3.0 with --record (5a534f2):  SIGNOFF PASS choiseul_pds_window: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  release 3.0, --release (c5b302b):     SIGNOFF PASS choiseul_pds_window: 30 passed; not applicable: antenna, rebuilt, levels, faults

Releases 1.1 to 3.0, make signoff in one call
---------------------------------------------

At 07c923a one call of ``make signoff`` was made in a new clean clone of
main, with ``build/`` linked to an empty folder, the locked limits beside
it and ``SIGNOFF_JOBS`` 2. It built releases 1.1 to 3.0 from synthesis to
GDS and ran, for each of the six configurations, the whole run with its
proofs, own checks, hand-off views with their checks and power reports,
the glitch runs of releases 1.3 and 2.0, and the comparison of release
3.0's timing models with release 2.1's. It ended with status 0 in 2 h 25
min; no other run shared the machine. Release 3.0's final DEF was the same
byte for byte as the one signed off at 5a534f2. Its steps:

.. code-block:: text

   builds 1.1, 2.0, 3.0, 1.2  18:09 to 18:25
   signoff-1.1                18:21 to 18:54   SIGNOFF PASS choiseul_pds: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff-3.0                18:25 to 19:03   SIGNOFF PASS choiseul_pds_window: 30 passed; not applicable: antenna, rebuilt, levels, faults
   builds 2.1, 1.3            18:54 to 18:59
   signoff-1.2                18:59 to 19:33   SIGNOFF PASS choiseul_pds_burst: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff-1.3                19:03 to 19:49   SIGNOFF PASS choiseul_pds_power: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff-2.1                19:33 to 20:08   SIGNOFF PASS choiseul_pds_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   model-diff-3.0             20:08
   signoff-2.0                19:49 to 20:34   SIGNOFF PASS choiseul_pds_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults

All nine proofs in it were EQUIVALENT, every own check passed with its
failing case failing, release 3.0's island check passed, and releases 1.1
to 2.1's four-state check failed as expected on the held divider.

Releases 1.1 to 3.0, make signoff and make signoff-1x
-----------------------------------------------------

At a60da13 ``make signoff`` covered releases 2.0, 2.1 and 3.0, and ``make
signoff-1x`` releases 1.1 to 1.3. One call of ``make signoff`` was made in
a new clean clone of main at a60da13, with ``build/`` linked to an empty
folder and ``SIGNOFF_JOBS`` 2. It built releases 1.1, 1.2 and 1.3 (release
2.0's frozen check reads 1.3's final DEF), 2.0, 2.1 and 3.0 from synthesis
to GDS, and ran the whole run of each of the three configurations with its
proofs, own checks, hand-off views with their checks and power reports,
release 2.0's glitch run, and the comparison of release 3.0's timing models
with release 2.1's. It ended with status 0 in 84 minutes; the machine's
memory in use peaked at 35.5 GB. Its steps:

.. code-block:: text

   builds 1.1 to 3.0          12:13 to 12:32
   signoff-3.0                12:25 to 12:59   SIGNOFF PASS choiseul_pds_window: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   signoff-2.1                12:32 to 13:03   SIGNOFF PASS choiseul_pds_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   model-diff-3.0             13:03
   signoff-2.0                12:59 to 13:37   SIGNOFF PASS choiseul_pds_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every proof in it was EQUIVALENT (3.0: placed netlist against the RTL and
final against placed; 2.1: final against 2.0's placed; 2.0: placed against
the RTL, final against the synthesis and against the placed netlist),
every own check passed with its failing case failing, release 3.0's island
check gave exactly its two known misses, and releases 2.0 and 2.1's
four-state check failed as expected on the held divider. Two things were
not as a clean call would have them: the release 3.0 run of the section
above was still running in another clone when this call started, so release
1.3's build was held for four minutes until it ended, to keep three whole
runs from meeting in memory; and the locked limits were put beside the
clone only after release 3.0's step had started, so that step's lock check
was not applicable, while the 2.1 and 2.0 steps' passed.

Right after it, ``make signoff-1x`` ran in the same clone at a60da13, also
with ``SIGNOFF_JOBS`` 2, so its builds of releases 1.1 to 1.3 were those
that the first call had made from the clean checkout, and it found them up
to date. It ran the whole run of each configuration with its proofs, own
checks, hand-off views with their checks, and release 1.3's glitch run and
power reports, and ended with status 0 in 71 minutes:

.. code-block:: text

   signoff-1.1                13:40 to 14:08   SIGNOFF PASS choiseul_pds: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff-1.2                13:40 to 14:10   SIGNOFF PASS choiseul_pds_burst: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff-1.3                14:08 to 14:51   SIGNOFF PASS choiseul_pds_power: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every proof was EQUIVALENT, every own check passed with its failing case
failing, and the four-state check of each failed as expected on the held
divider. The two calls together rebuilt and passed all six releases in 2 h
35 min, so ``make signoff`` takes all six again from a4e7cdf; as one call
it has not been run yet.

Release 2.1, completed record
-----------------------------

The record of release 2.1 (below) left ``make signoff`` with release 2.1's
steps not run from a clean checkout. One call was made in a new clean clone
of main at 36f43a3 beside the locked limits, with ``build/`` linked to an
empty folder, and ``SIGNOFF_JOBS`` 2. It rebuilt releases 1.1, 1.2, 1.3,
2.0 and 2.1 from synthesis to GDS and ran each configuration's whole run
with its proofs, own checks, hand-off views and their checks, and the glitch
runs and power reports of releases 1.3 and 2.0 and the power report of
release 2.1. Every step passed and the call ended with status 0:

.. list-table::
   :header-rows: 1
   :widths: 28 16 16 40

   * - Step
     - Started
     - Done
     - Verdict
   * - build 1.1 (``make final``)
     - 17:34:39
     - 17:39:20
     -
   * - build 2.0 (``make fast``)
     - 17:34:40
     - 17:57:10
     -
   * - build 1.2 (``make burst``)
     - 17:39:20
     - 17:47:00
     -
   * - sign-off 1.1
     - 17:47:00
     - 19:03:41
     - SIGNOFF PASS choiseul_pds: 29 passed
   * - sign-off 1.2
     - 17:57:10
     - 19:16:48
     - SIGNOFF PASS choiseul_pds_burst: 30 passed; ECO netlist EQUIVALENT
   * - build 1.3 (``make power``)
     - 19:03:41
     - 19:13:06
     -
   * - build 2.1 (``make spare``)
     - 19:13:06
     - 19:15:58
     -
   * - sign-off 1.3
     - 19:15:58
     - 20:57:50
     - SIGNOFF PASS choiseul_pds_power: 30 passed; both proofs EQUIVALENT
   * - sign-off 2.0
     - 19:16:48
     - 20:56:33
     - SIGNOFF PASS choiseul_pds_1ghz: 30 passed; the three proofs
       EQUIVALENT
   * - sign-off 2.1
     - 20:56:33
     - 22:10:49
     - SIGNOFF PASS choiseul_pds_spare: 30 passed; final netlist against
       release 2.0's placed netlist EQUIVALENT; island check and route check
       (0 of 62,061 release nets changed) pass

The call took 16,570 s (4 h 36 min). Sampled every 5 s, its own processes
held at most 41.4 GB, at 19:46 with the whole runs of releases 1.3 and 2.0
side by side, and the machine's memory in use reached 43.1 GB once, at
18:06. Other work of the session ran beside it, with a guard that would
have ended that work, never the call, had memory run short; it never had
to. Each step's log is in ``build/signoff_steps``. With every whole run
at about 56 to 100 minutes, a call covering another release's build and
whole run will take about an hour more at the same parallelism.

Beside the call, the trial metal-only edit's stage and its sign-off runs
were repeated on release 2.1's committed layout (spare cell record, section
Trial metal-only edit), with every figure as before.

Release 2.1
-----------

Release 2.1 of Choiseul-PDS is commit fed3a51: release 2.0 with 65
islands of unused spare cells in the free sites of its routed layout, for later metal-only changes
(run record "Spare cell islands (release 2.1)"). It was built and judged in
the clean clone of main that holds the builds of releases 1.1 to 2.0 of
the ``make signoff`` call below, with ``build/`` linked to a folder of its
own:

#. At 8b02b51 the clone was fast-forwarded and ``make spare`` rebuilt only
   release 2.1 (island table, stage, final database and GDS, about 3
   minutes); no stage of releases 1.1 to 2.0 was redone. In it the own
   checks (``make spare-checks``: scan shift with the 148 spare flops listed
   outside the chains, four-state simulation, hold buffers 2.60%, SLVT
   0.40%, utilization 56.49%, clock targets as release 2.0's, island check
   on the placed DEF), their failing cases, the proof of the final netlist
   against release 2.0's placed netlist (EQUIVALENT), the hand-off views
   with their checks and the comparison of the timing models with release
   2.0's (at most 2.72 ps by port group) passed.
#. Beside it, ``signoff run --release`` of ``signoff/choiseul_pds_spare.toml``
   at 8b02b51 passed every check in both modes at SS, TT and FF, goals 9 of
   9, and failed only its record check, because ``runs/signoff.csv`` had no
   row of the configuration yet (56 minutes).
#. The whole run with ``--record`` in the working clone at f3fab94, on the
   same final DEF byte for byte, gave SIGNOFF PASS (run
   ``signoff-spare-f3fab94``, 56 minutes); its row was committed at
   fed3a51.
#. At fed3a51, with that row committed, the clone was fast-forwarded (no
   build redone) and ``signoff run --release`` of the 2.1 configuration
   gave SIGNOFF PASS with the record check holding all 21 figures (41
   minutes at -j 8).

At the time of this record ``make signoff`` with release 2.1's steps had
not run from a clean checkout; the section Release 2.1, completed record
gives the call that did.

Results::

  release 2.1 with --record (f3fab94):   SIGNOFF PASS choiseul_pds_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  release 2.1, --release (8b02b51):      SIGNOFF FAIL choiseul_pds_spare (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
  release 2.1, --release (fed3a51):      SIGNOFF PASS choiseul_pds_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 2.0, completed record
-----------------------------

The first record of release 2.0 (below) left its ``make signoff`` call cut
in release 1.3's whole run and the release runs of releases 1.1 and 1.2 not
run again. Both were made in a new clean clone of main beside the locked
limits, with ``build/`` linked to an empty folder.

``make signoff`` at e7af83f, which runs its steps two at a time
(``SIGNOFF_JOBS`` 2), rebuilt releases 1.1, 1.2, 1.3 and 2.0 from synthesis
to GDS and ran each configuration's whole run with its proofs, own checks
and hand-off views, and release 1.3's and 2.0's glitch runs and power
reports. Every step passed and the call ended with status 0:

.. list-table::
   :header-rows: 1
   :widths: 28 16 16 40

   * - Step
     - Started
     - Done
     - Verdict
   * - build 1.1 (``make final``)
     - 04:19:59
     - 04:24:32
     -
   * - build 2.0 (``make fast``)
     - 04:19:59
     - 04:44:18
     -
   * - build 1.2 (``make burst``)
     - 04:24:32
     - 04:33:25
     -
   * - sign-off 1.1
     - 04:33:25
     - 05:46:09
     - SIGNOFF PASS choiseul_pds: 29 passed
   * - sign-off 1.2
     - 04:44:18
     - 05:59:14
     - SIGNOFF PASS choiseul_pds_burst: 30 passed; ECO netlist EQUIVALENT
   * - build 1.3 (``make power``)
     - 05:46:09
     - 05:54:09
     -
   * - sign-off 1.3
     - 05:54:09
     - 07:29:25
     - SIGNOFF PASS choiseul_pds_power: 30 passed; both proofs EQUIVALENT
   * - sign-off 2.0
     - 05:59:14
     - 07:31:46
     - SIGNOFF PASS choiseul_pds_1ghz: 30 passed; placed netlist and final
       netlist (against the synthesis) EQUIVALENT

The call took 11,508 s (3 h 12 min). Sampled every 5 to 20 s, its own
processes held at most 36.9 GB (two whole runs side by side, at 05:08), and
the machine's memory in use reached 47.3 GB once, at 05:22, while two side
runs of this session's other work were beside it; those were ended, and
the call went on. Before the call, one whole run of release 2.0's
configuration alone had peaked at 23.0 GB in its process tree, in its
frozen check, and held 11 to 16 GB otherwise; a build holds under 3 GB.
Each step's log is in ``build/signoff_steps``.

The call's make at e7af83f did not yet hold the proof of release 2.0's final
netlist against its placed netlist, which closes the chain from the RTL
(speed grade record, run H). At edc606a, in the same clone with no stage
rebuilt, ``make fast-equiv-final-placed`` proved it EQUIVALENT and
``make fast-equiv-final-placed-fails`` saw it fail on a netlist with one
inverter made a buffer.

Release runs, each ``signoff run CONFIG --release`` on the layout of that
build, with ``--out`` of its own:

.. code-block:: text

   release 1.1 (started at e7af83f):  SIGNOFF PASS choiseul_pds: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   release 2.0 (edc606a):             SIGNOFF PASS choiseul_pds_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults

The checkout moved from e7af83f to edc606a during release 1.1's run; none
of that run's inputs differ between the two. ``signoff run --release`` of
releases 1.2 and 1.3 was not run again in this session: their whole runs in
the call above stand for them.

Release 2.0
-----------

Release 2.0 of Choiseul-PDS is the 1 GHz speed grade: release 1.2's
function implemented again for a 1.000 ns core clock behind release 1.3's
ports, pins and outline (run record "Speed grade at 1 GHz (release 2.0)").
It was built and judged in one clean clone of main beside the locked
limits, with ``build/`` linked to an empty folder:

#. The clone was made at 0819d50 (release 1.3's last record commit), where
   ``make power`` rebuilt releases 1.1, 1.2 and 1.3 from synthesis to GDS.
   It was fast-forwarded to each later commit of main before the run that
   used it, and every build of release 2.0 (``make fast-place``,
   ``make fast-final``, ``make fast-vt-final``) ran in it from committed
   files. No stage of releases 1.1 to 1.3 was redone at any later commit:
   their content stamps still matched at 971ad93.
#. At 9d754d1 the whole run of ``signoff/choiseul_pds_1ghz.toml`` with
   ``--record`` gave SIGNOFF PASS (run ``signoff-1ghz-9d754d1``), and the
   own checks, the hand-off views and their checks, the proofs, the glitch
   run and the power reports passed on the final database at the commits
   named in the speed grade record.
#. At 6b03984 one call of ``make signoff`` found every build of releases
   1.1 to 2.0 up to date and ran release 1.1's whole run (SIGNOFF PASS
   with the modes moved into a file of their own), its own checks and its
   hand-off views with their checks (all pass, the model check now summing
   its four cases correctly), then release 1.2's sign-off (``make burst-signoff``: whole run SIGNOFF
   PASS with the record check, the proof of the ECO's netlist EQUIVALENT,
   own checks and hand-off views with their checks passing).
   In release 1.3's step its frozen check and that check's failing case
   passed; the call was then stopped in release 1.3's whole run, for lack
   of time in the session, and did not reach release 2.0's step, whose
   parts ran as their own targets (run record, runs F and G).
#. At 971ad93 ``signoff run --release`` of the 2.0 configuration gave
   SIGNOFF PASS with the record check holding all 21 figures, and
   ``signoff run --release`` of release 1.3's configuration gave
   SIGNOFF PASS with the record check holding all 21 figures. The first attempts at the release runs, three and four sign-off
   runs side by side, were killed by the kernel for lack of memory (47 GB)
   and were run again two at a time; ``signoff run --release`` of releases
   1.1 and 1.2 was not run again in this session, and their whole runs of
   ``make signoff`` above stand for their configurations.

Results::

  release 2.0 with --record (9d754d1):   SIGNOFF PASS choiseul_pds_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  release 2.0, --release (971ad93):      SIGNOFF PASS choiseul_pds_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
  make signoff, release 1.1 (6b03984):   SIGNOFF PASS choiseul_pds: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  make signoff, release 1.2 (6b03984):   SIGNOFF PASS choiseul_pds_burst: 30 passed; not applicable: antenna, rebuilt, levels, faults
  release 1.3, --release (971ad93):      SIGNOFF PASS choiseul_pds_power: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.3
-----------

Release 1.3 of Choiseul-PDS is commit b315e49. It recovers standard cell
power as a power ECO on the routed database of release 1.2, with release
1.2's function, pins, outline and placement (run record "Power recovery
(release 1.3)"). It was built and judged in two clean clones of main, beside
the locked limits, each with ``build/`` linked to an empty folder:

#. A clone of 86c7ac8. ``make signoff`` rebuilt release 1.1 from synthesis
   to GDS and ran its whole sign-off run, own checks and hand-off views,
   then applied the burst ECO and ran its whole sign-off run, proof, own
   checks and views: both SIGNOFF PASS. Its power stage then stopped on
   faults fixed in later commits (the GDS merge's LEF list, the slew
   margin), and the clone was fast-forwarded to e66861f, which changes only
   the power stage's files, so no stage of releases 1.1 and 1.2 was redone.
   There ``make power`` built release 1.3, the whole run of
   ``signoff/choiseul_pds_power.toml`` with ``--record`` gave SIGNOFF PASS
   (run ``signoff-power-e66861f``), both equivalence proofs, the own checks,
   the hand-off views and their checks, the glitch run and the power
   reports passed, and at b315e49 (which adds the record)
   ``signoff run --release`` of each configuration was run.
#. A clone of e66861f, fast-forwarded to b315e49 (the record only) before
   its power sign-off run, in which one call of ``make signoff`` rebuilt
   release 1.1, applied the burst ECO and the power ECO, and ran all three
   configurations' whole runs, the proofs, the own checks, the hand-off
   views with their checks, the glitch run and the power reports, in 143
   minutes beside the other work. Its power ECO's DEF and netlist are byte
   for byte those of the first clone.

Results::

  clone 1, make signoff, release 1.1:  SIGNOFF PASS choiseul_pds: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  clone 1, make signoff, release 1.2:  SIGNOFF PASS choiseul_pds_burst: 30 passed; not applicable: antenna, rebuilt, levels, faults
  clone 1, release 1.3 with --record:  SIGNOFF PASS choiseul_pds_power: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  clone 1, --release, release 1.1:     SIGNOFF PASS choiseul_pds: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  clone 1, --release, release 1.2:     SIGNOFF PASS choiseul_pds_burst: 30 passed; not applicable: antenna, rebuilt, levels, faults
  clone 1, --release, release 1.3:     SIGNOFF PASS choiseul_pds_power: 30 passed; not applicable: antenna, rebuilt, levels, faults
  clone 2, make signoff, release 1.1:  SIGNOFF PASS choiseul_pds: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  clone 2, make signoff, release 1.2:  SIGNOFF PASS choiseul_pds_burst: 30 passed; not applicable: antenna, rebuilt, levels, faults
  clone 2, make signoff, release 1.3:  SIGNOFF PASS choiseul_pds_power: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks on the ECO's database: scan shift through all 16 chains
(10,917 flops), four-state simulation, hold-buffer share 2.62%, SLVT share
0.42%, outline and utilization 56.16%, clock targets, pins against the
table, the abstract and the timing models within 5 ps of flat timing at SS
and FF in both modes. Both proofs (against the patched synthesis and
against release 1.2's netlist) end EQUIVALENT.

Release 1.2
-----------

Release 1.2 of Choiseul-PDS is commit bbfb41a. It ends a Data-In sequence
at every multiple of 2^k bytes of a task's buffer offset, with k from
settings bits [43:39], as a functional ECO on the routed database of
release 1.1 (run record "Burst length ECO (release 1.2)"). ``rtl/`` and
``tb/`` are release 1.1's, and ``eco/burst`` holds the patches. A clean clone
of the commit, beside the locked limits and with ``build/`` linked to an
empty folder, was built and judged in three steps:

#. ``make signoff`` (``NUM_CORES`` 4) rebuilt release 1.1 from synthesis to
   GDS and ran its whole sign-off run, own checks, hand-off views and their
   checks; then it applied the burst patches to a copy, synthesized it, ran
   the ECO on the routed database, and ran the burst configuration's whole
   sign-off run, the equivalence proof of the ECO's netlist, the own checks
   and the hand-off views of the ECO's database with their checks. It took
   89 minutes, with the two release runs below beside it.
#. ``signoff run signoff/choiseul_pds.toml --release -j 6`` judged release
   1.1's layout of that build with the release bars (28 minutes).
#. ``signoff run signoff/choiseul_pds_burst.toml --release -j 6`` judged the
   ECO's layout of that build with the release bars (27 minutes).

Every sign-off run gave SIGNOFF PASS::

  make signoff, release 1.1:  SIGNOFF PASS choiseul_pds: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  make signoff, release 1.2:  SIGNOFF PASS choiseul_pds_burst: 30 passed; not applicable: antenna, rebuilt, levels, faults
  --release, release 1.1:     SIGNOFF PASS choiseul_pds: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  --release, release 1.2:     SIGNOFF PASS choiseul_pds_burst: 30 passed; not applicable: antenna, rebuilt, levels, faults

The rebuilt release 1.1 gave the figures of run signoff-35fc76e, and the
ECO's netlist and DEF were byte for byte those of run
signoff-burst-c6c5d60, whose figures ``record`` compared within its 2% (21
of 21 items for each configuration): setup +52.4 ps at SS and hold +9.7 ps
at FF, 2,543 cells added and none moved, removed or resized, the frozen
check holding ports, pins, pin order, outline, placement and clock tree.
The equivalence checker proved the ECO's netlist equal to the patched
synthesis, and the own checks and hand-off checks passed on both
databases.

Commit c6c5d60, on which run signoff-burst-c6c5d60 was made, differs from
bbfb41a in the layout picture's target and colours, the abstract check's
and the feed-point printer's path to the power sources, and records; none
of these is an input of the layout.

Release 1.1
-----------

Release 1.1 of Choiseul-PDS is commit cc1d13c. It fixes the pins where the
abstract of release 1.0 has them, adds the timing views of the shift mode,
sets a fanout limit of 32, fits the wire values before routing to the
extraction, and makes the abort's start exact in the task intake and the
segmenter, the one RTL change, from the two misses of the review item B3
sweep. A clean clone of the commit, beside the locked limits and with
``build/`` linked to an empty folder, was built and judged in two steps:

#. ``make signoff`` (``NUM_CORES`` 4) rebuilt the design from synthesis to
   GDS, ran the whole sign-off run, the own checks, the hand-off views of
   both modes and their checks. It took 43 minutes.
#. ``signoff run signoff/choiseul_pds.toml --release -j 8`` then judged the
   same build with the release bars, with nothing open. It took 23 minutes.

Both gave SIGNOFF PASS::

  make signoff:  SIGNOFF PASS choiseul_pds: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  --release:     SIGNOFF PASS choiseul_pds: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The rebuilt layout gave the same figures as run signoff-35fc76e, which
``record`` compared within its 2% (21 of 21 items): setup +84.4 ps at SS,
hold +9.7 ps at FF, 45,849 cells at synthesis, a die of 49,982.5 um2,
121.7 mW under the workload (estimate) and 634,960 um of wire. The own
checks passed on it (scan shift through 16 chains of 676 to 677 flops, the
four-state simulation, hold buffers 2.68%, SLVT 0.42%, utilization 55.73%
and the clock targets), and so did the abstract check with the pin table
and the timing-model checks of both modes at SS and FF.

Commit 35fc76e, on which run signoff-35fc76e was made, differs from
cc1d13c only in documents, run records and the tools notes, none of which
is an input of the layout.

Release 1.0
-----------

Release 1.0 of Choiseul-PDS is commit bda818e. A clean clone of that commit,
beside the locked limits and with ``build/`` linked to an empty folder, was
built and judged in two steps:

#. ``make signoff`` (``NUM_CORES`` 4) rebuilt the design from synthesis to
   GDS in the flow's default thread count, ran the whole sign-off run, the
   own checks, the hand-off views and their checks. It took 38 minutes.
#. ``signoff run signoff/choiseul_pds.toml --release -j 8`` then judged the
   same build with the release bars, with nothing open. It took 19 minutes.

Both gave SIGNOFF PASS::

  make signoff:  SIGNOFF PASS choiseul_pds: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  --release:     SIGNOFF PASS choiseul_pds: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The rebuilt layout gave the same figures as run signoff-b2cd740, which
``record`` compared within its 2% (21 of 21 items): setup +66.6 ps at SS,
hold +9.6 ps at FF, 45,608 cells at synthesis, a die of 49,982.5 um2,
121.3 mW under the workload (estimate) and 634,700 um of wire. The own
checks passed on it (scan shift through 16 chains of 676 to 677 flops, the
four-state simulation, hold buffers 2.76%, SLVT 0.31%, utilization 55.64%
and the clock targets), and so did the abstract and timing-model checks of
the hand-off views at SS and FF.

The commits after bda818e change documents, run records, the testbench
(four more abort cases, B1, B2, B4 and B8 of the design review) and the
failing case of the SLVT check. None of them is an input of the layout, so
the released design is rebuilt from bda818e as above, and the later commits
of main up to the changes of release 1.1 rebuild the same layout with the
same thread count.
