Release 1.3.1: release 1.3 from a clean checkout
================================================

Release 1.3.1 is release 1.3's design, the ECO 2 top with the lanes of release 1.0, built and signed off from a
clean checkout in one run. Release 1.3's own run had failed ECO 2's sign-off on a Makefile fault (the netlist that
its configuration names was not built) and passed only in a second run in the same build, and the fix, commit
00f7b7c, had not been built from a clean checkout. The driver of ECO 2's trial routes, which found its cell
places, is now in the repository (``make eco2-trials``, ``runs/eco2.rst``).

Every step ran from ``scripts/release_run.sh``, which clones one commit into a new folder with ``build`` linked to
an empty folder and records each step's start, wall time and exit status. The release run is the third on 24
December 2026 (UTC), of commit 403ed19, which also built the speed grade g15 (release 1.4's run,
``release_1_4.rst``). The two before it are listed under Failures.

.. list-table::
   :header-rows: 1

   * - Command
     - Start
     - Wall time
     - Exit
   * - ``.ci/run`` in a fresh clone, with an empty HOME and only PATH and FLOW_HOME set
     - 19:30:51
     - 1,954 s
     - 0
   * - ``make model-test``
     - 19:30:51
     - 65 s
     - 0
   * - ``make model-pullin``
     - 19:31:56
     - 210 s
     - 0
   * - ``make -k signoff``
     - 19:30:51
     - 14,756 s
     - 2 (below)
   * - ``signoff run signoff/txrs_top_eco2.toml --release -j 4 --out build/release_early/txrs_top_eco2``
     - 21:53:24
     - 4,327 s
     - 0
   * - ``make -k handoff``, beside the driver's three release runs into ``build/release``
     - 23:36:47
     - 1,523 s
     - 2 (the grade's hand-off, ``release_1_4.rst``)

The sign-off runs of ``make -k signoff`` ended at 21:43 (layouts 19:31 to 19:47, the two lanes' configurations to
20:19, the four tops' to 21:43). The release run of ECO 2 was then started by hand, beside the project's reports,
into a folder of its own, so that its verdict came within the session. The driver starts the same run again, into
``build/release``, after ``make -k signoff``, beside ``make -k handoff``.

Verdicts
--------

The four released configurations in ``make -k signoff`` (with ``--record``; ``runs/signoff.csv`` came out with
the same figures as release 1.3), then ECO 2's release run:

.. code-block:: text

   SIGNOFF PASS txrs_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS txrs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS txrs_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS txrs_top_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS txrs_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults

Project reports of the released tops in the same target, as in release 1.3: the 1.0 and ECO 1 tops' rate-switch
runs ``SWITCH FAIL`` at SS and FF (their listed misses, so ``switch-corners`` and ``eco1-switch`` fail the
target); ECO 2's six runs ``SWITCH PASS``; flat timing of the ECO 2 top setup +11.55 ps (full, SS) and hold
+3.00 ps (FF); ``SCAN FLUSH PASS`` on 8 and 40 chains; ``FOURSTATE PASS`` on each top; every equivalence
``EQUIVALENT (exit 0)``; ``fifo_unit: 8 passed``, ``fifo_unit_broken: 24 passed``; ``SEEDS PASS: 220 passed, 0
failed`` on the ECO 1 and ECO 2 RTL and ``199 passed, 11 failed`` on the frozen RTL (the expected misses);
``mutant15 proof: PASS``.

The hand-offs of releases 1.0, 1.1 and 1.3 read back as in release 1.3, the first two with their listed MISS
tables as OPEN lines:

.. code-block:: text

   OPEN switch_test.rst: MISS at SS (shortest high 370.05 ps, low 370.69 ps, 0 lane cycles) and MISS at FF (shortest high 370.25 ps, low 370.49 ps, 0 lane cycles) against 370.37 ps and 200 lane cycles
   HANDOFF PASS: 0 failures          (release 1.0's views, build/handoff)
   OPEN switch_test.rst: MISS at SS (shortest high 370.36 ps, low 370.38 ps, 0 lane cycles) and MISS at FF (shortest high 370.34 ps, low 370.40 ps, 0 lane cycles) against 370.37 ps and 200 lane cycles
   HANDOFF PASS: 0 failures          (release 1.1's views, build/eco1/handoff)
   HANDOFF PASS: 0 failures          (release 1.3's views, build/eco2/handoff)

``make -k handoff`` exited 2 on the grade's hand-off alone. The driver's own release run of ECO 2, into ``build/release``, gave ``SIGNOFF PASS
txrs_top_eco2: 31 passed`` again (4,497 s, exit 0).

Layouts
-------

Every layout of the release came out byte for byte as in release 1.3 (sha256 of ``6_final.odb``, first 16
digits): lane f5f9ad1b9c7ff7ed, the 1.0 top (``eco/``) 322072eee7c21466, the ECO 1 top e3b03f91e910c1ae, and
the ECO 2 top b7bd7399f92a46e1 with SPEF e1bb6b25554652a7. The layouts took 17 minutes of the run, and the
sign-off command most of the rest.

Failures
--------

* The first run of release 1.3.1, of commit a7a3417, started at 14:45:57 on another machine. Its CI step passed
  (exit 0 in 2,503 s), and the lane, the 1.0 top and ECO 2 had printed SIGNOFF PASS when the machine was shut
  down, before the run ended. Its logs went with the machine, so none of its figures are used here.
* The second, of commit f0c0b34 (the driver's first commit) at 18:13:29, stopped its model tests after 1 s with
  ``No module named pytest``: the new machine had no pytest, which ``.ci/run`` installs for CI but the release
  run had not. The run was stopped at 18:14, pytest was installed with pip, and the run started again.
* The third, of the same commit at 18:18:45, failed ECO 1's sign-off on a fault of the Makefile: ``FAIL levels
  ... fail txrs_lane: no run of its own has judged this GDS``. ``make -k signoff`` gave its six configurations to
  one make with two jobs, and make started ECO 1's and the grade lane's runs while the phony prerequisites of the
  lane's and the 1.0 top's targets were still being walked, so ECO 1 was judged before the lane had a run. Its
  other 29 checks passed, and the grade's lane passed (``SIGNOFF PASS txrs_lane_g15: 28 passed``). The run was
  stopped at 19:30. Commit e03b979 runs the two lanes' configurations first and the four tops' after them, and
  the run was repeated from an empty build folder at commit 403ed19, which also holds documentation commits and
  one prerequisite of the grade's switch target.

Not run
-------

* ``signoff run --release`` of the lane, the 1.0 top and the ECO 1 top, whose layouts are byte for byte those
  that passed it in earlier releases.
