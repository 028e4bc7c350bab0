top_16, top_17 and top_19: the top on the taller lane; lane pins and shift-mode hold
=====================================================================================

Runs: ``make top-route`` on lane_08 (top_16) and lane_10 (top_17), and ``make top-route BUILD=build/exp/ab0
ABSTRACT_EDGE_ARGS="--opening 0"`` on a copy of lane_10 (top_19), 8 threads. All three reached GDS through the
ECO stage. The die is 371.844 x 248.130 um (92,265 um2, the goal is at most 92,500), 2.97 um taller than in
top_15, with a west column of 10.152 um that the 3:2 ratio leaves beside the taller lanes.

Shift-mode hold
---------------

Flat timing of top_15 had read -21.15 ps of hold at FF and -15.81 ps at SS in the shift mode, from
``scan_in[8]`` into lane 0's first chain flop. The flow's hold repair runs with the full mode's constraints, in
which the scan ports are timed on clk_dac_a and not through scan_clk's test mux and trees. The same path timed
through the lane's fast view, in the flow's timer (no clock reconvergence credit on an input delay with a
reference pin) read -1.1 ps, and in the sign-off command's timer +55.09 ps, with a reconvergence credit of
-56.35 ps; flat timing with the lane's own netlist read 20 ps less than the view. The ECO stage now times the
shift mode at FF on the routed top, one mode a session, lists every hold endpoint under 30 ps, and puts
``BUFx2`` pads in front of each one that is under its margin: 10 ps in the top, 30 ps at a lane's scan input,
which covers the 20 ps of the lane's chain head. top_16 padded 18 endpoints with 23 buffers; top_17 11 with 21.
In top_17 the view-based slacks at lane 0 before padding were -1.62, +4.00 and +8.55 ps (``scan_in[8]``, [10],
[9]). Flat timing of the padded layouts is in the record of the release run.

Lane pins at the north edge
---------------------------

top_16 left two router faults, both ``Cut Short`` on V4 at lane pins of the north edge:

.. code-block:: text

   violation type: Cut Short
     srcs: net:_3256_ inst:u_lane0
     bbox = (81.3120, 199.8660) - (81.3360, 199.8900) on Layer V4

The top's wire reached ``rd_data[242]`` (an M5 pin 0.192 um long) from below the pin, on the 0.1 um of the lane's
own M5 wire that the abstract left open behind each pin, and ended on the lane's V4 cut there, which the abstract
holds as a blockage. The top's via itself was a V5 onto that stretch.

.. list-table::
   :header-rows: 1

   * - Run
     - Abstract at the pin edges
     - Router faults
     - Other
   * - top_16
     - 0.1 um opening behind each pin
     - 2 (cut shorts, lane 0 and lane 3)
     - setup met, no slew fault
   * - top_17
     - 0.1 um opening, M4 closed in both bands
     - 2 (cut shorts, lane 2)
     - 8 slew faults at ``dac_data[27]`` of each lane (328.7 ps against 320), setup -5.21 ps at ``scan_out[36]``
   * - top_19
     - no opening, M4 closed in both bands
     - 0
     - the same 8 slew faults, setup -12.70 ps (36 endpoints), 8 tracks of overflow after the last global route

Without the opening the wire must meet the pin itself, and no fault was left. Closing M4 at the south edge
is not needed: the parent has no M4 there either way, and in top_23 (M4 closed at the north edge only) the
slew faults at ``dac_data[27]`` stayed, so they come from the repair that drives that pin's long wire with a
``BUFx12f`` (``wire27277``), not from the abstract. The abstract now leaves no opening and closes M4 at the
north edge alone (``flow/common/abstract_edges.py``).
