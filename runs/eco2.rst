ECO 2 on the routed ECO 1 top
=============================

ECO 2 makes the clk_dac_a path of the glitch-free mux pass a rising and a falling edge in the same time at SS and
FF, to the 10 fs of the SDF file that the rate-switch test reads. It starts from ECO 1's routed database
(``make eco1``, sha256 e3b03f91e910c1ae, byte for byte the database of releases 1.1 and 1.2). The derivation is
``make mux-trim``, described in the specification, section Clock trees. Its fit of ECO 1's wires gave the cells
(an LVT inverter and an RVT NAND, in place) and the wire loads that they need: 0.151 fF after the inverter, 0.533
fF before it, and at least 0.19 fF before clk_dac_b's inverter, whose path passes a fall 0.05 ps slower than a
rise at FF with the RVT NAND and ECO 1's wires.

Placement trials
----------------

The loads were reached by moving the inverter and turning or moving the clock gates, each trial a run of the ECO
stage (``flow/txrs_top/eco2.tcl``) with its own moves as flow variant eco2tN, on three threads, then the flow's
fill and report stages and the timing of ``scripts/mux_trim.tcl`` on the result. ``make eco2-trials`` runs them
again from the list in ``eco/eco2/trials.txt`` (section Trial driver).
The figures are fall less rise in ps, SS / FF, with the LVT inverter and RVT NAND; the wire loads are the totals
of the extracted nets in fF. Places are the cell's lower left corner in um.

.. list-table::
   :header-rows: 1

   * - Trial
     - Moves
     - After / before the clk_dac_a inverter
     - Before the clk_dac_b inverter
     - clk_dac_a path
     - clk_dac_b path
   * - eco2t1
     - clk_dac_a inverter 318.924 2.43, clk_dac_b inverter 317.196 2.16
     - 0.254 / 0.230
     - 0.084
     - +0.23 / +0.02
     - -0.29 / +0.06
   * - eco2t2
     - clk_dac_a inverter 319.518 2.16, clk_dac_b inverter 316.440 2.16
     - 0.362 / 0.100
     - 0.169
     - +0.35 / +0.00
     - -0.34 / +0.05
   * - eco2t3
     - clk_dac_a inverter 320.382 2.43, clk_dac_b inverter 315.576 1.62
     - 0.472 / 0.018
     - 0.242
     - +0.46 / -0.03
     - +0.01 / +0.08
   * - eco2t4
     - clk_dac_a inverter 317.196 2.16, clk_dac_b inverter 316.764 1.62
     - 0.092 / 0.373
     - 0.097
     - +0.06 / +0.02
     - +0.00 / +0.09
   * - eco2t5
     - clk_dac_a inverter 316.980 2.16, clk_dac_b clock gate turned
     - 0.123 / 0.398
     - 0.248
     - +0.07 / +0.02
     - -0.80 / -0.03
   * - eco2t6
     - clk_dac_a inverter 316.764 2.16, clk_dac_b clock gate to 316.548
     - 0.151 / 0.416
     - 0.240
     - +0.06 / +0.02
     - -0.82 / -0.00
   * - eco2t7
     - clk_dac_a inverter 317.196 1.89, clk_dac_b clock gate turned
     - 0.129 / 0.396
     - 0.267
     - +0.07 / +0.03
     - -0.88 / -0.02
   * - eco2t8
     - clk_dac_a inverter 316.980 1.89, clk_dac_b clock gate to 316.548
     - 0.164 / 0.424
     - 0.215
     - +0.06 / +0.00
     - -0.74 / +0.01
   * - eco2t9
     - as t8, clk_dac_a clock gate 3 sites east, clk_dac_b clock gate turned
     - 0.167 / 0.458
     - 0.254
     - +0.06 / -0.00
     - -0.84 / -0.01
   * - eco2t10
     - as t8, clk_dac_a clock gate turned, clk_dac_b clock gate turned
     - 0.167 / 0.337
     - 0.254
     - +0.16 / +0.03
     - -0.83 / -0.01
   * - eco2t11
     - clk_dac_a inverter 316.764 1.89, clk_dac_b clock gate turned
     - 0.202 / 0.441
     - 0.263
     - +0.09 / +0.01
     - -0.86 / -0.03
   * - eco2t12
     - clk_dac_a inverter 316.980 1.62, clk_dac_b clock gate turned
     - 0.193 / 0.520
     - 0.269
     - +0.03 / -0.01
     - -0.89 / -0.02
   * - eco2t13
     - clk_dac_a inverter 317.034 1.62, the same
     - 0.166 / 0.520
     - 0.269
     - +0.02 / +0.01
     - -0.89 / -0.02
   * - eco2t14
     - clk_dac_a inverter 317.088 1.62, the same
     - 0.174 / 0.508
     - 0.269
     - +0.02 / -0.01
     - -0.89 / -0.02
   * - eco2t15
     - clk_dac_a inverter 317.142 1.62, the same
     - 0.151 / 0.506
     - 0.269
     - +0.02 / -0.00
     - -0.89 / -0.02
   * - eco2t16
     - clk_dac_a inverter 316.926 1.62, the same
     - 0.179 / 0.530
     - 0.269
     - +0.03 / +0.00
     - -0.89 / -0.02
   * - eco2t17
     - as t15, clk_dac_a clock gate 3 sites east
     - 0.151 / 0.517
     - 0.269
     - +0.02 / -0.00
     - -0.89 / -0.02
   * - eco2t18
     - as t15, clk_dac_a clock gate 2 sites east
     - 0.151 / 0.512
     - 0.269
     - +0.02 / -0.01
     - -0.89 / -0.02
   * - eco2t19
     - as t15, clk_dac_a clock gate 4 sites east
     - 0.151 / 0.533
     - 0.269
     - +0.00 / +0.00
     - -0.89 / -0.02
   * - eco2t20
     - clk_dac_a inverter 317.088 1.62, clk_dac_a clock gate 3 sites east
     - 0.174 / 0.520
     - 0.269
     - +0.03 / -0.01
     - -0.89 / -0.02

