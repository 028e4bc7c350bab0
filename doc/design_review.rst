Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan, and a second time by reading the plan against the requirements. Each row is a case that failed on the plan as first written, with the fix that the specification now carries. The last table gives the test or run that covers each row and its result in release 1.0. Severity is high where the case breaks a target or the function, and medium where it needs a rare event or corrupts state only in a corner.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 46

   * - ID
     - Failing case
     - Severity
     - Fix
   * - R1
     - Latency measured to the first use of a word ranges from 14 to 17 cycles with step and phase (step 0.5 at offset 0 gives 17), so it exceeds 16 and differs between rates.
     - high
     - Latency is counted to the launch of the outputs computed in the cycle whose window first holds the word, a fixed 14. The wait of 0 to 3 cycles in the window is resampling delay set by the NCO phase.
   * - R2
     - The 16.16 phase error wraps at plus or minus 32,768 samples, while pulling in 100 ppm at 1 Hz needs about 500,000 samples of error, so the loop slips cycles and the lock detector can assert falsely.
     - high
     - Each update adds the signed change of the wrapped difference to a 48-bit error, which the filter and the lock detector use.
   * - R3
     - A reset of one domain alone corrupts configuration: an AHB reset returns the rate to full mid-traffic, a clk_rx reset after an odd number of switches fakes a toggle, a lane reset at matching toggle parity loses an update, and no reset reaches clk_ahb, so ERROR cannot be answered.
     - high
     - Configuration lives in the domain that it controls and changes only by writes or that domain's reset. Both ends of each toggle handshake reset together. Every reset is synchronized into clk_ahb. A clk_rx reset freezes the loop and reloads the offset at the first snapshot after it.
   * - R4
     - A snapshot taken just before ``rx_ref_switch``, whose acknowledge resolves after the switch toggle, reloads the offset from the pre-switch phase, so the next update sees the whole jump as error.
     - medium
     - A switch count is captured in the same clk_rx register as ``rx_phase``, and the offset is reloaded from the first snapshot whose count changed.
   * - R5
     - ``host_ready`` as a synchronous-reset register can still accept a word at the first clk_host edge after a reset asserts, while the write pointer clears.
     - medium
     - ``host_ready`` is forced low asynchronously by the host reset, and lowered through a synchronizer by the lane reset one edge before the write pointer clears (see S3).
   * - R6
     - A shift mode with scan_clk alone leaves the glitch-free mux's flops unclocked, so every shift-mode timing run fails on unconstrained endpoints.
     - medium
     - The shift mode defines both DAC clocks too, and the limits give them the shift mode.
   * - R7
     - At about 3.4 W/mm2, one feed point per bump on a 50 um pitch gives about 5% drop, beyond the top's 2% share.
     - high
     - Each bump feeds over its 16 um pad footprint, M8 and M9 carry only power in wide dense straps, and no feed point lies in the keep-out.
   * - R8
     - Over the macros only M6 runs horizontally, while a cut through bank 2 must carry about 610 to 660 nets, so the band overflows.
     - high
     - A 6 um horizontal routing channel runs between the band and the lanes, the loop and lane-side registers sit beside the NCO, and the west end reaches the middle by narrow handshake buses.
   * - R9
     - With ``clk_lane`` on the lane's north edge the route to lane 0's output registers is about 660 um, and an LVT tree reaches about 662 ps at SS with derate, over the 650 ps limit.
     - medium
     - ``clk_lane`` is at the centre of each lane's south edge, the trunk runs along the strip below the lanes, and tree cells may be SLVT.
   * - R10
     - M8 and M9 ran over the whole die, across the keep-out, where no routing is allowed.
     - high
     - The keep-out is blocked on every layer, the grid included.
   * - R11
     - Carry copies beside the banks put about 110 um of wire into the single-cycle accumulator loop, leaving about 50 ps of slack at RVT.
     - medium
     - The copies sit beside the accumulator, and the wire to each bank is in the next cycle.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 46

   * - ID
     - Failing case
     - Severity
     - Fix
   * - S1
     - With the loop open after a lane reset, every update still adds to the error. Closing it a second later at 10 Hz starts from about 1.9 million samples, the correction sits at the clamp for most of a second, and the integrator winds up and overshoots.
     - high
     - While the loop is open every snapshot is a reload and the integrator is held at zero. The integrator does not move further into the clamp.
   * - S2
     - A snapshot requested before a commanded build-out and acknowledged after it reloads the offset from the old word count, and the next update sees a jump of thousands of samples.
     - high
     - A snapshot whose request came before a re-seat is discarded, and the next one reloads.
   * - S3
     - ``host_ready`` gated combinationally by the asynchronous lane reset falls inside the transmit DSP's setup window, which is never reset in that case, so the DSP's state can be corrupted.
     - high
     - ``host_ready`` comes from a clk_host flop. The lane reset reaches it through a two-flop synchronizer, and the write pointer clears one edge after ``host_ready`` is low.
   * - S4
     - An AHB reset during a register write clears the request's address and data flops while the lane captures them, so a mixed value or the wrong register can be written.
     - medium
     - The handshake's address, data and direction flops have no reset.
   * - S5
     - An access during the AHB slave's own reset is answered OKAY and lost, or its address phase completes during reset and is forgotten.
     - medium
     - ``ahb_hreadyout`` is low in reset, and a selected address phase is recorded in a flag that the reset does not clear and is answered with ERROR after release.

