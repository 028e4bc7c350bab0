Release 1.4: the speed grade g15 beside release 1.3.1 (not released)
=====================================================================

Release 1.4 was to add the speed grade g15, clk_dac_a at 666.67 ps on the released design, to release 1.3.1. The
run below is the one that gave release 1.3.1 (``release_1_3_1.rst``): commit 403ed19 from a clean checkout with an
empty build folder on 24 December 2026 (UTC), driven by ``scripts/release_run.sh``. **Release 1.4 is not made**,
because the grade's top gives SIGNOFF OPEN, not PASS, and its release run cannot pass with an open item. The
record gives what the run showed.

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
   * - ``make model-pullin`` (plus and minus 100 ppm at 1 and 10 Hz, full and reduced rate)
     - 19:31:56
     - 210 s
     - 0
   * - ``make model-pullin-g15`` (the same at 1.5 GHz with the grade's gains)
     - 19:35:26
     - 249 s
     - 0
   * - ``make -k signoff``
     - 19:30:51
     - 14,756 s
     - 2 (below)
   * - ``signoff run signoff/txrs_lane_g15.toml --release -j 4 --out build/release_early/txrs_lane_g15``
     - 21:53:24
     - 2,832 s
     - 0
   * - ``signoff run signoff/txrs_top_g15.toml --release -j 4 --out build/release_early/txrs_top_g15``
     - 21:53:24
     - 4,093 s
     - 1
   * - ``signoff run signoff/txrs_top_eco2.toml --release -j 4 --out build/release_early/txrs_top_eco2``
     - 21:53:24
     - 4,327 s
     - 0
   * - ``make -k handoff``, beside the driver's three release runs into ``build/release``
     - 23:36:47
     - 1,523 s
     - 2
   * - ``make -k g15-handoff`` again in the same build, with commit 329f10c's ``flow/g15/reports.mk`` (not part of
       the release run)
     - 00:09
     - 360 s
     - 2

The release runs of the three configurations were started by hand beside the project's reports of ``make -k
signoff``, once every sign-off run of that target had ended, into folders of their own, so that their verdicts
came before the session's end. The driver starts the same runs again after ``make -k signoff``, into
``build/release``.

Verdicts
--------

The six configurations in ``make -k signoff`` (lanes first, from 19:47 to 20:19, then the tops to 21:43), then
the three release runs:

.. code-block:: text

   SIGNOFF PASS txrs_lane_g15: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS txrs_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS txrs_top_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS txrs_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF OPEN txrs_top_g15 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS txrs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS txrs_lane_g15: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL txrs_top_g15 (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS txrs_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults

The grade's top fails on one cause, the locked testbench's ``resets`` run at 666.67 ps: ``error run: with no mutant
on, run test=resets of txrs_tb does not pass on the RTL ...: BENCH FAIL 2 lane cycles of DAC output differ from the
reference``, and in the gate simulations ``fail synth/test=resets: fails from seed1, seed2, seed3, ones`` and the
same for ``final``. Coverage and mutants need every bench run to pass. These are the four rows of
``signoff/pending`` under ``txrs_top_g15``, which make the sign-off run OPEN and the release run FAIL. Every other
check passed, among them slack in every mode and corner (setup +2.7 ps in the full mode at SS, hold +2.2 ps at
FF), drc, lvs, ir (1.89%), frozen (the ECO's changes against ECO 2's top), levels and crossings. The grade's lane
passes at setup +9.5 ps and hold +8.6 ps.

Project reports of the grade
----------------------------

From ``make -k signoff`` (``g15-scripts``), on the grade's layouts (sha256 of ``6_final.odb``: lane
b61607c87df0e2e7, top e933c9ad66635571):

* Flat timing of the top with its four lanes: ``FAIL flat.full_ss.setup: worst slack -25.15 ps`` (TNS -58.68 ps,
  at ``scan_out[2]``; the NCO, bank and loop registers to -2.79 ps); full at FF setup +130.48 ps; reduced +70.99
  ps (SS) and +203.79 ps (FF); shift +213.08 ps (SS) and +439.99 ps (FF); hold +15.32 ps (SS) and +2.53 ps (FF,
  full and reduced), +9.05 ps (shift, FF). ``g15_closure.rst`` gives the cause of the scan output's miss.
* Clocks, flat: lane clock skew 50.8 ps (SS) and 57.1 ps (FF), insertion 539.8 ps (full) and 553.4 ps (reduced)
  at SS, over 54,978 sinks; clk_host skew 17.2 ps. Every limit met.
* Rate switch, seeds 1 to 3 at SS and FF: every run ``SWITCH PASS``, shortest high and low phase at the mux output
  333.34 ps near a switch and in steady running, against 333.34 ps, aligned output 0 lane cycles after every
  switch. The mux's arcs (``g15-mux``): 44.57 / 44.57 ps at SS, 23.74 / 23.74 ps at FF.
