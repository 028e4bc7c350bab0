Testbench at speed grade g15
============================

Speed grade g15 runs the lane clock clk_dac_a at 1.50 GHz (0.66667 ns) and keeps every other clock, the modes, the register map and the RTL of release 1.3 (the top with both ECOs). The released testbench is locked, so the grade's bench is a copy that ``eco/g15/tb.patch`` makes from ``tb/txrs_tb.sv`` (``make g15-tb``, into ``build/g15/tb`` with the list ``build/g15/tb/bench.f``). The patch changes stimulus and values derived from the clock periods, and no check, tolerance, wait or bound. The bench package and the vectors in ``tests/cases`` are used as released.

All runs below are on the ECO 2 RTL, built as two-state binaries, at ``+period_ns=0.66667`` unless stated. The simulator rounds each half period to its 1 ps precision, so clk_dac_a runs at 0.666 ns and clk_host at 0.714 ns.

This is the second version of the patch. The first (commit cb74f6e) removed the host's stalls, which also removed the only source of seed-dependent timing. The output of every run but four was the same for every seed, and bopending and merged took their pending build-out in one NCO cycle each (2980 and 2100). The second version draws the phase of clk_host and a short hold at each start of the host from the seed, pins the two listed misses to their failure lines, derives the zero stall share from bopending's wait, and corrects the cause given for the resets miss.

Changes of the copy
-------------------

.. list-table::
   :header-rows: 1

   * - Value
     - Release
     - Grade g15
   * - default of ``period_dac_a``
     - 0.74074 ns
     - 0.66667 ns
   * - host stall share (``host_stall_percent``)
     - 5%
     - 0
   * - phase of clk_host after its 287 ps start
     - 0
     - drawn from the seed, 0 to 0.714 ns
   * - hold at each start of the host (``host_start``)
     - none
     - drawn from the seed, 0 to 15 clk_host cycles
   * - ``bomax``, largest full-rate step
     - 2^32 - 1
     - 0xEEC2_C19D (0.93266)
   * - ``bomax``, MAX_DEPTH at full rate (step 0.9, largest step)
     - 117, 116
     - 116, 116
   * - ``bomax``, reduced rate (largest step 2^32 - 1, step 0.9)
     - 117, 118
     - unchanged

The default period matters beside ``+period_ns`` because the run's first line prints the default (below, under weaknesses). The hold is applied where bring-up starts the host and where underflow, merged and bopending resume it. The later starts of w1c, switchpend and ahb are placed by those runs at times of their own and are left as released.

**Stall share.** bopending requests a build-out with an empty FIFO and waits 3,000 lane cycles (1,998 ns) for the take at BO_DEPTH 64, so the host must outrun the reads at step 0.9 by 64 / 1,998 = 0.032 words/ns. The lanes read 0.9 / 0.666 = 1.351 words/ns and the host supplies (1 - p) / 0.714 = (1 - p) x 1.401 words/ns at a stall share p, so p may be at most 1.2%. Copies of the grade's bench that differ only in the share (not committed) were run through ``scripts/bench_seeds.py``:

.. list-table::
   :header-rows: 1

   * - Stall share
     - bopending, seeds 1 to 40
     - merged, seeds 1 to 20
     - underflow, seeds 1 to 20
   * - 1%
     - fails with seeds 7 and 21
     - passes
     - passes
   * - 2%
     - fails with every seed
     - fails with 16 seeds
     - fails with seeds 6 and 9

Each bopending failure was ``STATUS.build-out pending still set``. buildout and workload passed with seeds 1 to 10 at both shares. The copy therefore keeps no stalls, which leaves a surplus of 1.401 - 1.351 = 0.049 words/ns at step 0.9.

**Phase and hold.** Without stalls the host writes on every clk_host edge while host_ready is high. Once the FIFO has run empty, the fill then follows one course, set by the edges of clk_host and clk_dac_a and by the NCO's carries, and a later start of the host only joins that course later. A diagnostic copy that set the hold of bopending's resume by plusarg took at NCO cycle 2980 with each hold tried from 0 to 15 cycles (0, 3, 5, 6, 9, 10, 12 and 15), at 3020 with 30 and at 3050 with 60. The phase of clk_host moves the course itself: the same copy with clk_host shifted by 0 to 700 ps in steps of 50 ps took at 2960, 2970, 2980 or 2990. The copy therefore draws the phase over one whole clk_host period. The hold covers the runs where the FIFO still holds words when the host starts, and the length of the underflow in underflow. The clk_host edges slip by 0.048 ns a cycle against clk_dac_a, so 14 cycles pass every phase of it, and 16 cycles span 17 lane cycles, more than the 10 of the carry pattern at step 0.9. The hold costs at most 15 words and no supply rate. In merged the pending build-out was taken at most 1,662 lane cycles after the request, and in bopending about 1,900 after the host resumed, both within the bench's 3,000.