The readers found these parts sound: the 66-sample window covers every tap for offsets 0 to 31 and steps 0.5 to just under 1, the index rule is exact with seven-bit truncation across cycle boundaries and step updates, at most one word is consumed a cycle and the advance (16 to 32) fits six bits, the throughput is 128 samples a cycle, the port budgets leave margin, and the pin counts fit every edge.

Review of ECO 1
---------------

ECO 1 takes a pending build-out at a lane-side fill of BO_DEPTH while running (specification, sections Read pipeline and pointer crossing, Phase build-out and RTL freeze). The change and the specification's new text were read by one reader who had no part in them, with the requirements, the patched RTL, the reference model and the top testbench's reference, and each case below was worked through cycle by cycle. The reader's own short simulations of the FIFO control are not part of the project's benches, and each row names the project's test that covers it, where there is one.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 46

   * - ID
     - Case and finding
     - Severity
     - Fix, and the test or run that covers it
   * - E1
     - A take at exactly BO_DEPTH while running, with the host stream matched to the reads. Sound: the take carry reads the word at the old pointer, the re-seat lands on that same word, and it is read again with the realign marker, so the crossing copy never passes the read pointer. The frozen RTL never arms on this stimulus.
     - high
     - The patch itself. Unit testbench case 1 (fails on the frozen RTL and on the broken copy ``depth_plus_one``), top bench run ``bopending`` with seeds 1 to 20 on the ECO RTL.
   * - E2
     - A re-seat that moves the pointer forward by many words. Sound, but the specification did not say that the host-side fill counts the skipped words until the crossing copy has caught up, at 1 - s words a cycle.
     - medium
     - Specification, section Read pipeline and pointer crossing, now states it, and the FIFO table names the copy. Unit testbench case 6b and the per-cycle checks ``copy_behind_read``, ``copy_behind_write`` and ``host_fill``.
   * - E3
     - A take in a carry that would underflow. Sound: a take needs a fill of at least BO_DEPTH, which is at least 4, so no carry both takes and underflows.
     - medium
     - Specification states it. Unit testbench case 3 (an underflow while a build-out is pending) and the check ``word_read``.
   * - E4
     - A host or lane reset in the cycles around a take. The pointers are sound, but a take in the lane cycle in which a host reset arrives still counts in BO_COUNT and clears the NCO word count, and a reset of the read side clears the crossing copy in one step, several Gray bits at once.
     - medium
     - Specification, sections Phase build-out and Read pipeline and pointer crossing, now state both; the host side is held in reset by then. Unit testbench cases 6c and 6d reset the lane and host sides between takes, and cases 7a to 7d assert a lane reset and a host reset in the take's own cycle and in the cycle before it, with a CTRL request, a carry and a host word in the first cycle after (checks ``c7_take``, ``c7_count``, ``c7_clear``, ``c7_access`` and ``c7_reseat``); all pass on the ECO RTL with seeds 1 to 1000.
   * - E5
     - A rate switch while a take is pending. Sound: the decision is registered from one lane edge to the next, so a longer or paused lane cycle only delays it.
     - low
     - None needed. Top bench runs ``rateswitch`` and ``switch20`` pass on the ECO RTL with seeds 1 to 10, and run ``switchpend`` switches the rate each way with a build-out pending and takes it on the new clock, with no lane cycle lost, the output aligned and a latency of 14 cycles in every stretch between re-seats (seeds 1 to 10). The take falls about 90 to 400 lane cycles after the switch, never inside the mux's hand-over.
   * - E6
     - The carry-to-read-enable path of the sixteen macros. Not touched: the read enable is still the bank's carry copy and its own readable bit. Only the take bit's logic changes, which loses a comparator and a multiplexer.
     - medium
     - Slack of both paths before and after, in the ECO's run record.
   * - E7
     - A BO_DEPTH near its maximum of 120 is never reached while running: with the host writing at its limit, the fill settles at 116 to 118 words at steps of 0.9 and 0.99 in the review's simulation, older than the ECO (the frozen RTL needs one word more).
     - medium
     - Not changed in ECO 1. The specification, section Phase build-out, derives the limit as 125 - floor(n s) with n = 9 at full rate and 8 at reduced rate: 117 at steps of 0.9 and 0.99 and 116 at the largest step at full rate, one more at reduced rate. The review's upper figure of 118 is one word above that bound, and only the fill before the carry's own read reaches it. Top bench run ``bomax`` takes each of 117, 116, 117 and 118 and leaves one more pending (seeds 1 to 10), and the interface, section BO_DEPTH, states what software may write. The unit testbench shows it with ``+depth=116`` (case 6b cannot build the fill).
   * - E8
     - The NCO's word count drops its own carry in the cycle of a take, and the specification did not name the boundary at which it clears. Older than the ECO.
     - low
     - Specification, section NCO, now names it. Top bench run ``bocarry`` checks NCO_SNAP, E, I, Q and STEP_EFF after six build-outs against the bench's replay of the NCO and loop, which reproduces the model's vectors, and fails on a copy of the RTL whose count keeps that carry (``make bocarry-broken``). Each of E, I, Q and STEP_EFF fails on its own broken copy, and run ``bocarry_reduced`` repeats the run at reduced rate with takes within 4 lane cycles of a snapshot (``make bench-bocarry``).
   * - E9
     - The reference model read the realign word at the take carry itself, where the specification, the RTL and the top testbench read it at the next carry.
     - low
     - Model corrected; model tests ``test_underflow_passes_zero_word_and_holds_pointer`` and ``test_buildout_reseats_at_first_carry_with_depth``.
   * - E10
     - Text in several documents said that a re-seat onto the word that the take carry reads would send the host's copy round the whole pointer range. It cannot: at a take the read pointer goes straight to the re-seat address, which is at or after that word.
     - low
     - Documents corrected.