Moving the clk_dac_b inverter lengthened its output wire as much as its input wire (eco2t4), which left the path's
fall slow at FF. Turning its clock gate in place moved the gate's output pin away from the inverter and added
0.19 to 0.21 fF before it alone. On the clk_dac_a side each row down added more before the inverter than after
it, and moving the clock gate east added only before it. Trial eco2t19 met both corners and is the ECO. Rebuilt by
``make eco2`` on eight threads it gave the same wires (0.151, 0.533 and 0.269 fF) and the same delays.

Trial driver
------------

``make eco2-trials`` runs ``scripts/eco2_trials.py`` on the list in ``eco/eco2/trials.txt``, which holds the 20
trials above in their order, each as a name and its moves in the form of ``ECO2_MOVES``. Each trial is made by
``make eco2-trial`` as its own flow variant: the ECO stage with the trial's moves and no swap, as the recorded
trials ran (their change reports list no swap), then the flow's fill, final SDC and report stages, which extract
the wires, then ``scripts/mux_trim.tcl`` at SS and FF with the LVT inverter and RVT NAND of ``MUX_TRIM_CHOSEN``.
A swap keeps every wire, so the figures are those of the ECO with its swaps. Two trials run at a time, each route
on three threads, and every trial starts from clean folders. The stage takes ECO 1's routed top as it stands and
never rebuilds it.

The driver reads the totals of ``_06_``, ``_08_`` and ``_07_`` from each trial's SPEF file and the fall less rise
of both paths from its timing, and selects by the bounds of the specification, section Clock trees:

* the clk_dac_a path passes a fall exactly as fast as a rise at SS and at FF, in steps of the SDF file's 10 fs,
* the clk_dac_b path passes a fall no slower than a rise at SS and at FF,
* the ECO's route check (``eco2_drc.rpt``) is empty.

Of several trials that meet all three, the one with the shortest clk_dac_a path at SS, then at FF, is taken, and
of equal ones the first listed. The driver prints the selected moves in the form of ``ECO2_MOVES`` and fails
unless they are the Makefile's. It also fails when a trial fails to run, when a trial's change report holds other
moves than its line, and when a SPEF file, timing row or route check is missing or not read.

Run of commit d42f8a0, on ECO 1's routed database copied from the development build (sha256 e3b03f91e910c1ae),
in 271 s (20 to 28 s a trial):

.. code-block:: text

   eco2_trials: all trials routed and timed in 254 s
   eco2_trials: trials that meet both bounds: eco2t19
   eco2_trials: eco2t19 selected
   ECO2_MOVES = u_clocks.u_lane_mux.u_inv_a 317.142 1.62 MY u_clocks.u_lane_mux.u_gate_a.u_icg 319.518 2.43 MX u_clocks.u_lane_mux.u_gate_b.u_icg 317.520 1.62 R0
   eco2_trials: the selected moves are the Makefile's ECO2_MOVES

Only eco2t19 meets the bounds, and the driver selects the places of ``ECO2_MOVES``. Every wire load equals the
table above, and so does every fall less rise, shown here beside the recorded one. Each trial's SPEF file, DEF
file and netlist are byte for byte those of the recorded trial in the development build, although the flow stages
of the recorded trials ran on eight threads. The clk_dac_a path's rise delay, which the record did not give, is
that of this run. Loads are in fF and delays in ps, SS / FF.