**Largest full-rate step.** The step that holds the reads at the host's full supply under the loop's largest correction (2^-13) is T_lane / T_host x (1 - 2^-13). With the nominal periods that is 0.93323, which the plan gives as 0.93322. With the clocks as simulated (0.666 and 0.714 ns) it is 0.93266, and the copy keeps that value: at 0.93322 the simulated lanes would read 1.40123 words/ns against 1.40056 supplied. The reduced rate reads at most 1 / 0.92592 = 1.08 words/ns, so its largest step stays 2^32 - 1.

**Depth table.** The specification, section Largest depth while running, gives F_max = 125 - floor(n s), with n = ceil(5 x 0.71428 / 0.66667) + 4 = ceil(5.36) + 4 = 10 at full rate and 8 at reduced rate as before. Both full-rate rows are 116. Ten cycles of the reset step (0xE666_6666) carry 9 times, except in a window of 4 x 2^-32 of the phase. Ten cycles of the largest full-rate step carry 9 times at 67% of the phases and 10 times at the rest.

The stall share of ``switchpend`` (``slow_host_stalls``), the receive-phase rate, the clk_rx cycles per interval, the capture window and the write window of ``w1c`` are computed from the period variables while the run goes and needed no change. ``switch20`` stretches a clock by up to 926 ps, one clk_dac_b period, which still covers every phase of both clocks.

Released bench at the grade's period
------------------------------------

The released bench holds the host back in 5% of the clk_host cycles, which supplies 0.95 / 0.71428 = 1.33 words/ns against reads of 0.9 / 0.66667 = 1.35 words/ns at step 0.9, so the FIFO drains after the first build-out. ``make g15-bench-unpatched SEEDS_JOBS=4`` at commit d768c29 (30 s) ran the released bench's ECO 2 binary with seeds 1 to 4. Every run failed with the bench's own verdict, except workload with seed 3, which is expected to pass:

.. code-block:: text

   bosnap seed 1: 34 failures in run bosnap, first: BO_COUNT per trial: got 0x00000001, expected 0x00000002 (t=2367.571 ns)
   buildout seed 1: 15 failures in run buildout, first: after CTRL build-out: update was a normal update, [...] give a reload (t=2367.571 ns)
   loopclose seed 1: 1 failures in run loopclose, first: 7352 lane cycles of DAC output differ from the reference
   rxfreeze seed 1: 1 failures in run rxfreeze, first: 4298 lane cycles of DAC output differ from the reference
   workload seed 1: 2 failures in run workload, first: no zero output after the build-out request at lane cycle 7269
   bomax seed 1: 12 failures in run bomax, first: STATUS.build-out pending still set (t=4135.571 ns)
   SEEDS PASS: 1 passed, 23 failed

Seeds 2 to 4 fail with the same first messages, and in loopclose and rxfreeze 2,900 to 8,286 lane cycles of output were wrong. ``bomax`` also expects the release's depth table, and its top step 2^32 - 1 reads 1.5 words/ns against the host's 1.4.

Seed campaign
-------------

``make bench-seeds-g15 SEEDS_JOBS=4`` at commit d768c29 ran seed set g15: every directed run with the seeds of set eco2 (bopending 1 to 20, every other run 1 to 10) on the ECO 2 RTL with the copy, in 176 s for the 220 runs (slowest 14.3 s). After the runs it checks every listed seed against its failure lines and the variety of the takes:

.. code-block:: text

   resets           0 of 10   none              1-10 (expected: 1-10)
   bomax            5 of 10   2-3, 5, 8, 10     1, 4, 6-7, 9 (expected: 1, 4, 6-7, 9)
   220 runs with 4 jobs in 176 s, slowest 14.3 s
   SEEDS PASS: 205 passed, 15 failed
   resets seed 1: the listed failure
   [...]
   bomax seed 9: the listed failure
   bopending: 20 takes over 20 seeds in 5 NCO cycles (2970 2980 2990 3000 3010)
   merged: 10 takes over 10 seeds in 10 NCO cycles (2060 2100 2140 2180 2190 2350 2360 2400 2460 2470)