A second reading of the same change, with a testbench of the FIFO control, one bank, the host ingress and the macro model (40 seeds of 300,000 lane cycles, 30,767 takes, 2,207 of them at exactly BO_DEPTH, with lane-clock pauses and rate changes), found no fault that the ECO brings in and left these open, all of low severity: the reference model's loop (``model/loop.py``) counts the NCO carry of the cycle after a take, where the RTL and the specification drop it, so NCO_SNAP after a build-out differs from the model by one word whenever the NCO carries right after the take (the loop reloads and is unaffected), which the model has since corrected; no project bench places a reset in the take's own cycle or a BO_DEPTH write between the arming and the take; and the masking of the crossing copy's multi-bit step at a lane reset was not stated, which the specification now does. That reading's testbench is not part of the project.

The reader also found the patch's comments against the team's style, and the specification's phrase "that write pointer or a later one" looser than the RTL, which uses the same one; both were corrected.

The FIFO control's unit testbench now places the cases that the second reading found on no project bench: a reset in the take's own cycle (cases 7a to 7d) and a BO_DEPTH write between the arming and the take (case 8, checks ``c8_reseat`` and ``c8_arm``), both passing on the ECO RTL with seeds 1 to 1000.

Speed grade g15
---------------

The speed grade's section of the plan was read once, before any work on it, by one reader who had only the
requirements, the plan and the released project. Each finding below was checked against the released files and
fixed in the plan; the specification carries the fixes in section Speed grade g15. The last column names the run
that covers the row and its result on 24 December 2026.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by, and result
   * - G1
     - The testbench's host stalls 5% of cycles and supplies 1.33 words/ns. At 666.67 ps and step 0.9 the lanes read
       1.35 words/ns, so the FIFO drains, and the build-out, loop and workload runs fail.
     - high
     - The grade runs a copy of the locked testbench made by ``eco/g15/tb.patch``, with the stall share and the
       other values derived from the clocks and no check removed or loosened, read first by a reader who had no
       part in it (below).
     - ``make g15-bench-unpatched``: the released bench fails bosnap, buildout, loopclose, rxfreeze, bomax and
       workload with 3 of 4 seeds at 666.67 ps. ``make bench-seeds-g15`` on the copy, every directed run with the
       release's seeds on ECO 2's RTL: ``SEEDS PASS: 205 passed, 15 failed``, the 15 being the listed misses
       ``resets`` (every seed) and ``bomax`` (seeds 1, 4, 6, 7, 9), each pinned to its failure lines; the same in
       four states. Sign-off bench of both grade configurations: see the run record Speed grade g15 closure.
   * - G2
     - The released gain table is designed for 1.35 GHz; at 1.5 GHz the same register values give 1.111 times the
       bandwidth, 11.1 Hz for the 10 Hz row. The bench checks each update against vectors and cannot see it.
     - high
     - A full-rate gain table for the grade from the model at 1.5 GHz.
     - ``python3 -m model.analysis --grade g15``: every row of the grade's table at its target (1.000 to 10.000 Hz)
       with 0.090 dB of peaking; the released rows flagged at 1.111 to 11.111 Hz. ``make model-pullin-g15``: plus
       and minus 100 ppm at 1 and 10 Hz at 1.5 GHz locked in every case with no cycle slip (179.8 s and 14.9 s).
       ``make model-test``: 50 passed.
   * - G3
     - The build-out bound n = ceil(5 T_host / T_lane) + 4 becomes 10 at 666.67 ps, so the largest fill that arms
       a take at step 0.9 is 116, not 117; the largest-depth run waits at 117 and fails, and its top step reads
       more than the host supplies. The step limit of 0.9333 ignores the loop's correction.
     - medium
     - The grade's depth column, the nominal step limit (0.93322, exactly S = 0xEEE777B3, 0.9332194), both in the
       testbench copy and the integration notes.
     - ``python3 -m model.buildout --grade g15``: n = 10, 116 from step 0.9 to the limit. Bench run ``bomax`` of the
       grade's campaign: takes 116 and leaves 117 pending at step 0.9, and at the top step (0.93266 at the
       simulator's clocks) takes 116 within its 3,000-cycle wait with seeds 2, 3, 5, 8 and 10 only. Open: the
       top-step row is not verified by simulation, because the host, 0.00017 words/ns above the reads there,
       reaches its limit again only about every 8,800 lane cycles.

