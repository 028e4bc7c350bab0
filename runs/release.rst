release: lane_13 and top_31, make signoff from a clean checkout
===============================================================

Run: ``git clone`` of commit 3e8e17c into a fresh folder, ``build`` linked to an empty folder, then
``make -k signoff`` (22 December 2026, 01:37 to 02:45 UTC, 4,097 s at 8 threads and 8 jobs). It rebuilt
both levels from the RTL, ran the sign-off command on each with ``--record`` and then the project's own
reports. ``runs/signoff.csv`` holds its figures; ``runs/txrs_top_routed.png`` is its routed top.

.. code-block:: text

   SIGNOFF PASS txrs_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS txrs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  slack        63 of 63 items passed      (top)
   PASS  routing       6 of 6 items passed       (top)
   PASS  drc           3 of 3 items passed       (top; the deck ran on 190 of the die's 950 windows)
   PASS  ir            2 of 2 items passed       (top 1.76%, lane 0.68%)
   PASS  mutants       2 of 2 items passed       (top 100% and 100% control; lane 96.7% and 100% control)
   PASS  goals         2 of 2 items passed       (die 92,266 um2 at most 92,500; lane 14,901 at most 14,950)

Sign-off figures (worst over modes and corners, ps): top setup +28.6 (full, SS, ``u_nco.position_base[18]``
to ``u_nco.mu[32]``), hold +2.2 (full, FF, ``host_data[367]`` to ``u_host.write_data[367]``); lane setup
+15.6 (full, SS, a Farrow multiply-add), hold +9.2 (FF, a scan link between two multiply-add registers).
Coverage of the top's bench 97.3% of lines and 96.7% of branches.

Layout: the lane equals lane_10 (68.14% placed, 70.12% routed, no overflow, 0 router faults) and the top equals
top_30: 0 router faults, 1 track of overflow after the last global route, setup, hold and electrical rules met
at the flow's final report, 32.6% of the top's placeable area routed (6,169 of 18,940 um2).

The project's own reports in the same run:

.. list-table::
   :header-rows: 1

   * - Report
     - Result
   * - routed layout and cell checks
     - pass; top utilization listed open (32.6%); SLVT 8.0% (lane), 10.3% (top)
   * - flat timing, three modes at SS and FF
     - pass: full setup +11.55 ps SS, hold +3.00 ps FF; reduced setup +70.78 ps; shift hold +15.36 ps SS, +8.99 ps FF
   * - clock report
     - pass: lane skew 50.8 ps, insertion 532.4 ps full and 544.3 ps reduced at SS; clk_host skew 17.2 ps
   * - scan flush
     - pass: 8 lane chains, 40 top chains
   * - four-state reset check
     - pass on the RTL and on the netlist
   * - rate-switch simulation, SS and FF
     - pass: shortest mux phase 371 ps at both corners, aligned output 0 cycles after each of 20 switches
   * - shift-exception proof
     - failed in the run: 49 lane scan flops whose SE the proof could not trace through a CKINVDCx20 pair of
       repair; the proof was taught the kit's clock inverters (commit 0bac9ea) and then passed on this build
   * - latency
     - failed in the run: the bench's summary line had gained the ahb_hrdata monitor's count, which the check
       did not parse; mended (commit e146faf) and then passed on this build: 14 lane cycles in every lane