.. list-table::
   :header-rows: 1

   * - Trial
     - After / before the clk_dac_a inverter, before the clk_dac_b inverter
     - clk_dac_a rise delay
     - clk_dac_a fall less rise
     - Recorded
     - clk_dac_b fall less rise
     - Recorded
     - Selected
   * - eco2t1
     - 0.254 / 0.230 / 0.084
     - 43.64 / 23.32
     - +0.23 / +0.02
     - +0.23 / +0.02
     - -0.29 / +0.06
     - -0.29 / +0.06
     - no
   * - eco2t2
     - 0.362 / 0.100 / 0.169
     - 43.52 / 23.29
     - +0.35 / +0.00
     - +0.35 / +0.00
     - -0.34 / +0.05
     - -0.34 / +0.05
     - no
   * - eco2t3
     - 0.472 / 0.018 / 0.242
     - 43.63 / 23.35
     - +0.46 / -0.03
     - +0.46 / -0.03
     - +0.01 / +0.08
     - +0.01 / +0.08
     - no
   * - eco2t4
     - 0.092 / 0.373 / 0.097
     - 43.65 / 23.29
     - +0.06 / +0.02
     - +0.06 / +0.02
     - +0.00 / +0.09
     - +0.00 / +0.09
     - no
   * - eco2t5
     - 0.123 / 0.398 / 0.248
     - 43.86 / 23.38
     - +0.07 / +0.02
     - +0.07 / +0.02
     - -0.80 / -0.03
     - -0.80 / -0.03
     - no
   * - eco2t6
     - 0.151 / 0.416 / 0.240
     - 44.02 / 23.48
     - +0.06 / +0.02
     - +0.06 / +0.02
     - -0.82 / -0.00
     - -0.82 / -0.00
     - no
   * - eco2t7
     - 0.129 / 0.396 / 0.267
     - 43.88 / 23.40
     - +0.07 / +0.03
     - +0.07 / +0.03
     - -0.88 / -0.02
     - -0.88 / -0.02
     - no
   * - eco2t8
     - 0.164 / 0.424 / 0.215
     - 44.11 / 23.53
     - +0.06 / +0.00
     - +0.06 / +0.00
     - -0.74 / +0.01
     - -0.74 / +0.01
     - no
   * - eco2t9
     - 0.167 / 0.458 / 0.254
     - 44.31 / 23.66
     - +0.06 / -0.00
     - +0.06 / -0.00
     - -0.84 / -0.01
     - -0.84 / -0.01
     - no
   * - eco2t10
     - 0.167 / 0.337 / 0.254
     - 43.86 / 23.43
     - +0.16 / +0.03
     - +0.16 / +0.03
     - -0.83 / -0.01
     - -0.83 / -0.01
     - no
   * - eco2t11
     - 0.202 / 0.441 / 0.263
     - 44.31 / 23.62
     - +0.09 / +0.01
     - +0.09 / +0.01
     - -0.86 / -0.03
     - -0.86 / -0.03
     - no
   * - eco2t12
     - 0.193 / 0.520 / 0.269
     - 44.61 / 23.79
     - +0.03 / -0.01
     - +0.03 / -0.01
     - -0.89 / -0.02
     - -0.89 / -0.02
     - no
   * - eco2t13
     - 0.166 / 0.520 / 0.269
     - 44.50 / 23.73
     - +0.02 / +0.01
     - +0.02 / +0.01
     - -0.89 / -0.02
     - -0.89 / -0.02
     - no
   * - eco2t14
     - 0.174 / 0.508 / 0.269
     - 44.49 / 23.72
     - +0.02 / -0.01
     - +0.02 / -0.01
     - -0.89 / -0.02
     - -0.89 / -0.02
     - no
   * - eco2t15
     - 0.151 / 0.506 / 0.269
     - 44.39 / 23.67
     - +0.02 / -0.00
     - +0.02 / -0.00
     - -0.89 / -0.02
     - -0.89 / -0.02
     - no
   * - eco2t16
     - 0.179 / 0.530 / 0.269
     - 44.59 / 23.78
     - +0.03 / +0.00
     - +0.03 / +0.00
     - -0.89 / -0.02
     - -0.89 / -0.02
     - no
   * - eco2t17
     - 0.151 / 0.517 / 0.269
     - 44.47 / 23.73
     - +0.02 / -0.00
     - +0.02 / -0.00
     - -0.89 / -0.02
     - -0.89 / -0.02
     - no
   * - eco2t18
     - 0.151 / 0.512 / 0.269
     - 44.46 / 23.72
     - +0.02 / -0.01
     - +0.02 / -0.01
     - -0.89 / -0.02
     - -0.89 / -0.02
     - no
   * - eco2t19
     - 0.151 / 0.533 / 0.269
     - 44.57 / 23.74
     - +0.00 / +0.00
     - +0.00 / +0.00
     - -0.89 / -0.02
     - -0.89 / -0.02
     - yes
   * - eco2t20
     - 0.174 / 0.520 / 0.269
     - 44.56 / 23.78
     - +0.03 / -0.01
     - +0.03 / -0.01
     - -0.89 / -0.02
     - -0.89 / -0.02
     - no