Reading of the testbench patch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before the copy was used, ``eco/g15/tb.patch`` was read against the plan and the specification by a reader who had
no part in it, twice: version 1, then version 2, which answers the first reading. Each reader recomputed the derived
values and ran the grade's campaign in a clone of their own. The second reading's verdict is "accept with
findings".

.. list-table::
   :header-rows: 1
   :widths: 6 44 10 40

   * - ID
     - Finding
     - Severity
     - Resolution
   * - T1
     - Version 1: at zero host stalls every run but switch20 ended at the same cycle with every seed.
     - medium
     - Version 2 draws a clk_host start phase and holds of 0 to 15 clk_host cycles from the seed: bopending takes in
       5 NCO cycles over 20 seeds and merged in 10 over 10 (1 each in version 1; 17 and 8 in the release).
   * - T2
     - Version 1: the listed misses accepted any failure.
     - medium
     - Each listed seed must end in exactly its failure lines; a time-out, a missing verdict or another failure
       fails the target, seen with four edited logs.
   * - T3
     - bomax does not test the top step.
     - medium
     - Recorded plainly as row G3's open point; the second reader showed that at step 0.9300 every seed takes 116.
   * - T4
     - The reason for zero stalls was wrong.
     - low
     - Derived from bopending's 3,000-cycle wait (at most 1.2%); trials at 1% and 2% failed.
   * - T5
     - ``resets`` fails with every seed at 666.67 ps: a lane reset asserted in a high phase of clk_dac_b at reduced
       rate makes the locked bench switch to sampling clk_dac_a at once, and it drops the sample of clk_dac_b's last
       fall. With the sampler corrected in a throwaway copy, every seed passes. The released bench escapes it by 8
       ps at 740.74 ps.
     - medium to high
     - Open: the fault is in the locked bench's model, which the patch may not change, and moving the reset would
       swap a failing test for a passing one. It stays a listed miss, so the grade's sign-off bench fails its
       ``resets`` run.
   * - T6
     - By the RTL, the glitch-free mux's asynchronous reset cuts the lane clock's low phase at a lane reset at
       reduced rate, with no lower limit on its width (48 ps seen at the grade, 87 ps at the release's period),
       where the specification allows no phase shorter than half a clk_dac_a period at the mux output.
     - medium
     - Open, a design question for the released design and the grade alike (integration notes, section Resets).
   * - T7
     - The top step 0.93266 differs from the plan's 0.93322 (the simulator's 1 ps clock rounding); three comments
       were inexact; the variety check asks only for 2 take cycles; the bomax post-check accepts its four-line
       pattern for every listed seed without pinning the re-seat numbers.
     - low
     - The step and comments are corrected in version 2; the variety floor and the per-seed pinning stay as they
       are and are listed as weaknesses.

