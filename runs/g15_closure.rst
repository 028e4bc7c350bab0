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
ECO 3's 505 new cells crowd the routing, and new buffers are priced with detours. The sign-off command read the
grade's top at ``setup/full/SS: -0.040392 ns`` (``u_nco.carry_q[0]`` to ``u_fifo.st_bo_count[15]``, 180 of 17,313
endpoints, -3.117 ns in all); every other mode and corner and hold met.

A congestion report of that top, taken by ``make eco3-congestion`` as then written, gave 30 overflowing gcell
edges at x 298.7 to 305.5 um and y about 224 um, beside the FIFO control, 26 of them crossed by ECO 3's nets,
against one edge on ECO 2's top. That report was not of a fresh route: its global route ran over the stored
wires, routed nothing, and the report held the markers of each database's last route, for ECO 3 those of the
ECO's own incremental route (which logs the same 30 edges over the adjusted capacity). The report now drops every
signal wire first. So taken, a fresh route of that ECO 3 top's placement reads 296 tracks past 115% of the
comfortable fill, against 281 on ECO 2's: the crowding was in the routes that the ECO laid, more than in its
placement.

ECO 3 placed again
~~~~~~~~~~~~~~~~~~

Step 3 of the plan, on ECO 3 itself (``flow/txrs_top/eco3.tcl`` and ``eco3.mk``, commit 19d1116), in the runs of
the evening of 25 December 2026 in the same build folder. Reading the
failing paths of the grade's top (``report_failing_paths``) and the clock arrivals against ECO 2's top gave three
causes, each mended in the ECO rather than on a path:

* Placement: ECO 3 legalized its 319 new cells straight from the registers that they feed, so they filled the
  FIFO control's channel between bank 3's macros (72% full) and spilled east across ``u_bank3.u_ram3``; its
  incremental global route first overflowed by 157 tracks and left 30 gcell edges over the adjusted capacity.
  The new cells are now spread by the global placer (``global_placement -incremental -routability_driven
  -density 0.6 -pad_left 1 -pad_right 1``) with every other cell locked; no edge is left over the adjusted
  capacity, and no start cell moved.
* Clock: the 48 new registers hung on their neighbours' leaf nets. Leaf ``clknet_leaf_54__2998_`` went from 33
  to 65 sinks and from 29 to 64 um of wire, reaching across the macro, and the read pointer's clock came 12.4 ps
  later at SS (494.1 to 506.5 ps), which every path from the pointer paid. Each such leaf now gets a copy of its
  buffer on the same parent net (``eco3_clkbuf_0`` and ``_1``, BUFx8), kept out of the repair and listed with the
  new registers in the frozen check's exceptions; the pointer's clock is 496.9 ps.
* Load: the new cones read the read pointer at the scan flops' weak QN (SDFHx1), whose delay rose from 73.0 to
  77.0 ps at SS. A new load on a register output that repair has buffered now joins the nearest buffer of its
  tree, as port loads already did.

.. list-table::
   :header-rows: 1

   * - ECO 3 variant (flow's extraction, full mode at SS, routed ECO database before fill)
     - Setup at 1.35 GHz
     - Grade's constraints, worst / total, no grade ECO
     - read_pointer[0] to u_bank0.take_armed
   * - ECO 2's top, for comparison
     - +16.6
     - -57.4 / -5,934
     - -35.7
   * - ECO 3 as first laid out
     - +1.9
     - -72.2 / -6,617
     - (-72.2 from read_pointer[1])
   * - the new cells by the global placer
     - +13.5
     - -60.5 / -6,312
     -
   * - and the new registers on leaf buffers of their own
     - +12.3
     - -61.8 / -6,163
     - -47.4
   * - and register outputs met on their buffer trees (kept)
     - +14.1
     - -60.0 / -6,084
     - -37.2

The grade's two sessions (``make g15-top``) on each variant, and the sign-off command's timing group on the
grade's top (``signoff run signoff/txrs_top_g15.toml --only timing``):

.. list-table::
   :header-rows: 1

   * - ECO 3 variant
     - After the grade's ECO (own extraction)
     - Sign-off, setup full / SS
   * - as first laid out
     - -48.8 ps, total -5,628 ps
     - -40.4 ps, 180 endpoints
   * - the global placer and own leaves
     - -18.8 ps, total -112 ps
     - -11.8 ps, 2 endpoints (``read_pointer[0]`` to ``u_bank0.take_armed``, ``scan_in[38]`` to lane 3)
   * - and register outputs met on their buffer trees (kept)
     - -3.7 ps, one endpoint
     - +3.079 ps; hold +2.628 ps at FF

On the kept top the grade's setup session without the rounds' slew and load repair ended at -6.01 ps with 80
buffers, and a trial session with it at -9.82 ps with 557, so ``-skip_design`` stays. A fresh route of the kept
top's placement reads 250 tracks past 115% (``make eco3-congestion``; ECO 2's 281). Step 1 on the kept top
(``make build/g15/classes/top_released.txt``) gives 327 endpoints in full mode at SS: NCO -59.98 ps
(``u_nco.carry_q[0]`` to ``u_bank0.take_armed``), loop and build-out -40.89 ps, the lane boundary -36.16 ps and
the banks -20.58 ps, with hold and the other modes met, against 443 endpoints and -72.20 ps on the first layout.
Step 4 (retiming) is not needed.

