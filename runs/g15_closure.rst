Speed grade g15 closure
=======================

The speed grade g15 runs clk_dac_a at 666.67 ps on the released design (specification, section Speed grade g15).
This record gives each closure step that decided something, in the plan's order, with the violation classes before
and after it. All runs were made in the development build on 24 December 2026, on the commits named, with the
release 1.3.1 run and other jobs beside them on the same machine.

The classes come from ``make g15-classes-released`` and the ``g15_classes`` targets of ``flow/g15/g15.mk``
(``flow/g15/classes.tcl`` lists every endpoint that misses setup or hold, one mode and corner a session, on the
routed database with the flow's own extraction; ``scripts/g15_classes.py`` sorts them). That extraction reads the
top 8 to 11 ps worse than the sign-off command's, and the lane 4 ps worse, so each step is judged by the sign-off
command's slack too (``signoff run ... --only timing``). Slack figures are ps; a class row gives its endpoints and
its worst slack at SS in full mode. Hold at FF and every path in reduced and shift mode met at every step.

Step 1: the released layouts at the grade's constraints
-------------------------------------------------------

The released routed lane and ECO 2's routed top (sha256 b7bd7399f92a46e1), no change, timed with the grade's
constraints (commit bed7f92 and after). The sign-off configurations ``txrs_lane_g15_base`` and
``txrs_top_g15_base`` are the grade's with the released layouts.

.. list-table::
   :header-rows: 1

   * - Level
     - Class
     - Endpoints
     - Worst (own)
     - Worst path
   * - lane
     - Farrow multiply-add
     - 1,316
     - -62.52
     - ``g_output[24].u_interp.g_cubic.u_first.result[0]`` to ``u_second.low_sum[19]``
   * - lane
     - tap select and window
     - 254
     - -58.17
     - ``u_tap_select.shifted[162]`` to ``u_tap_select.position[17][38]``
   * - lane
     - output port
     - 13
     - -26.13
     - ``dac_data[27]`` register to port
   * - top
     - NCO
     - 181
     - -57.43
     - ``u_nco.position_base[50]`` to ``u_nco.mu[94]``
   * - top
     - across the lane boundary (DAC and scan outputs)
     - 208
     - -46.23
     - ``u_lane0/dac_data[27]`` to ``dac_xi[27]``
   * - top
     - loop and build-out
     - 20
     - -40.86
     - ``u_loop.u_datapath.state[1]`` to ``u_loop.u_datapath.d_work[30]``
   * - top
     - FIFO banks
     - 1
     - -19.13
     - ``u_clocks.u_lane_rst_lane.u_stage2`` to ``u_bank0.read_address[0]``

Sign-off command (``--only timing``): lane ``setup/full/SS: -0.058484 ns``, 1,486 of 24,687 endpoints; top
``setup/full/SS: -0.046839 ns`` (``u_nco.carry_q[0]`` to ``u_bank0.take_armed``), 165 of 17,212 endpoints, and
``min_period/full/SS: -0.062517 ns`` at the four ``clk_lane`` pins (the lane's own paths, through its view). The
macro read, the phase broadcast and hold at FF met. Every class is a setup miss of a few tens of ps on paths whose
cells were still largely LVT and RVT, which is what a timing ECO addresses.

Step 2a: the lane's timing ECO
------------------------------

``make g15-lane`` (commit 282ce6b, the lane's database byte for byte the same at 5f22df3): one session at SS and FF
on the released routed lane, ``repair_routed_timing`` with three rounds, a setup and hold margin of 3 ps, registers
LVT (sizes only), the flow's dont-use list, clock gates and the clock network kept and locked, then the flow's fill,
report and GDS stages as flow variant g15, and the grade's lane views, one corner a session.

* Changes: 4,442 buffers added, 14,282 cells resized or given another flavour (11,795 to SLVT), 0 removed;
  legalizing them shifted 10,689 start cells, and 15 clock nets were routed again beside them. No clock-tree cell
  moved.
* SLVT share 27.4% (18,095 of 66,069 cells), under the specification's 28%.
* Classes after: none in any mode or corner; own setup +6.16 (full, SS), hold +9.05 (FF).
* Sign-off command (``--only timing,frozen``): ``PASS slack 45 of 45``, setup +9.46 ps (full, SS), hold +8.60
  ps (FF); ``PASS frozen 6 of 6``.

Step 2b: the top's timing ECO
-----------------------------

``make g15-top``: on ECO 2's routed top, timed with the grade's lane views. The four lanes first take the grade's
lane abstract. Six top wires then broke a rule against the lane's new obstructions on M6 over lane 1 (five shorts
and one spacing), and they were routed again before any repair (0 left). The glitch-free mux's cells
(``u_clocks.u_lane_mux.*``) and nets are kept, with the clock network.

Five runs decided the settings (own extraction, setup at SS at the end of the setup session):

.. list-table::
   :header-rows: 1

   * - Run
     - Settings
     - Setup after
     - Finding
   * - first
     - flow constraints (scan free), three rounds
     - -1,201
     - the flow constraints' scan_clk crossing bounds are not met by design; the full-rate sign-off mode serves
   * - second
     - full mode, three rounds
     - -57.39
     - no change at all: ECO 1 had left a dont_touch mark on 53,314 cells and 49,646 nets, which the stage now clears
   * - third
     - marks cleared, three rounds
     - -14.65
     - hold repair at FF alone then put 264 ps on the scan inputs' paths; it now runs with SS loaded beside FF.
       Sign-off: ``setup/full/SS: -0.00773 ns`` on 23 endpoints after both sessions
   * - fourth
     - six rounds, the further rounds, rounds for any gain, four threads
     - -9.01
     - the same settings with three rounds, or without rounds for any gain, gave -14.65 and -13.97; kept.
       Sign-off of its top after both sessions: ``PASS slack 63 of 63``
   * - fifth
     - as the fourth, with the fillers laid again after each session (the stage had left them out, and the lane's
       sign-off found 5,813 n-wells without a tap)
     - -15.24 after the setup session, -2.27 after the hold session
     - the ECO of the grade (commit c5f54ad)

The ECO (commit c5f54ad), against ECO 2's top: 992 buffers added (545 in the setup session, 447 in the hold
session), 1,038 cells resized or given another flavour (698 to SLVT), 0 removed; 1,328 start cells shifted in
legalization, and 15 clock nets were routed again beside them. SLVT share 11.7% (5,520 of 47,078 cells). The hold
session, with both corners loaded, also repairs setup, and its rounds took the setup slack from -15.3 to -8.9 ps by
its own extraction (-2.27 ps by its last timing).

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints before (lane ECO in)
     - Worst before
     - Endpoints after
     - Worst after (own)
   * - NCO
     - 181
     - -57.43
     - 22
     - -2.79
   * - across the lane boundary (DAC and scan outputs)
     - 28
     - -43.84
     - 131
     - -6.49
   * - loop and build-out
     - 20
     - -40.86
     - 4
     - -2.30
   * - FIFO banks
     - 1
     - -19.13
     - 0
     -

The classes after rest on the flow's own extraction, which reads the top 8 to 11 ps worse than the sign-off
command's (the fourth run: -9.03 ps own, met at sign-off).

Sign-off of the grade
---------------------

In the release run of commit 403ed19 (``release_1_4.rst``), from an empty build folder, both ECOs gave the same
layouts again and the sign-off command judged them:

.. code-block:: text

   SIGNOFF PASS txrs_lane_g15: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN txrs_top_g15 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, full, SS
     - Setup, reduced, SS
     - Setup, shift, SS
     - Hold, FF
     - Power
     - IR drop
   * - lane
     - +9.5
     - +123.9
     - +2,085
     - +8.6
     - 91.0 mW
     - 0.76%
   * - top
     - +2.7
     - +73.5
     - +220.6
     - +2.2
     - 588.7 mW
     - 1.89%

Every timing item of both configurations passes, in every mode and corner. The top's open items are one cause,
the locked testbench's ``resets`` run at 666.67 ps (``signoff/pending``, design review, section Speed grade g15,
finding T5). The flat timing of the top with its four lanes still misses in the full mode at SS (``g15_reports.rst``,
section Flat timing): its worst endpoint is the output ``scan_out[2]`` (-25.15 ps), which carries nothing in the
full mode. The constraints time it with 20 ps outside against a reference register, chosen at the mean clock
arrival of the chain's clock. In the flat session that register lies in lane 1, so the launch and reference clock
paths part near the root, and with the 5% derate the reference's early arrival is 426.1 ps (plus 22.9 ps of
common-path pessimism removed) against the launch register's late 494.0 ps. The path takes 604 ps from the
register's clock pin to the port, most of it in buffers across the die from ``u_loop.u_datapath.step_target[5]``. The other flat misses (NCO, bank and loop
registers, to -2.79 ps) rest on the flow's extraction, which reads the top 8 to 11 ps worse than the sign-off
command's.