Reading of the switch monitor patch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``eco/g15/switch_monitor.patch`` was read after the grade's rate-switch runs had used it, twice, by two readers
who had no part in it. Each compared the copy with the locked monitor and ran the simulator on a small stub bench,
and neither ran a layout or netlist target or saw a log of the grade's runs. Both verdicts are "accept with
findings".

.. list-table::
   :header-rows: 1
   :widths: 6 44 10 40

   * - ID
     - Finding
     - Severity
     - Resolution
   * - S1
     - The copy differs from the locked monitor by one statement and a comment. The printed bound is now the one
       enforced: on the stub, the locked monitor printed 370.37 ps while it enforced 333.34 ps, and the copy
       printed 333.34 ps. A missing plusarg leaves 370.37 ps printed and enforced, which fails every phase, and a
       looser value prints as given and is refused by the report and table scripts.
     - none
     - None needed.
   * - S2
     - The make rule gives ``+min_phase_ps=333.34`` as a literal, not from the grade's period. A changed period
       would fail the table rather than pass.
     - low
     - Listed as a weakness.
   * - S3
     - The locked release monitor has the same print race: on the stub, a loosened ``+min_phase_ps=300`` printed
       370.37 ps and passed the report script, whose guard reads only that line. No release target passes the
       plusarg, and the switch table checks the phases against its own bound.
     - low
     - Listed as a weakness of the locked bench; no recorded result is affected.
   * - S4
     - The specification and integration notes gave the bound as 333.33 ps, which would let the 333.33 ps phases
       pass that the runs count as a miss, and the copy of the monitor was not named in the specification.
     - medium
     - The specification gives 333.335 ps, held as 333.34 ps at the runs' 10 fs step, and names the copy with its
       reason (section Speed grade g15, subsection Testbench at the grade); the integration notes follow.
   * - S5
     - The make file's comment called the report script a table script.
     - low
     - Corrected.
   * - S6
     - ``g15-switch`` starts its runs with ``-k`` and ignores their status, and did not depend on the monitor's
       copy: with a patch that no longer applies, the verdict would judge the reports of an earlier build (shown
       with a small make file).
     - medium
     - The copy is now a prerequisite of ``g15-switch``. The same gap for the runs' other inputs (the SDF and
       netlist of each corner) is listed as a weakness.