The other 19 runs passed with every seed. workload gave 128 correct samples a lane cycle with a lane-side fill of 115 or 116 words at the end of its steady window, and switchpend a latency of 14 lane cycles in every lane. ``make g15-check`` at commit 980460c, which only rewords a message of the variety check, passed on the same logs. ``make bench-seeds-g15 SEEDS_MODE=fourstate SEEDS_JOBS=4`` at commit 980460c ran the same 220 runs in four states in 106 s and gave the same verdicts, the same listed failures and the same take cycles.

The variety was compared with the released bench at its own period (``make bench-seeds-eco2 SEEDS_JOBS=4``, 220 runs, all passed) and with version 1 of the copy (the patch of commit cb74f6e, built beside the project and run with the same runs and seeds through ``scripts/bench_seeds.py``). A run counts as varying when its log, the first line left out, differs between its seeds.

.. list-table::
   :header-rows: 1

   * - Figure
     - Released bench, 0.74074 ns
     - Version 1, 0.66667 ns
     - Version 2, 0.66667 ns
   * - bopending, NCO cycles of the take over seeds 1 to 20
     - 17
     - 1
     - 5
   * - merged, NCO cycles of the take over seeds 1 to 10
     - 8
     - 1
     - 10
   * - runs of 21 whose output varies with the seed
     - 17
     - 4
     - 20

bopending varies less than in the release, because its fill starts from an empty FIFO and then depends on the clk_host phase alone. loop is the only run whose output is the same with every seed.

.. list-table::
   :header-rows: 1

   * - Run
     - Released bench at 0.66667 ns
     - Version 2, seeds 1 to 10
   * - bosnap, buildout, loopclose, rxfreeze
     - fail with every seed of 1 to 4
     - pass with every seed
   * - workload
     - fails with seeds 1, 2 and 4
     - passes with every seed
   * - bomax
     - fails with every seed of 1 to 4
     - fails with seeds 1, 4, 6, 7 and 9 (listed miss)
   * - resets
     - not run here
     - fails with every seed (listed miss)
   * - the other 14 runs
     - not run here
     - pass with every seed

Listed misses
-------------

Both misses stay in ``SEEDS_G15_EXPECTED_FAILS``. Each listed seed must end with exactly the failure lines of its run, ``G15_MISS_resets`` or ``G15_MISS_bomax`` in ``tools/g15_bench.mk``, so another failure, a time-out or a crash fails the campaign. Neither miss is mended by the patch, and no check was changed for them.

**resets.** Every seed fails on the same two lane cycles:

.. code-block:: text

   output neither the old stream nor zero after a reset at lane cycle 5942
   output neither the old stream nor zero after a reset at lane cycle 5943
   BENCH FAIL 2 lane cycles of DAC output differ from the reference
   BENCH FAIL 1 failures in run resets

The lane reset of the part "lane reset alone" comes at reduced rate. ``rst_dac_n`` falls at 4,699.571 ns while clk_dac_b is high (it rose at 4,699.118 ns and falls at 4,699.581 ns). ``pulse_lane_reset`` switches the bench to sampling on clk_dac_a at once, so the bench drops the sample that it would have taken on clk_dac_b's fall at 4,699.581 ns. The lane still delivers that cycle, and the next two samples read as neither the old stream nor zero. The lane clock's low phase is cut to 48 ps there (clk_dac_a rises at 4,699.629 ns), but that is not the cause: at 0.74074 ns the reset falls at 4,937.571 ns, 8 ps after clk_dac_b's fall at 4,937.563 ns, the lane clock's low phase is cut to 87 ps, and the copy passes resets. A diagnostic copy (not committed) that lets the bench take that last clk_dac_b fall before it samples on clk_dac_a passed resets with seeds 1 to 3 at 0.66667 ns. That change alters the bench's model of the lane clock, which is not stimulus, so it is not in the patch, and the fault is listed below as a weakness of the locked bench. The trace times above are from seed 1, and the failure lines are the same with every seed.

**bomax.** The trial at the largest full-rate step fails with five seeds:

.. code-block:: text

   BENCH FAIL STATUS.build-out pending still set (t=7361.571 ns)
   BENCH FAIL BO_COUNT: got 0x00000002, expected 0x00000003 (t=7373.571 ns)
   BENCH FAIL re-seat at host word 10112, outside the written pointer minus BO_DEPTH (10059 to 10061)
   BENCH FAIL 3 failures in run bomax

