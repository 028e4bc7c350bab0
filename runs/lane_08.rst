lane_08 to lane_10: lane sized at 68% of its placed cells, and its global-route overflow
=======================================================================================

Runs: ``make lane-route`` (lane_08, lane_10) and copies of the lane's build folder under ``build/exp/`` with one
setting changed on the command line (lane_09 a to d), all at 8 threads on the same synthesized netlist.

Sizing
------

The lane had been sized from its synthesized area and placed at 69.0% (lane_02), routed at 71.5% (lane_06),
against the specification's 68%. ``size.py`` now keeps the width (75.600 um) and sets the height from the
placed cell area of lane_02, 9,744 um2, at 68%, to the nearest two rows: 197.100 um, 2.7 um taller. The layout
check holds the placed lane to 67.5 to 68.5%.

.. code-block:: text

   size.py: lane 75.600 x 197.100 um, core utilization 66.6% synthesized, 68.06% placed
   PASS utilization: 68.14% of the core (9755.33 of 14316.39 um2; target 68%, accepted 67.5 to 68.5%)
   INFO utilization: 70.12% of the core routed (10038.07 of 14316.39 um2; ...)          (lane_10)

Global-route overflow
---------------------

lane_08 left overflow after global routing (10 tracks after the full route, 6 after the last incremental
route of the stage). The congestion report put every edge on vertical gcell edges in the middle of the lane,
x 53 to 63 um, y 104 to 119 um:

.. code-block:: text

   Vertical 21 22 59.8500 104.3100   (capacity, usage, gcell)
   Vertical 20 21 53.5800 116.2800
   [INFO GRT-9011] Tightest area (58.1, 117.4) (60.4, 119.7) um: 113% of what detailed routing can fill

The cells there (11 x 19 um) are the tap select's coefficient multiplexers: 238 OA332x1, 69 OA222x2, 67 AND5x1
and 65 OA22x2 among 125 um2 of cells, 60% of the rows, with 6,929 pins (33 per um2). The layers: M3 and M5,
the vertical ones, at 44 and 47% of their derated capacity, M4 and M6 at 31 and 19%; the M5 straps stand
5.4 um apart and take about 4% of M5. So the cause is the pin density of the multiplexer trees, not the cell
density and not the grid.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow, full route / last route
     - Tightest area
   * - lane_08
     - none
     - 10 / 6
     - 113%
   * - lane_09a
     - placement density 0.70 instead of 0.74
     - 23 / 16
     - 112%
   * - lane_09b
     - one site of padding each side of OA/AO 332, 333, 222, 33 cells
     - 3 / 2
     - 109%, moved to the AO332 trees at (18, 95)
   * - lane_09c
     - two sites of padding on the same cells
     - 1 / 0
     - 108%
   * - lane_09d
     - two sites, and one site on the five-pin AO32, AO221 cells too
     - 29 / 7
     - 111%
   * - lane_10
     - lane_09c in the flow (``flow/txrs_lane/pre_global_place.tcl``)
     - 0 / 0
     - 

A lower density spreads every cell and left the multiplexers as dense as before. Padding the seven- and
nine-pin cells spreads their pins. Padding the five-pin cells as well took room that the nine-pin trees
needed. lane_10 routes with 0 router DRC markers, setup met (worst +11.55 ps at SS in the flow's final
report) and 0 hold violations, and no overflow left by any global route of the stage.

The route check had read only the full route's last iteration line. It now takes the outcome of the stage's
last global route and fails when the log shows none (``tests/test_check_route.py``). The figures of the
earlier records (8 tracks for the lane, 50 for the top) were the full route's.

Not done: a lane with the new outline has not been through the sign-off command before the release run.