Coverage at release
-------------------

Release 1.0 is the run of ``make signoff``, ``make switch`` and ``make handoff`` from a clean checkout, with the sign-off runs lane_14 and top_32 (the run table gives its record). Bench runs named here are those of the top's sign-off bench, which the sign-off command runs on the RTL and on the synthesized netlist; model tests are those of ``make model-test`` and ``make model-pullin``, run on the release checkout.

.. list-table::
   :header-rows: 1
   :widths: 6 47 47

   * - ID
     - Test or run
     - Result at release
   * - R1
     - bench run ``latency`` (every lane, both rates, steps 0.5, 0.75 and 0.999) and the latency check of ``make signoff``
     - passes: 14 lane cycles in every lane and at both rates
   * - R2
     - model test ``test_pull_in`` (plus and minus 100 ppm at 10 Hz, both rates), ``make model-pullin`` (1 and 10 Hz), bench run ``loop``
     - all pass
   * - R3
     - bench runs ``resets`` and ``rxfreeze``
     - both pass
   * - R4
     - bench run ``buildout`` (switches placed 0, 1 and 2 clk_rx cycles from the expected capture)
     - passes
   * - R5
     - bench run ``resets`` (assertion on every transfer)
     - passes
   * - R6
     - sign-off check ``constrained`` in shift at both levels
     - passes in lane_14 and top_32
   * - R7
     - sign-off check ``ir`` at both levels, fed at the bump sites
     - passes: 1.76% in the top (at most 2%) and 0.68% in the lane (at most 1%), top_32 and lane_14; the FIFO macros' share rests on their typical-only view and the specification's 4 mW each, so the top's figure is an estimate
   * - R8
     - the top's global-route overflow, and the sign-off routing check
     - open: 1 track of overflow on one gcell edge beside bank 1 is left by the last global route, which the detailed router clears (0 violations, routing check passes in top_32); listed in the pending list as ``route.txrs_top.overflow``
   * - R9
     - flat clock reports of the routed top with its four lanes, full and reduced, at SS and FF (hand-off files ``clocks_full.txt`` and ``clocks_reduced.txt``)
     - met: insertion 532.4 ps (full) and 544.3 ps (reduced) at SS against 650 ps, skew 50.8 ps at SS and 57.6 ps at FF against 120 ps
   * - R10
     - layout check of the keep-out (``make layout-check`` in CI and the routed check of ``make signoff``), and sign-off ``ir`` with no bump in the keep-out
     - passes: nothing placed or routed in the keep-out, blockages on M1 to M9, no grid shape; ``ir`` passes
   * - R11
     - the top's setup at SS in every mode at sign-off
     - met: worst setup +28.6 ps in top_32 (a path inside the NCO); the carry copies and read enables are not among the failing paths
   * - S1
     - model test ``test_close_after_open``, bench run ``loopclose``
     - both pass
   * - S2
     - model test ``test_snapshot_across_buildout``, bench runs ``buildout`` and ``bosnap``
     - all pass
   * - S3
     - bench run ``resets`` (edge assertion on ``host_ready``)
     - passes
   * - S4
     - bench run ``ahb``
     - passes
   * - S5
     - bench run ``ahb``
     - passes
