Testbench at speed grade g15
============================

Speed grade g15 runs the lane clock clk_dac_a at 1.50 GHz (0.66667 ns) and keeps every other clock, the modes, the register map and the RTL of release 1.3 (the top with both ECOs). The released testbench is locked, so the grade's bench is a copy that ``eco/g15/tb.patch`` makes from ``tb/txrs_tb.sv`` (``make g15-tb``, into ``build/g15/tb`` with the list ``build/g15/tb/bench.f``). The patch changes four values, each stimulus or derived from the clock periods, and no check, tolerance or bound. The bench package and the vectors in ``tests/cases`` are used as released.

All runs below are on the ECO 2 RTL, built as two-state binaries, at ``+period_ns=0.66667``. The simulator rounds each half period to its 1 ps precision, so clk_dac_a runs at 0.666 ns and clk_host at 0.714 ns (a separate two-clock bench counted 15,015 and 14,006 rising edges in 10 us).

Released bench at the grade's period
------------------------------------

The released bench holds the host back in 5% of the clk_host cycles, which supplies 0.95 / 0.71428 = 1.33 words/ns. At step 0.9 the lanes read 0.9 / 0.66667 = 1.35 words/ns, so the FIFO drains after the first build-out. Build-outs at BO_DEPTH 64 are then no longer taken, and the runs with the loop closed underflow. ``bomax`` expects the release's depth table: at full rate n = ceil(5 T_host / T_lane) + 4 rises from 9 to 10, so step 0.9 arms a take up to 116 words, not 117. Its top step 2^32 - 1 reads 1.5 words/ns against the host's 1.4 and underflows.

``make g15-bench-unpatched SEEDS_JOBS=6`` (commit 61250d2, 17 s) ran the released bench's ECO 2 binary with seeds 1 to 4. Every run failed with the bench's own verdict, except workload with seed 3, which is expected to pass:

.. code-block:: text

   bosnap seed 1: 34 failures in run bosnap, first: BO_COUNT per trial: got 0x00000001, expected 0x00000002 (t=2367.571 ns)
   buildout seed 1: 15 failures in run buildout, first: after CTRL build-out: update was a normal update, [...] give a reload (t=2367.571 ns)
   loopclose seed 1: 1 failures in run loopclose, first: 7352 lane cycles of DAC output differ from the reference
   rxfreeze seed 1: 1 failures in run rxfreeze, first: 4298 lane cycles of DAC output differ from the reference
   workload seed 1: 2 failures in run workload, first: no zero output after the build-out request at lane cycle 7269
   bomax seed 1: 12 failures in run bomax, first: STATUS.build-out pending still set (t=4135.571 ns)
   SEEDS PASS: 1 passed, 23 failed

Seeds 2 to 4 fail with the same first messages. In loopclose and rxfreeze 2,900 to 8,286 lane cycles of output were wrong. Over seeds 1 to 10, run once with the same binary through ``scripts/bench_seeds.py``, bosnap, buildout, loopclose, rxfreeze and bomax failed with every seed and workload with seeds 1, 2, 4, 6, 8 and 9. workload's lane-side fill at the end of its steady window was 3 to 21 words with seeds 1 to 4, against 115 in the grade's copy.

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
   * - ``bomax``, largest full-rate step
     - 2^32 - 1
     - 0xEEC2_C19D (0.93266)
   * - ``bomax``, MAX_DEPTH at full rate (step 0.9, largest step)
     - 117, 116
     - 116, 116
   * - ``bomax``, reduced rate (largest step 2^32 - 1, step 0.9)
     - 117, 118
     - unchanged

The default period matters beside ``+period_ns`` because the run's first line prints the default (below, under weaknesses).

The stall share must leave the host's supply above the reads at the grade's largest nominal full-rate step, 0.93322, with the loop's largest correction, 2^-13 or 122 ppm: 0.93322 x (1 + 2^-13) / 0.66667 = 1.39999 words/ns, against a full supply of 1 / 0.71428 = 1.40001 words/ns. Any share above 1.2e-5 falls short, so the host never stalls.