Seed 7 also fails with ``realign word read by carry 10142, not by the one after the take at carry 10133`` (4 failures). At this step the host outruns the reads by 0.00017 words/ns, so whether the fill reaches 116 within the bench's 3,000 lane cycles depends on the clk_host phase. After the wait the bench writes BO_DEPTH 64 back, the pending request is taken at 64, and the reference, which holds 116, reports the re-seat (and with seed 7 the realign word). The host words in those lines differ between seeds, and the post-check matches them as numbers.

.. list-table::
   :header-rows: 1

   * - Seed
     - Largest FIFO_FILL read at BO_DEPTH 117
     - Take at BO_DEPTH 116, lane cycles after its write
   * - 1, 9
     - 117
     - none within the wait
   * - 4, 6
     - 116
     - none within the wait
   * - 7
     - 115
     - none within the wait
   * - 3, 8
     - 117
     - 15
   * - 5
     - 116
     - 15
   * - 10
     - 116
     - 386
   * - 2
     - 116
     - 980

The top-step row of the grade's depth table is therefore not verified by simulation. Five seeds miss the take at 116, and of the five that pass, only seeds 3 and 8 read a fill of 117 while 117 was pending, so only they tested that 117 is not taken. The three other trials passed with every seed. In version 1, with one clk_host phase, a diagnostic copy with the wait raised took at 116 only after 7,646 lane cycles, which overflows the bench's store of samples. Two other top steps were tried in version 1 and not kept: 0.93322, where the simulated lanes outrun the host, and 0.91945, which passed with every seed but leaves the grade's largest step untested.

Checks of the targets
---------------------

Each check that the targets add was seen to fail:

* ``make g15-tb`` with a copy of the patch whose third hunk header was moved by three lines stopped on ``Hunk #3 succeeded at 257 (offset -3 lines)``. In version 1 a removed line that the bench does not hold stopped it on ``Hunk #2 FAILED at 253``.
* ``make g15-check G15_LOGS=...`` on version 1's campaign logs passed both misses and failed on the variety, ``bopending: 20 takes over 20 seeds in 1 NCO cycles (2980)`` and ``merged: 10 takes over 10 seeds in 1 NCO cycles (2100)``, each followed by ``the seeds do not move the take``.
* On the logs of ``g15-bench-unpatched`` it failed on ``resets seed 1: no log`` and on ``bomax seed 1: not the listed failure``, whose lines begin with ``STATUS.build-out pending still set (t=4135.571 ns)``.
* On the logs of the released bench at 0.74074 ns, where both runs pass, it failed on ``not the listed failure`` with no failure lines.
* On logs of resets, bomax, bopending and merged stopped by a 1 s time-out it failed on every listed seed and on ``bopending: a take in 12 of 20 logs``.
* ``make g15-bench-unpatched`` at ``G15_PERIOD=0.74074`` stopped with ``SEEDS FAIL: 24 passed, 0 failed`` in version 1, and with a run stopped by a 1 s time-out on ``no verdict of the bench``. That target is unchanged.

Weaknesses and what was not run
-------------------------------

* The locked bench's sampler drops the last clk_dac_b sample when ``rst_dac_n`` falls in a high phase of clk_dac_b at reduced rate, because ``pulse_lane_reset`` selects clk_dac_a sampling at once. It fails resets at this period and would fail any run whose lane reset falls there.
* No run checks a minimum pulse width on the lane clock, which the lane reset cuts to 48 ps at this period and to 87 ps at release.
* The top-step row of the depth table is not verified by simulation (above).
* The host never stalls in the grade's copy, so host_valid is low only in the holds, where a run stops the host, and where ``switchpend`` slows it. The seeds vary the timing only through the clk_host phase and the holds, and bopending takes in 5 NCO cycles over 20 seeds against 17 in the release.
* ``latency`` writes step 0xFFBE_76C8 (0.999) at full rate for about one interval, above the grade's largest step. The FIFO drains during it but does not underflow, and the run passed with every seed.
* The first line of each run prints the default ``period_dac_a``, not the ``+period_ns`` value, because another initial block reads the plusarg. The latency report of the sign-off bench repeats the period from this line. In the grade's copy the default is the grade's period.
* The depth table holds for 0.66667 ns only, and the step and stall share for clk_host at 0.71428 ns.
* The sign-off command was not run on the grade. Its bench holds ``resets``, which fails at this period.