Flat timing and the scan outputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make g15-flat`` on that grade's top read -27.39 ps in the full mode at SS at ``scan_out[2]`` (from
``u_loop.u_datapath.step_target[5]``, TNS -31.06 ps; ``u_bank0.take_armed`` -3.68 ps), against -25.15 ps on ECO
2's top. The grade's ECO had upsized NCO gates on the net of that output's buffer chain (``load_slew12008``, 8.81
to 10.85 fF) and shifted ``load_slew29015``, so the path's arrival rose by 14.9 ps (1,085.69 to 1,100.56 ps), which
its own timing allowed (-3.8 ps at the top by the flow's extraction): the constraints time a scan output against
the register at the mean clock arrival of its chain's clock, and in the flat sessions that register lies in lane
1 (``u_lane1/u_tap_select.coefficients[1080]``), whose early clock parts from the launch near the root, 23.6 ps
worse than at the top. The grade's top ECO now times the full mode with ``flow/g15/eco_full.sdc``, the
constraints with more outside on the scan outputs; sign-off and the flat sessions read the constraints unchanged.
The first room tried was the whole gap, 25 ps (commit 156c12d); it drew the ECO's rounds from the top's own worst
path, which then met sign-off by less than on ECO 2's top, so the room kept is 10 ps, which with the ECO's 3 ps of
setup margin keeps the flat reading within ECO 2's figure.

That run also found ``g15-flat`` and ``g15-switch`` keeping sessions of the earlier layout, since their sub-makes
hold the routed files old (``-o``); both now remove a session or corner whose recorded input sums no longer match
(``runs/g15_reports.rst``, section Changes made for these runs).

.. list-table::
   :header-rows: 1

   * - The grade's top on ECO 3 placed again
     - No room
     - 25 ps of room
     - 10 ps of room (kept)
   * - setup session / hold session, own extraction
     - -6.01 / -3.66 ps, 80 and 1,173 buffers
     - -8.19 / -4.99 ps, 97 and 1,185 buffers
     - -4.47 / -1.87 ps
   * - ``scan_out[2]`` at the top, flow's extraction
     - -3.78 ps
     - +28.02 ps
     - +4.25 ps
   * - flat, full mode at SS
     - -27.39 ps (``scan_out[2]``), TNS -31.06 ps
     - -4.96 ps (``read_pointer[0]`` to ``u_bank0.take_armed``), one endpoint
     - -19.44 ps (``scan_out[2]``), TNS -21.31 ps
   * - flat hold at FF
     - +2.55 ps
     - +3.32 ps
     - +3.31 ps
   * - sign-off, setup full / SS
     - +3.079 ps (``--only timing``)
     - +2.048 ps
     - +3.343 ps (``u_nco.carry_q[0]`` to ``u_fifo.st_bo_count[15]``)
   * - sign-off, hold
     - +2.628 ps
     - +2.441 ps (``host_data[367]``)
     - +2.901 ps (``host_data[367]``)

Sign-off of the kept grade, in the same build (``make signoff`` for the lane; ``make signoff-g15-top`` after
the last change, 27 min), each on eight threads:

.. code-block:: text

   SIGNOFF PASS txrs_lane_g15: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   PASS  slack        63 of 63 items passed, 393 s
   SIGNOFF OPEN txrs_top_g15 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, faults, record

The four open items are the listed ``resets`` cause (design review, section Speed grade g15, finding T5). The
top's setup is +3.3 / +52.2 / +220.0 ps (full, reduced, shift at SS) and hold +2.9 ps; power 589.0 mW and IR drop
1.89% (estimates). Against ECO 2's top (+2.7 ps setup, +2.2 ps hold at sign-off; -25.15 ps flat; -2.79 ps at the
hand-off's read-back) every one of these is as good or better. The grade's own reports on it: ``make g15-checks``
(SLVT 27.4% lane, 10.9% top; utilization open as listed), ``make g15-equiv`` (both EQUIVALENT), ``make g15-gate``
(SCAN FLUSH PASS on 8 and 40 chains, FOURSTATE PASS), ``make g15-switch`` (SWITCH PASS at SS and FF with seeds 1
to 3, every phase 333.34 ps), ``make g15-mux`` (arcs 44.57 / 44.57 ps at SS, 23.74 / 23.74 ps at FF), ``make
g15-latency`` (14 lane cycles), ``make g15-flat`` (-19.44 ps at ``scan_out[2]``, the rest met). ``make g15-power``
fails, as before, on the top's 2.01% VDD drop in the full mode at TT (its zero-delay estimate, as in
``runs/g15_reports.rst``), and ``make g15-handoff`` writes and reads back every view and fails on one item,
``database_full_ss.log of txrs_top: worst setup -1.86 ps, hold +20.42 ps``, the flow's extraction. A first
hand-off run had read back views of the 25 ps layout, since the sub-make holds the routed files old; the target
now writes its folder anew each time. The seed campaign on the grade's bench was not run again: RTL and bench are
unchanged.