The largest full-rate step of ``bomax`` is the one that holds the reads at the host's full supply under the largest correction, T_lane / T_host x (1 - 2^-13). With the nominal periods that is 0.93323, which the grade gives as 0.93322. With the clocks as simulated (0.666 and 0.714 ns) it is 0.93266, and the copy uses that value. At 0.93322 the simulated lanes would read 1.40123 words/ns against 1.40056 supplied. The reduced rate reads at most 1 / 0.92592 = 1.08 words/ns, so its largest step stays 2^32 - 1.

The depth table follows the specification, section Largest depth while running: F_max = 125 - floor(n s), with n = ceil(5 x 0.71428 / 0.66667) + 4 = ceil(5.36) + 4 = 10 at full rate and 8 at reduced rate as before. Ten cycles of the reset step (0xE666_6666) fall 4 x 2^-32 of a word short of 9 words, so they carry 9 times except in one window in about 10^9, and ten cycles of the largest full-rate step carry 9 or 10 times. Both full-rate rows are therefore 116.

The stall share of ``switchpend`` (``slow_host_stalls``), the receive-phase rate, the clk_rx cycles per interval, the capture window and the write window of ``w1c`` are computed from the period variables while the run goes and needed no change. ``switch20`` stretches a clock by up to 926 ps, one clk_dac_b period, which still covers every phase of both clocks.

Seed campaign
-------------

``make bench-seeds-g15 SEEDS_JOBS=6`` on commit 61250d2 ran seed set g15: every directed run with the seeds of set eco2 (bopending 1 to 20, every other run 1 to 10) on the ECO 2 RTL with the copy. It took 1 min 52 s with the binary's build, and 108 s for the 220 runs, the slowest 15.8 s.

.. code-block:: text

   resets           0 of 10   none              1-10 (expected: 1-10)
   bomax            0 of 10   none              1-10 (expected: 1-10)
   220 runs with 6 jobs in 108 s, slowest 15.8 s
   SEEDS PASS: 200 passed, 20 failed

The other 19 runs passed with every seed. workload gave 128 correct samples a lane cycle with a lane-side fill of 115 words at the end of its steady window, and latency 14 lane cycles in every lane.

.. list-table::
   :header-rows: 1

   * - Run
     - Released bench at 0.66667 ns
     - Grade's copy, seeds 1 to 10
   * - bosnap, buildout, loopclose, rxfreeze
     - fail with every seed of 1 to 10
     - pass with every seed
   * - workload
     - fails with 6 seeds of 1 to 10
     - passes with every seed
   * - bomax
     - fails with every seed of 1 to 10
     - fails with every seed (listed miss)
   * - resets
     - fails with every seed of 1 to 6
     - fails with every seed (listed miss)
   * - the other 14 runs
     - not run
     - pass with every seed

Listed misses
-------------

Both misses stay in ``SEEDS_G15_EXPECTED_FAILS`` with their reasons. Neither is mended by the patch, and no check was changed for them.

**resets.** Every seed fails on the same two lane cycles:

.. code-block:: text

   output neither the old stream nor zero after a reset at lane cycle 5942
   output neither the old stream nor zero after a reset at lane cycle 5943
   BENCH FAIL 2 lane cycles of DAC output differ from the reference

The lane reset of the part "lane reset alone" comes at reduced rate. With seed 1 ``rst_dac_n`` falls at 4,699.571 ns, while clk_dac_b is high (it rose at 4,699.118 ns and falls at 4,699.581 ns). The mux's select flops clear at once, clk_dac_b's gate still passes the rest of its high phase, and clk_dac_a rises at 4,699.629 ns, so the lane clock has a low phase of 48 ps. The integration notes, section Resets, describe this cut low phase and note that no simulation covered it. The bench samples on clk_dac_a's falling edges from the moment of the reset, so it never takes the sample of the clk_dac_b edge at 4,699.118 ns. Its next two samples show the old stream one cycle ahead (each holds the value expected one lane cycle later), and the check counts them as neither the old stream nor zero. At 0.74074 ns the same reset falls at another phase of the clocks: the copy passed resets with seeds 1 to 6 at ``+period_ns=0.74074``, and the released bench failed it with seeds 1 to 6 at 0.66667 ns, so the cause is the period and not the patch. Mending the bench's sampler would change its model of the lane clock, which is not stimulus, and moving the reset would hide the short phase. The 48 ps low phase on the lane clock is a finding for the design as well, because no run checks a minimum pulse width there.

