Reports of speed grade g15
==========================

Speed grade g15 runs clk_dac_a at 666.67 ps (1.5 GHz) instead of 740.74 ps and keeps everything else as released. Its layouts are the lane after the grade's timing ECO and the ECO 2 top after the same ECO, with the RTL of ECO 2 and the bench copy that ``eco/g15/tb.patch`` makes (``runs/g15_bench.rst``). The grade's own reports are make targets in ``flow/g15/reports.mk``, each writing into ``build/g15/reports`` (power into ``build/power/g15``). ``make g15-reports`` runs them all. Each target was run once on its own, as listed below.

The figures below come from the development build's runs, several on layouts from before the grade's final ECO.
The release run of commit 403ed19 remade every one of these reports from a clean checkout on the grade's final
layouts, and its figures, which the README gives, are in ``release_1_4.rst``: there the rate switch passes with
every seed at SS and FF (333.34 ps), flat setup in the full mode at SS is -25.15 ps, and latency is 14 in every lane.

Inputs
------

The routed files were copied with their dates from the development build and were not rebuilt here. Make took them as they stand with ``-o`` for each file below and for ``build/eco2/synth.v``, because the checkout's sources are younger than the copies. The bench copy and the ECO RTL copies were remade from the committed patches before the runs. The development build's bench copy came from an earlier version of the patch (a host stall share of 2% instead of 0), so no run below used it.

.. list-table::
   :header-rows: 1

   * - File
     - sha256 (first 16)
   * - ``build/txrs_lane/results/asap7/txrs_lane/g15/6_final.odb``
     - 5ed4c8dbec622c7b
   * - ``build/txrs_lane/results/asap7/txrs_lane/g15/6_final.v``
     - 6c2613c130fd1ac5
   * - ``build/txrs_lane/results/asap7/txrs_lane/g15/6_final.spef``
     - 8c9740cdc3468cf1
   * - ``build/txrs_top/results/asap7/txrs_top/g15/6_final.odb``
     - 7d72c3b1d29cabe2
   * - ``build/txrs_top/results/asap7/txrs_top/g15/6_final.v``
     - 17aff4f4a3b54ad8
   * - ``build/txrs_top/results/asap7/txrs_top/g15/6_final.spef``
     - 01727b57a2c8ddb4

The lane views (``build/g15/txrs_lane/views``, SS, FF and TT Liberty and the abstract) and the final DEFs (``build/g15/txrs_lane/final.def``, ``build/g15/top/final.def``) came from the same build. Every run had at most 8 threads.

Runs
----

.. list-table::
   :header-rows: 1

   * - Target
     - Commit
     - Wall time
     - Verdict
   * - ``make g15-switch``
     - 0057981
     - 22 min 52 s
     - fails: SS misses the phase rule with each seed (333.33 ps against 333.34 ps), FF passes
   * - ``make g15-flat``
     - 0057981
     - 4 min 52 s
     - fails: full-rate setup at SS -19.75 ps; every clock target met
   * - ``make g15-gate``
     - 0057981
     - 28 s
     - passes
   * - ``make g15-checks``
     - 0057981
     - 21 s
     - passes, with the top's utilization open as listed
   * - ``make g15-equiv``
     - 0057981
     - 39 s
     - passes
   * - ``make g15-latency``
     - 0057981
     - 0 s
     - fails: the grade's sign-off bench log does not exist, so nothing was checked
   * - ``make g15-power``
     - 0057981, verdict at 47c1eb6
     - 5 min 12 s, then 5 s
     - fails: the top's VDD drop in the full mode at TT is 2.01% against its 2% share (estimate)

The power target first ran without a verdict of its own and returned 0 with the miss in its summary. The verdict was then added and the target run again, which redid only the tables. A first switch run at commit 43e41e9 was stopped after five minutes (see Rate switch).

Flat timing
-----------

``make g15-flat`` times the top with its four lane copies read flat, from the grade's constraints (``constraints/txrs_top_g15``), the g15 top's and lane's netlists and SPEFs, setup at SS and hold at FF in every mode. Slacks are in ps.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Session (s)
   * - full
     - SS
     - -19.75
     - -576.30
     - 15.58
     - 98
   * - full
     - FF
     - 132.18
     - 0
     - 3.01
     - 101
   * - reduced
     - SS
     - 70.91
     - 0
     - 15.58
     - 115
   * - reduced
     - FF
     - 203.89
     - 0
     - 3.01
     - 118
   * - shift
     - SS
     - 213.84
     - 0
     - 15.58
     - 73
   * - shift
     - FF
     - 440.33
     - 0
     - 9.05
     - 71