* Latency on the grade's sign-off bench: ``PASS equal: lane 0 14, lane 1 14, lane 2 14, lane 3 14 lane cycles,
  each from one offset over both rates``.
* ``SCAN FLUSH PASS`` on 8 (lane) and 40 (top) chains, ``FOURSTATE PASS: 25 registers read`` on RTL and netlist,
  both routed netlists ``EQUIVALENT (exit 0)``.
* Cells and layout: SLVT 27.4% (lane, 18,095 of 66,069) and 11.7% (top, 5,520 of 47,078); lane utilization 73.24%
  routed; top utilization 33.0% (OPEN, as released); widest channel 5.94 um.
* Power at zero delay (estimates for the top, whose FIFO macros have a typical view only): lane 92.12 mW (full,
  TT), 68.10 mW (reduced), 12.68 mW (shift); top 594.20, 473.86 and 142.34 mW at TT, 718.27, 565.95 and 160.01 mW
  at FF. IR drop: ``IR txrs_top full tt VDD 14.04 mV 2.01% of 0.70 V, share 2%: MISS``, every other mode, corner
  and rail within its share (lane at most 0.90%, at FF). The sign-off command's ir check, fed at the bumps, read
  1.89% for the top and 0.76% for the lane and passed.
* Seed campaign on the grade's testbench copy: ``SEEDS PASS: 205 passed, 15 failed``, the 15 the listed misses
  (``resets`` with every seed, ``bomax`` with seeds 1, 4, 6, 7 and 9).
* Model: 50 tests passed; pull-in at plus and minus 100 ppm at 1 and 10 Hz locked in every case at both the
  released clocks and at 1.5 GHz.

Not run or not met
------------------

* The grade's top is not signed off: SIGNOFF OPEN, and FAIL in its release run (the ``resets`` cause above,
  design review, section Speed grade g15, findings T5 and T6).
* ``g15-flat`` and ``g15-power`` fail, on the flat miss and the 2.01% drop above; the released tops' listed
  rate-switch misses fail ``switch-corners`` and ``eco1-switch`` as in release 1.3, so ``make -k signoff`` cannot
  exit 0.
* ``make -k signoff`` exited 2 after 4 h 6 min, over the four hours aimed at, on four targets: ``switch-corners``
  and ``eco1-switch`` (the released tops' listed misses), ``g15-flat`` and ``g15-power``. The classes after the
  grade's ECOs, by the flow's own extraction, came out as in ``g15_closure.rst``: ``VIOLATIONS lane_eco: 0
  endpoints``, ``VIOLATIONS top_eco: 157 endpoints``.
* The grade's hand-off. In the release run ``g15-handoff`` waited on ``g15-flat``, whose verdict fails on the flat
  miss, so make wrote none of the grade's views (releases 1.0, 1.1 and 1.3 gave HANDOFF PASS,
  ``release_1_3_1.rst``). Commit 329f10c lets the hand-off's own sub-make time the flat sessions that its clock
  reports need, as the release hand-off does. Run again in the same build with that change, it wrote and read back
  every view (both levels' GDS, LEF, Liberty and SDC of three modes at three corners, netlist, SPEF and database,
  both clock reports, the switch table) and failed on one item:

  .. code-block:: text

     FAIL txrs_top: database_full_ss.log of txrs_top: worst setup -2.79 ps, hold +15.32 ps
     PASS switch_test.rst: PASS at SS (shortest high 333.34 ps, low 333.34 ps, 0 lane cycles) and PASS at FF (shortest high 333.34 ps, low 333.34 ps, 0 lane cycles) against 333.34 ps and 200 lane cycles
     HANDOFF FAIL: 1 failures

  The read-back times the handed-off top with the handed-off SPEF, the flow's extraction, which reads the top 8 to
  11 ps worse than the sign-off command's (+2.7 ps there). The top's timing ECO closed to the sign-off command's
  figure with a margin of 3 ps, not to the flow's extraction, so the views that integration would time give
  -2.79 ps at the NCO's bank gate (``u_nco.u_bank_gate.u_icg/ENA``), the same endpoints as the flat misses other
  than the scan output. Closing it needs the top's ECO again with a margin that covers the flow's extraction,
  then the grade's sign-off and a release run; none was run.
* The driver's own release runs into ``build/release``, beside ``make -k handoff``, gave the same verdicts as the
  runs started by hand: ``txrs_lane_g15`` PASS (29 passed, 2,750 s, exit 0), ``txrs_top_g15`` FAIL (27 passed;
  failed: bench, coverage, mutants, gatesim; 4,239 s, exit 1), ``txrs_top_eco2`` PASS (31 passed, 4,497 s, exit
  0). The driver ended at 00:51:44 with exit 1.