Each check of the driver was seen to fail once on a bad input, with the trials' results of this run read again
(``--no-run``) unless noted:

.. list-table::
   :header-rows: 1

   * - Input
     - Driver's message
   * - the list without eco2t19
     - ``FAIL no trial meets the bounds of both paths on a clean route``
   * - eco2t19's clock gate listed at 319.464
     - ``FAIL eco2t19: .../eco2t19/eco2_changes.txt holds moves '...', the list '...'``
   * - ``ECO2_MOVES`` with eco2t17's clock gate
     - ``FAIL the selected moves differ from the Makefile's ECO2_MOVES = ...``
   * - eco2t19's FF fall doctored to 23.75 ps (+0.01)
     - ``FAIL no trial meets the bounds of both paths on a clean route``
   * - eco2t19's timing without its row
     - ``FAIL .../eco2t19/eco2.txt: one row of parasitics / candidate / ... expected``
   * - a line in eco2t19's route check
     - ``FAIL no trial meets the bounds of both paths on a clean route``
   * - a trial on a cell that does not exist, run beside one that passes
     - ``eco2t99 failed (exit 2)`` and ``FAIL trials that failed: eco2t99``

The driver confirms the choice among the listed trials only, and searches no other place. The tie rule has not
been exercised, because one trial meets the bounds. The ECO stage with its swaps was not run here for eco2t19
(``make eco2`` rebuilt it with the same wires, above). Each timing session of ``scripts/mux_trim.tcl`` takes four
threads, so two trials can hold eight for a few seconds. The trials leave about 0.5 GB each in the build folder.
A first run at commit 777083e, before the route check was added, gave the same table in 287 s.

The ECO
-------

.. code-block:: text

   moved u_clocks.u_lane_mux.u_inv_a from 317.952 2.43 R180 to 317.142 1.62 MY
   moved u_clocks.u_lane_mux.u_gate_a.u_icg from 319.302 2.43 MX to 319.518 2.43 MX
   moved u_clocks.u_lane_mux.u_gate_b.u_icg from 317.52 1.62 MY to 317.520 1.62 R0
   rerouted clk_dac_a, clk_dac_b, net27098, u_clocks.u_lane_mux._06_, _07_, _08_, u_gate_a._01_, u_gate_b._01_
   swapped u_clocks.u_lane_mux.u_inv_a INVx2_ASAP7_75t_SL to INVx2_ASAP7_75t_L
   swapped u_clocks.u_lane_mux.u_nand NAND2xp5_ASAP7_75t_L to NAND2xp5_ASAP7_75t_R
   cells added 0
   cells removed 0

No other cell moved, and the eight nets of the moved cells were routed again with every other wire kept. The
swaps change the flavour only, so the routed pins and wires stand. ``eco/eco2/rtl_mux.patch`` makes the same swaps
in the RTL, and ``make eco2-equiv`` proved the routed netlist equal to the RTL of both ECOs (``EQUIVALENT (exit
0)``).

The stage stops on a swap that is not a flavour of the same cell and on a move that legalization would shift.
Both were seen once on ECO 1's database:

.. code-block:: text

   txrs eco2: INVx3_ASAP7_75t_L has another outline than INVx2_ASAP7_75t_SL at u_clocks.u_lane_mux.u_inv_a
   txrs eco2: u_clocks.u_lane_mux.u_inv_a was legalized to 317.196 2.16 MY, not 317.412 2.43 R180

Slack before and after
----------------------

``make eco2-paths`` times ECO 1's and ECO 2's routed tops alone, each mode and corner in a session of its own.
The worst slack over the top is unchanged in every mode and corner (full mode: setup +16.64 ps at SS and
+171.96 ps at FF, hold +15.36 ps at SS and +0.93 ps at FF). The lane clock reaches each ``clk_lane`` pin later
by the slower path, and the mux's select flops gain setup slack:

.. list-table::
   :header-rows: 1

   * - Figure, full mode
     - ECO 1, SS
     - ECO 2, SS
     - ECO 1, FF
     - ECO 2, FF
   * - late rising arrival at ``u_lane0/clk_lane``
     - 243.83 ps
     - 250.12 ps
     - 150.28 ps
     - 152.52 ps
   * - setup slack of the select flops
     - 275.64 ps
     - 287.15 ps
     - 508.82 ps
     - 514.06 ps
   * - hold slack of the select flops
     - 39.74 ps
     - 39.81 ps
     - 16.40 ps
     - 16.46 ps