**bomax.** Every seed fails on the trial at the largest full-rate step:

.. code-block:: text

   full rate, step 0xe6666666: BO_DEPTH 117 pending for 150 FIFO_FILL reads (largest read 117), then 116 taken
   BENCH FAIL STATUS.build-out pending still set (t=7361.571 ns)
   BENCH FAIL BO_COUNT: got 0x00000002, expected 0x00000003 (t=7373.571 ns)
   full rate, step 0xeec2c19d: BO_DEPTH 117 pending for 150 FIFO_FILL reads (largest read 116), then 116 taken

At this step the host supplies only 0.00017 words/ns more than the lanes read, so host_ready holds it back about once in 6 us, and the fill meets F_max only where such a moment falls on a window of 9 carries. The bench waits 3,000 lane cycles (2.0 us) for the take. A diagnostic copy with that wait raised took BO_DEPTH 116 after 7,646 lane cycles with each of seeds 1 to 6, and the other three trials within 13 to 49 cycles. The bench's last two failures follow from the first: after the wait the bench writes BO_DEPTH 64 back, the pending request is then taken at 64, and the reference, which holds 116, reports the re-seat and the realign word. Two other steps were tried in copies of the patched bench that differ only in that step and were not committed:

* 0.93322 (0xEEE7_8183), the nominal figure, with seeds 1 to 6: the simulated lanes outrun the host, the largest FIFO_FILL read falls to 115, the take is missed as well and 7,862 lane cycles of output differ.
* 0.91945 (0xEB61_476A), 0.02 words/ns below the host's supply, the margin that ``slow_host_stalls`` keeps, with seeds 1 to 10: bomax passed with every seed. ``MAX_DEPTH`` is 116 there too, since ten cycles still carry 9 or 10 times. It leaves the grade's largest step untested, so it is not in the patch.

Checks of the targets
---------------------

Each check that the targets add was seen to fail. ``make g15-tb`` with a copy of the patch whose second hunk header was moved by three lines stopped on ``Hunk #2 succeeded at 253 (offset 3 lines)``, and with a removed line that the bench does not hold on ``Hunk #2 FAILED at 253``. ``make g15-bench-unpatched`` at ``G15_PERIOD=0.74074`` stopped with ``SEEDS FAIL: 24 passed, 0 failed``, every run being an expected failure that passed, and with a run stopped by a 1 s time-out it stopped on ``no verdict of the bench``.

Weaknesses and what was not run
-------------------------------

* The host never stalls in the grade's copy, so host_valid is low only where a run stops the host or where ``switchpend`` slows it.
* ``latency`` writes step 0xFFBE_76C8 (0.999) at full rate for about one interval, above the grade's largest step. The FIFO drains during it but does not underflow, and the run passed with every seed.
* The first line of each run prints the default ``period_dac_a``, not the ``+period_ns`` value, because another initial block reads the plusarg. The released bench at 0.66667 ns printed 0.74074 (loopclose, seed 1: 12,167 lane cycles in 8,126 ns). The latency report of the sign-off bench repeats the period from this line. In the grade's copy the default is the grade's period.
* The depth table holds for 0.66667 ns only, and the step and stall share for clk_host at 0.71428 ns.
* The sign-off command was not run on the grade, as no design description of the grade is in this branch. Its bench holds ``resets``, which fails at this period.
* The four-state mode (``SEEDS_MODE=fourstate``) was not run. Every run here is two-state.
