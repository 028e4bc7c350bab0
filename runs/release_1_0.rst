Release 1.0: lane_14 and top_32 from a clean checkout
=====================================================

Commit 8b1b1d9 was cloned into a fresh folder with ``build`` linked to an empty folder, and the release steps ran
one after the other on 23 December 2026 (UTC), the two release runs side by side at 8 threads each:

.. list-table::
   :header-rows: 1

   * - Command
     - Start
     - Wall time
     - Exit
   * - ``make -k signoff``
     - 04:15:40
     - 4,280 s
     - 0
   * - ``make switch``
     - 05:27:00
     - 382 s
     - 0
   * - ``make handoff``
     - 05:33:22
     - 259 s
     - 0
   * - ``signoff run signoff/txrs_lane.toml --release -j 8 --out build/release/txrs_lane``
     - 05:37:41
     - 1,325 s
     - 0
   * - ``signoff run signoff/txrs_top.toml --release -j 8 --out build/release/txrs_top``
     - 05:37:46
     - 1,986 s
     - 0

``make model-test`` (38 tests, 23 s) and ``make model-pullin`` (plus and minus 100 ppm at 1 and 10 Hz at both
rates, 133 s) ran on the same checkout and passed.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS txrs_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS txrs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS txrs_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS txrs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SWITCH PASS                  (make switch, SS; and the SS and FF runs of make signoff)
   HANDOFF PASS: 0 failures     (make handoff, 53 files and sessions read back)

The first two lines are the sign-off runs of ``make signoff`` with ``--record``, the next two the release runs,
whose ``record`` check compares every figure with ``runs/signoff.csv`` as that run wrote it.

Figures
-------

The routed databases, netlists and SPEF of both levels are byte for byte those of lane_13 and top_31 (release
record of 22 December), so every figure repeats: top setup +28.6 ps and hold +2.2 ps, lane setup +15.6 ps and
hold +9.2 ps (worst over modes and corners); IR drop 1.76% (top, an estimate) and 0.68% (lane); power 519.4 mW
(top with its lanes, full mode at TT, an estimate) and 76.2 mW a lane; die 92,266 and 14,901 um2; mutants 100%
(top) and 96.7% (lane, survivor 15); coverage of the top's bench 97.3% of lines and 96.7% of branches.

The project's own reports of ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Report
     - Result
   * - routed layout and cell checks
     - pass, with the top's utilization open as listed (32.6% of the placeable area); SLVT 8.0% (lane), 10.3% (top)
   * - route check of the top
     - pass, with 1 track of global-route overflow open as listed; 0 router faults
   * - shift-exception proof
     - pass on both routed netlists (12,344 and 6,995 SE pins traced)
   * - flat timing, three modes at SS and FF
     - pass: full setup +11.55 ps SS, hold +3.00 ps FF; reduced setup +70.78 ps SS; shift hold +15.36 ps SS, +8.99 ps FF
   * - clock reports
     - pass: lane skew 50.8 ps (SS) and 57.6 ps (FF), insertion 532.4 ps full and 544.3 ps reduced at SS; clk_host skew 17.2 ps
   * - scan flush
     - pass: 8 lane chains, 40 top chains
   * - four-state reset check
     - pass on the RTL and on the netlist, 25 registers read
   * - rate-switch simulation, SS and FF
     - pass: shortest phase 371 ps at the mux output in steady running and near each of 20 switches, aligned output 0 cycles after each
   * - latency
     - pass: 14 lane cycles in every lane at both rates

The hand-off read-back timed each database in every mode at every corner from the hand-off SDC and SPEF: worst
hold +3.00 ps (top, full and reduced at FF) and +8.99 ps (lane, FF), worst setup +16.64 ps (top, full at SS) and
+11.55 ps (lane, full at SS); no signal pin of either LEF lies under an obstruction of its own layer.

.. code-block:: text

   PASS txrs_top/txrs_top.lef: macro txrs_top, 371.844 x 248.130 um, 2257 signal pins, read in 9 sessions, none under an obstruction of its own layer
   PASS txrs_top/txrs_top.gds: top cell txrs_top, 371.844 x 248.130 um, 4 copies of txrs_lane merged, 16 of fakeregfile_128x64 as an empty cell (the kit has no layout for it)
   PASS txrs_top/txrs_top_full_ff.sdc: 5 clocks, timed on the database with txrs_top_ff.spef: worst setup +178.73 ps, hold +3.00 ps
   PASS txrs_top/txrs_top_shift_ff.sdc: 7 clocks, timed on the database with txrs_top_ff.spef: worst setup +508.89 ps, hold +10.02 ps
   PASS txrs_top/txrs_top.odb: block txrs_top, 120481 instances, 49741 nets, read in 9 sessions
   HANDOFF PASS: 0 failures

Before the hand-off SDC was resolved at each corner, the shift-mode file resolved at SS read back with hold
-10.9 ps at FF on the DAC outputs (reference pin ``u_bank1.u_ram2.u_macro/rclk``), and the top's grown abstract
covered 2,255 of its 2,257 signal pins; both were fixed ahead of this release (commit 59db935).

Not run or open
---------------

Open items are those of ``signoff/pending``: the top's utilization, 1 track of overflow in the top, and the
directed bench run ``bopending`` (not part of the sign-off bench, last run with seeds 1 to 10 before this
release, failing with seed 4). No chip-level route to the hand-off LEF was run. Power was computed in the full
mode only.