The worst full-rate setup paths at SS end at the output port ``scan_out[2]`` from ``u_loop.u_datapath.step_target[5]`` (-19.75 ps) and at ``u_bank0.take_armed`` (-14.70 ps, the top's own worst after its ECO). All 20 endpoints that ``full_ss/paths.txt`` lists for the clk_dac_a group miss, from -19.75 to -8.23 ps, so more may miss beyond the list. Every session has 4 unconstrained endpoints and 139 drivers without parasitics, as in the release.

.. code-block:: text

   FAIL flat.full_ss.setup: worst slack -19.75 ps
   PASS flat.full_ff.hold: worst slack 3.01 ps

The clock report (``build/g15/reports/flat/clocks.txt``) passes every target:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Lane sinks
     - Lane skew (ps)
     - Insertion (ps)
     - clk_host skew (ps)
   * - full
     - SS
     - 54,978
     - 50.8
     - 539.5
     - 17.2
   * - full
     - FF
     - 54,978
     - 57.1
     - 355.0
     - 9.8
   * - reduced
     - SS
     - 54,978
     - 50.8
     - 553.1
     - 17.2
   * - reduced
     - FF
     - 54,978
     - 57.1
     - 359.0
     - 9.8

Rate switch
-----------

``make g15-switch`` runs ``switch20`` on the g15 top's routed database with the bench copy at ``+period_ns=0.66667``, the grade's lane views for the lane shell, seeds 1 to 3 at SS and FF, and the report and table scripts at ``--period 666.67``. The SDF is written with the released clock and driver files, whose periods do not enter the delays. Each seed has its table, ``build/g15/reports/switch/switch_test_seedN.rst``.

.. list-table::
   :header-rows: 1

   * - Corner
     - Seed
     - Shortest high (ps)
     - Shortest low (ps)
     - Phases under 333.34 ps
     - Lane cycles to aligned output
     - Verdict
   * - SS
     - 1
     - 333.35
     - 333.33
     - 10,649
     - 0
     - SWITCH FAIL
   * - SS
     - 2
     - 333.35
     - 333.33
     - 10,531
     - 0
     - SWITCH FAIL
   * - SS
     - 3
     - 333.35
     - 333.33
     - 11,619
     - 0
     - SWITCH FAIL
   * - FF
     - 1 to 3
     - 333.34
     - 333.34
     - 0
     - 0
     - SWITCH PASS

At SS the clk_dac_a path to the mux output sums to 44.56 ps rising and 44.57 ps falling in the SDF, where ECO 2's summed 44.57 ps on both edges. The clock gate's rise arc (``u_clocks.u_lane_mux.u_gate_a.u_icg``, CLK to GCLK) reads 16.64 ps against ECO 2's 16.65 ps, with the same wire delays into it. The cause of that change below the SDF's 10 fs digits was not traced, and the mux cells themselves were kept out of the grade's ECO. The mux output's low phase is therefore 10 fs shorter than the clock's half period. The bench's half period rounds to 333.34 ps at the run's 10 fs step, so the simulated low phase is 333.33 ps, and at exactly 666.67 ps it would be 333.325 ps against a half period of 333.335 ps. This is a miss of the layout, by 10 fs. At FF both edges sum to 23.74 ps, and the phases equal the bench's half period.

Two scripts of the locked bench round half of 666.67 ps differently: the report takes 333.33 ps and the table demands that the monitor held exactly 333.34 ps. The runs hold every phase to 333.34 ps (``+min_phase_ps=333.34``), the value that both accept.

The first run (commit 43e41e9) printed ``shortest phase allowed at the mux output 370.37 ps`` while the monitor failed phases below 333.34 ps. The locked monitor prints its bound from an initial block that ran before the mux probe's own block read ``+min_phase_ps``, so the table would have refused every run. The runs were stopped, and the grade's runs now use a copy of the monitor that ``eco/g15/switch_monitor.patch`` makes, which reads the plusarg where the bound is printed. The copy is made with ``--fuzz=0``, and a hunk that applies only with an offset stops it (seen with three lines added ahead of the hunk).

Scan flush, four-state and equivalence
--------------------------------------

``make g15-gate`` flushed the g15 lane's 8 chains and the g15 top's 40 chains (with the g15 lane netlist) and ran the four-state check on the ECO 2 RTL and on both g15 netlists:

.. code-block:: text

   SCAN FLUSH PASS: 8 chains
   SCAN FLUSH PASS: 40 chains
   FOURSTATE PASS: 25 registers read

``make g15-equiv`` proved the g15 top's routed netlist equal to the synthesis of ECO 2's RTL (as ``eco2-equiv``, with the released lane view for the boxed lanes, which compares them at their pins) and the g15 lane's routed netlist equal to the lane's synthesis (``lane-equiv``):

.. code-block:: text

   txrs_top: equivalent (exit 0), 11 s wall, 0.6 GB peak
   txrs_lane: equivalent (exit 0), 24 s wall, 1.1 GB peak

Cells and layout
----------------

``make g15-checks`` ran the layout and cell checks on both final DEFs and the shift-exception proof on both routed netlists.

.. list-table::
   :header-rows: 1

   * - Check
     - Lane
     - Top
   * - SLVT share (limit 28%)
     - 27.4% (18,095 of 66,069)
     - 10.6% (4,945 of 46,633)
   * - utilization
     - 73.24% of the core routed (reported, not judged at this stage)
     - 32.8% of the placeable area, OPEN as listed (target 62%)
   * - plain channels (limit 10 um)
     - none
     - widest 5.940 um
   * - scan chains
     - 8, 1,542 and 1,543 flops
     - 40, 6,949 own scan flops
   * - scan_en reaches
     - 12,344 SE pins
     - 6,995 SE pins

Every other layout check passed (outline, keep-out, pins, macros, lane places, routing layers), and so did both shift-exception proofs.

Latency
-------

``make g15-latency`` reads ``build/signoff/txrs_top_g15/bench/run.test=latency.log``. The sign-off command has not run the grade's configuration, so the log does not exist and the target stops:

.. code-block:: text

   g15-latency: no latency log of the grade's sign-off bench (build/signoff/txrs_top_g15/bench/run.test=latency.log), so the sign-off command has not run signoff/txrs_top_g15.toml into build/signoff/txrs_top_g15

Power and IR drop
-----------------

``make g15-power`` runs ``power-zero`` with ``POWER_TOP=g15``, the g15 lane and its views, the grade's constraint folders, the bench copy at ``+period_ns=0.66667`` and no comparison with the sign-off command, which has no figures of the grade. Activity is from zero-delay runs, so glitches are not counted, and the FF figures take TT activity. The FIFO macro has a typical-only view, so every top figure is an estimate. The three runs took 241 s (workload, 5,381 ns recorded), 147 s (reduced) and 171 s (shift, 40 chains).

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Lane (mW)
     - Top with lanes and macros (mW)
     - Lane IR, VDD
     - Top IR, VDD
   * - full
     - TT
     - 92.1
     - 593.9 (estimate)
     - 0.83%
     - 2.01%, MISS (estimate)
   * - full
     - FF
     - 120.7
     - 717.9 (estimate)
     - 0.90%
     - 1.78% (estimate)
   * - reduced
     - TT
     - 68.1
     - 473.7 (estimate)
     - 0.62%
     - 1.81% (estimate)
   * - reduced
     - FF
     - 89.2
     - 565.8 (estimate)
     - 0.67%
     - 1.52% (estimate)
   * - shift
     - TT
     - 12.7
     - 142.3 (estimate)
     - 0.12%
     - 0.84% (estimate)
   * - shift
     - FF
     - 16.5
     - 159.9 (estimate)
     - 0.13%
     - 0.69% (estimate)

The lane in the full mode at TT splits into clock network 9.5 mW, registers 42.2 mW and combinational logic 40.5 mW. Every VSS drop is below its VDD drop. The shares are those of the specification (1% of the supply in the lane, 2% in the top), and the integration notes hold the share to the sign-off command's figure, which does not exist for the grade yet.

.. code-block:: text

   IR txrs_top full tt VDD 14.04 mV 2.01% of 0.70 V, share 2%: MISS

Against the release
-------------------

The release column is release 1.3 (the ECO 2 top and the released lane at the released constraints) from the README. The grade's column is from the runs above.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Grade g15
   * - flat setup at SS, full / reduced
     - +11.55 / +70.75 ps
     - -19.75 / +70.91 ps
   * - flat hold at FF
     - +3.00 ps
     - +3.01 ps
   * - lane skew SS / FF, insertion full / reduced at SS
     - 50.8 / 57.6 ps, 539.8 / 553.3 ps
     - 50.8 / 57.1 ps, 539.5 / 553.1 ps
   * - shortest mux output phase SS / FF
     - 370.37 / 370.37 ps (bound 370.37)
     - 333.33 / 333.34 ps (bound 333.34)
   * - SLVT lane / top
     - 8.0% / 10.4%
     - 27.4% / 10.6%
   * - top utilization, widest channel
     - 32.6%, 5.94 um
     - 32.8%, 5.94 um
   * - power at zero delay, full TT, lane / top
     - 77.1 / 524.1 mW (``power-zero`` on ECO 2)
     - 92.1 / 593.9 mW
   * - top VDD drop at zero delay, full TT
     - 1.93%
     - 2.01%

Changes made for these runs
---------------------------

``flow/flat/timing.tcl`` read ``constraints/txrs_top`` only. The folder is now ``FLAT_CONSTRAINTS`` (default ``txrs_top``), each session writes it into its report, and the slack summary and the clock report fail on a session of another folder (two tests added). Flat sessions made before this change lack the line and are redone by make, since they depend on the script.

``flow/power/power.mk`` took the lane, its views, the constraints and the bench from the release whatever ``POWER_TOP`` named. These are now variables with the released defaults, and ``POWER_ZERO_COMPARE`` leaves out the comparison for a configuration without sign-off figures.

A sub-make does not inherit ``-o``, and ``flat-sessions`` starts one of its own, so ``g15-flat`` makes the session files itself and every sub-make of the grade's targets gets ``-o`` for the routed files and the lane views. Held old, those files never make a session or a switch corner stale, so since 25 December ``g15-flat`` and ``g15-switch`` first remove any session or corner whose recorded input sha256 sums no longer match the files (``inputs.txt``; ``database.txt`` and ``parasitics.txt``). The first run after the grade's top changed removed all six flat sessions, whose summary had still given the earlier top's -27.39 ps. ``g15-handoff``, whose views were also left from an earlier layout (its read-back gave the earlier top's -4.96 ps), now writes its folder anew each time.