Steps 3 and 4
-------------

Not needed: no class was left that the ECOs could not close, so the lane was not placed again and no RTL was
retimed.

On ECO 3's top
--------------

The grade takes ECO 3's RTL and constraints, so its top starts from ECO 3's routed top, with the same two
sessions. Step 1 on that top (``make build/g15/classes/top_released.txt``, flow's extraction, full mode at SS)
gave 443 endpoints: loop and build-out -72.20 ps (``read_pointer[1]`` to ``u_bank0.take_armed``, ECO 1's logic
behind the read pointer's new loads), NCO -57.40 ps, the lane boundary -46.03 ps and the banks -24.29 ps. Hold and
the other modes met.

.. list-table::
   :header-rows: 1

   * - Trial (setup session, four threads)
     - Rounds
     - Setup after (own extraction)
   * - the grade's settings, as on ECO 2's top
     - all three undone: each round's slew and load repair buffered about 315 nets, and total slack fell from
       -6,823 to -9,282 ps while the worst rose to -49 ps
     - -69.33 ps, no change
   * - the same session on ECO 2's top, for comparison
     - two kept, as recorded above
     - -15.24 ps
   * - global routes laid afresh before the rounds (``global_route -allow_congestion``)
     - as the first; the routes in memory still overflowed by 1,579 tracks (431 on ECO 2's top)
     - -69.33 ps
   * - every net's stored routes cleared, then a full global route before the rounds
     - as the first; the new routes overflow by 1,519 tracks, so the congestion is in the placement
     - -72.23 ps
   * - ECO 3 with 80 ps of setup margin on its new logic, then the grade's settings
     - as the first
     - -69.93 ps
   * - without the rounds' slew and load repair (``-skip_design``, kept in ``G15_TOP_ECO_EXTRA``)
     - three kept
     - -48.73 ps after the setup session, -48.78 ps after the hold session

A full global route of ECO 3's top overflows by 1,519 tracks, against 431 in the stored routes of ECO 2's top, so
ECO 3's 505 new cells crowd the routing, and new buffers are priced with detours. A congestion report of a fresh
global route with the flow's layer adjustments (every net's stored routes cleared, ``make eco3-congestion``)
places it: 30 overflowing
gcell edges on ECO 3's top, all at x 298.7 to 305.5 um and y about 224 um, beside the FIFO control, 26 of them
crossed by ECO 3's own nets, against one edge on ECO 2's top, beside bank 1. The sign-off command read the
grade's top at ``setup/full/SS: -0.040392 ns`` (``u_nco.carry_q[0]`` to ``u_fifo.st_bo_count[15]``, 180 of 17,313
endpoints, -3.117 ns in all); every other mode and corner and hold met. Steps 3 and 4 of the plan (placing the
new logic again, or retiming it) were not tried, so the grade's top is not closed on ECO 3.