Misses, open items and weaknesses
---------------------------------

* The rate switch misses at SS with every seed: low phases of 333.33 ps at the mux output against 333.34 ps, 10 fs short of half a period at the specified clock. FF meets the bound only at equality, so a 10 fs change of either arc at FF would miss too.
* Flat setup misses in the full mode at SS: -19.75 ps at ``scan_out[2]``, -14.70 ps at ``u_bank0.take_armed``, TNS -576.30 ps.
* The top's VDD drop in the full mode at TT is 2.01% against its 2% share, a project estimate from zero-delay activity with the macro's typical-only view. The sign-off command's figure, which the share is held to, was not made.
* The latency check did not run, because the grade's sign-off bench has not run.
* The lane's routed utilization is 73.24% against 70.12% released, from the ECO's added and resized cells. The check reports it and does not judge it after routing.
* The locked monitor prints a bound that ``+min_phase_ps`` does not reach, and the two locked table scripts round half of 666.67 ps apart (333.33 and 333.34 ps). The grade runs the patched copy and holds 333.34 ps.
* ``macros/fakeregfile_128x64.sv`` is a target of both ECO RTL rules, because the ECOs' file lists keep its path, so any rule that needs the macro model remakes ``build/eco1/rtl`` and ``build/eco2/rtl``. Two makes at once can remove a folder the other is reading. The runs here ran the copies first and never two such makes at once. This was found by reading ``make --trace`` and is not changed.
* Power was run at zero delay only (no glitches, no ``power`` with the routed delays), with FF activity from TT and without the sign-off comparison.
* The top's equivalence uses the released lane view for the boxed lanes, which is compared at its pins only.
* The router DRC and overflow reports of the grade's ECO were not checked by these targets (``check_route.py`` was not run), as ``eco2-checks`` does not either.
* ``make g15-reports`` as one command was not run; each target ran on its own.
