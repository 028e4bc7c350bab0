Integration notes
=================

Patchouli-TXRS is delivered to chip integration as one hardened block, ``txrs_top``, on ASAP7. The block is 371.844 x 248.130 um. It contains four placed copies of the hardened lane partition ``txrs_lane`` along its south edge (``u_lane0`` to ``u_lane3`` for the XI, XQ, YI and YQ lanes, west to east), the 16 FIFO macros ``fakeregfile_128x64`` in a band along its north edge, and the shared logic between them. The south-east corner is a keep-out for the DAC PLL. These notes were written for release 1.0, built from commit 8b1b1d9, and carry the later releases' changes in sections of their own. The hand-off carries release 1.3: the top with ECO 1 and ECO 2 and the lanes of release 1.0, because it is the only top whose rate-switch runs meet the bound and its sign-off passes. Every level passes the sign-off command, but the design is not signed off, because the items under Known limits stay open. Every figure below names the run that gave it.

The ports and registers are described in the interface document, and the register map in the specification, section Registers. These notes give what the chip needs around them.

Pins
----

Every signal pin is a rectangle at the die edge, as wide as the layer's default wire width (0.024 um) and 0.192 um deep. Pins on the north and south edges are vertical on M5, and pins on the west edge are horizontal on M4. The east edge has no pins. Bus bits are placed in ascending order, west to east on the north and south edges and north to south on the west edge. Positions are pin centres in um from the block's south-west corner, as the abstract of top_32 gives them.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports (width)
     - Layer
     - Order and position
   * - north
     - ``host_data`` (1024)
     - M5
     - bits 256L to 256L+255 above bank L, x 23.772 to 307.596
   * - north
     - ``clk_host``, ``host_ready``, ``host_valid``, ``rst_host_n``
     - M5
     - in this order above the gap between banks 1 and 2, x 143.148 to 188.172
   * - south
     - ``dac_xi``, ``dac_xq``, ``dac_yi``, ``dac_yq`` (256 each)
     - M5
     - lane L's port below lane L, each bit straight below the lane pin that drives it at a pitch of 0.24 um, x 18.300 to 79.740, 96.060 to 157.500, 173.820 to 235.260 and 251.580 to 313.020
   * - south
     - ``clk_dac_a``, ``clk_dac_b``, ``rst_dac_n``
     - M5
     - in this order in the clock channel east of lane 3, beside the keep-out, x 320.988, 322.716 and 324.444
   * - west
     - ``clk_ahb``, ``rst_ahb_n``, ``ahb_haddr`` (8), ``ahb_hrdata`` (32), ``ahb_hready``, ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hsel``, ``ahb_hsize`` (3), ``ahb_htrans`` (2), ``ahb_hwdata`` (32), ``ahb_hwrite``
     - M4
     - in this order from the north, y 246.876 to 214.092
   * - west
     - ``clk_rx``, ``rst_rx_n``, ``rx_phase`` (32), ``rx_ref_switch``
     - M4
     - in this order, y 213.708 to 200.268
   * - west
     - ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in`` (40), ``scan_out`` (40)
     - M4
     - in this order beside lane 0, y 198.876 to 2.268

The lane (75.600 x 197.100 um) has its pins on M5 only. They matter to the chip only through the lane's own views.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports (width)
     - Order
   * - north
     - ``scan_in`` (8), ``rd_data`` (256), ``ph_mu`` (224), ``scan_out`` (8)
     - eight groups west to east, group i holding ``scan_in[i]``, then the eight ``rd_data`` bits and seven ``ph_mu`` bits of each of columns 4i to 4i+3, then ``scan_out[i]``
   * - north
     - ``rst_lane_n``, ``rd_valid``, ``ph_adv`` (6), ``ph_realign``, ``scan_en``
     - in this order after column 15, at the middle of the edge
   * - south
     - ``dac_data`` (256), ``clk_lane``
     - ``dac_data[0]`` to ``dac_data[127]``, ``clk_lane`` at the centre, then ``dac_data[128]`` to ``dac_data[255]``

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency (period)
     - Supplied by
     - Use
   * - ``clk_dac_a``
     - 1.35 GHz (740.74 ps)
     - DAC PLL
     - lane clock at full rate
   * - ``clk_dac_b``
     - 1.08 GHz (925.92 ps)
     - DAC PLL
     - lane clock at reduced rate
   * - ``clk_host``
     - 1.40 GHz (714.28 ps)
     - transmit DSP, with the host stream
     - host ingress and FIFO write side
   * - ``clk_rx``
     - 1.25 GHz (800.00 ps)
     - receiver, with ``rx_phase``
     - receive phase capture
   * - ``clk_ahb``
     - 500 MHz (2000.00 ps)
     - AHB-Lite bus
     - register slave
   * - ``scan_clk``
     - 200 MHz (5000.00 ps)
     - tester
     - every scan flop, in shift only

All clocks are asynchronous to each other, and no phase relation between the two DAC clocks is assumed. Every crossing is bounded at one period of the faster clock and made safe by a synchronizer or a qualified handshake (the specification, section Crossings). The constraints take every clock with a 50% duty cycle, 3% of the period as setup uncertainty and 8 ps as hold uncertainty. ``scan_clk`` may be stopped outside shift.

Both DAC clocks must run whenever ``rst_dac_n`` is released, whichever rate is selected. The glitch-free mux synchronizes its select into both of them and starts the new side only once the old side has been seen off. A switch towards a stopped clock leaves the lane clock stopped, and every AHB access to a lane register then stalls the bus with ``ahb_hreadyout`` low (from the RTL, not simulated).

The lane clock is one tree from the mux to every lane-clock sink in the top, the FIFO macros and all four lanes. Measured flat over its 54,978 sinks, and over the 1,166 sinks of ``clk_host`` (flat timing of top_32):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Insertion from the DAC pin (ps)
     - Lane clock skew (ps)
     - ``clk_host`` skew (ps)
   * - full
     - SS
     - 532.4
     - 50.8
     - 17.2
   * - full
     - FF
     - 353.0
     - 57.6
     - 9.8
   * - reduced
     - SS
     - 544.3
     - 50.8
     - 17.2
   * - reduced
     - FF
     - 356.1
     - 57.6
     - 9.8
   * - limit (specification, section Clock trees)
     -
     - 650
     - 120
     - 60

In the full mode at SS the lanes' own sinks, the DAC output registers among them, are reached 481.6 to 491.6 ps after the ``clk_dac_a`` pin, the top's registers 482.4 to 532.4 ps and the FIFO macros 486.3 to 526.1 ps after it.

Rate switch
-----------

Software selects the rate with bit 0 (``rate``) of the CTRL register at offset 0x04. A 0 runs the lanes on ``clk_dac_a`` at full rate and a 1 on ``clk_dac_b`` at reduced rate. CTRL is in the lane domain and resets to full rate. The write should keep ``loop_en`` as it stands. The nominal step of the new rate (STEP_REDUCED, or STEP_FULL) enters the step target at the next loop update or at interval cycle 640, whichever comes first, and is applied at the next apply strobe, so a write in interval cycles 640 to 767 takes effect up to 1,151 lane cycles later. The new rate's gains (GAIN_P_REDUCED and GAIN_I_REDUCED, or the full-rate pair) are used from the next update, also when it comes before that strobe. This holds while ``rst_rx_n`` is asserted too, when the loop's correction is held. The loop's error and integrator are kept, so both rates' registers should be programmed before the first switch. The interface document, section Where requests meet, gives how a switch meets other requests.

The mux closes the active side's clock gate within a few edges of that clock, and opens the other side only after its own synchronizer has seen the first side closed. The lane clock, and with it every DAC port, therefore sees one long low phase, during which no samples are launched. Samples then resume at the new rate, aligned, without a block of zero outputs. The specification's bound is that no phase at the mux output is shorter than half a ``clk_dac_a`` period, 370.37 ps (section Clock trees).

Rate-switch netlist simulations of both tops, 20 switches at each corner, with ideal clocks of 50% duty cycle at the pins. The figures are those of ``make switch-corners`` (release 1.0's top, the routed database of top_32) and ``make eco1-switch`` (release 1.1's top), run on the layouts of the release 1.1 build:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0, SS
     - 1.0, FF
     - 1.1, SS
     - 1.1, FF
   * - shortest high and low phase at the mux output
     - 370.05 and 370.69 ps
     - 370.25 and 370.49 ps
     - 370.36 and 370.38 ps
     - 370.34 and 370.40 ps
   * - verdict against half a ``clk_dac_a`` period (370.37 ps)
     - MISS
     - MISS
     - MISS
     - MISS
   * - low phase at the mux output during each hand-over
     - 1,174.62 to 2,415.53 ps
     - 1,191.00 to 2,424.96 ps
     - 1,173.26 to 2,416.35 ps
     - 1,190.20 to 2,425.58 ps
   * - lane cycles from the CTRL write to aligned output
     - 0 at every switch
     - 0 at every switch
     - 0 at every switch
     - 0 at every switch
   * - delay from the ``clk_dac_a`` and ``clk_dac_b`` pins to the mux output
     - 39.13 and 50.96 ps
     - 21.98 and 25.22 ps
     - 39.61 and 52.57 ps
     - 21.84 and 25.79 ps
   * - shortest high and low phase at each lane's ``clk_lane`` pin
     - 387.47 and 353.24 ps
     - 376.15 and 364.57 ps
     - 387.48 and 353.23 ps
     - 376.23 and 364.49 ps
   * - DAC port samples settled before and held after each rising ``clk_lane`` edge of ``u_lane0``
     - 376.63 and 259.26 ps
     - 520.71 and 157.99 ps
     - 376.63 and 259.26 ps
     - 520.71 and 157.99 ps

The phases are measured to the 10 fs step of the runs, and they agree with the late delays summed from the SDF. Both tops miss the bound at both corners, so the rate-switch tables of both hand-offs read MISS. The cause is the path from the ``clk_dac_a`` pin to the mux output, which passes a falling edge faster than a rising one: 38.81 against 39.13 ps at SS and 21.86 against 21.98 ps at FF in release 1.0, and 39.60 against 39.61 ps and 21.81 against 21.84 ps in release 1.1. With a source of even duty the high phase is half a period less that difference, and any duty-cycle error of the PLL's clocks adds to it directly. The misses stay open in the pending list as ``switch.txrs_top.phase`` (release 1.0) and ``switch.txrs_top_eco1.phase`` (release 1.1), as the record of those tops. Release 1.0's own monitor rounded every phase up to whole picoseconds and reported 371 ps, and a pass, for the same 1.0 layout. The ``clk_lane`` pins see their short low phase in steady operation too, because the trunk from the mux to the lanes passes a falling edge about 17 ps later than a rising one at SS (6 ps at FF).

Release 1.3's top (ECO 2) meets the bound. Its clk_dac_a path passes both edges in 44.57 ps at SS and 23.74 ps at FF, summed from the SDF at its 10 fs, so every phase at the mux output is exactly half a period, as the specification, section Clock trees, derived before the ECO was made. ``make eco2-switch`` ran 20 switches with each of seeds 1, 2 and 3 at both corners, on the routed database of ``make eco2``, in the release run of release 1.3:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3, SS, seeds 1 / 2 / 3
     - 1.3, FF, seeds 1 / 2 / 3
   * - shortest high and low phase at the mux output, predicted from the SDF
     - 370.37 and 370.37 ps
     - 370.37 and 370.37 ps
   * - shortest high and low phase at the mux output, measured
     - 370.37 and 370.37 ps with each seed
     - 370.37 and 370.37 ps with each seed
   * - verdict against half a ``clk_dac_a`` period (370.37 ps)
     - PASS with each seed
     - PASS with each seed
   * - low phase at the mux output during each hand-over
     - 1,172.76 to 2,454.00 ps
     - 1,189.99 to 2,435.06 ps
   * - lane cycles from the CTRL write to aligned output
     - 0 at every switch
     - 0 at every switch
   * - delay from the ``clk_dac_a`` and ``clk_dac_b`` pins to the mux output
     - 44.57 and 58.03 ps
     - 23.74 and 27.78 ps
   * - shortest high and low phase at each lane's ``clk_lane`` pin
     - 387.11 and 353.60 ps
     - 376.26 and 364.46 ps

The clk_dac_a path is 4.96 ps slower at SS than release 1.1's, and with the slower edge that the RVT NAND passes on, the lane clock's flat insertion grew by 6.3 ps to 539.8 ps at SS in the full mode (``make eco2-flat``). Both rates' phases at the lane pins keep the trunk's own difference between its edges, as before.

Resets
------

.. list-table::
   :header-rows: 1

   * - Port
     - Domain
     - Synchronized into
   * - ``rst_dac_n``
     - lane clock, and the partitions as ``rst_lane_n`` two lane cycles later
     - lane clock, ``clk_host`` (a plain two-flop synchronizer), ``clk_rx`` and ``clk_ahb``
   * - ``rst_host_n``
     - ``clk_host``
     - ``clk_host``, lane clock and ``clk_ahb``
   * - ``rst_rx_n``
     - ``clk_rx``
     - ``clk_rx``, lane clock and ``clk_ahb``
   * - ``rst_ahb_n``
     - ``clk_ahb``
     - ``clk_ahb``, and the lane, ``clk_host`` and ``clk_rx`` ends of the register handshakes

Every reset is active low, asserted asynchronously and released through a two-flop synchronizer in each domain that it reaches. All other flops reset synchronously, so the clocks must run while a reset is asserted, and a pulse must last at least four cycles of the slowest clock that it reaches (8 ns covers every domain). What each reset does alone is given in the specification, section Resets. The transmit DSP must share ``rst_host_n``, because ``host_ready`` is forced low by that reset without waiting for a ``clk_host`` edge. While ``scan_mode`` is high the reset ports bypass their synchronizers.

The specification sets no order of release. Each domain leaves reset on its own, and a register of a domain answers ERROR until that domain's release is seen in ``clk_ahb``. Bring-up releases all four together:

#. Release all four resets with every functional clock running. The lane clock starts at full rate, the loop is open and the lanes output zero.
#. Program STEP_FULL, STEP_REDUCED, the gains of both rates (the specification, section Gains), BO_DEPTH and LOCK_THRESH, and select the rate in CTRL. LOCK_THRESH must lie above the error that the snapshot's capture alone brings, 31 samples at full rate and 25 at reduced rate at the reset step (specification, section Lock), since its reset value of one sample never reports lock.
#. Start the host stream. Once the FIFO holds BO_DEPTH words a build-out runs, STATUS.running is set and aligned output starts.
#. Set CTRL.loop_en. STATUS.lock follows once the error stays within LOCK_THRESH for LOCK_COUNT updates, with LOCK_THRESH set as in step 2.

``rst_dac_n`` also clears the mux's select flops asynchronously, which returns the lane clock to ``clk_dac_a`` at once. Asserted at the reduced rate, it can therefore cut one low phase of the lane clock short while the lane domain enters reset. This follows from the RTL and no simulation covers it.

Port budgets
------------

Each port's budget counts from the mean clock arrival at the registers of its domain, which the constraints take as a reference pin inside the block (Timing budgets, section Top level). Every minimum delay is 0. In every mode each input, clocks included, is driven by ``BUFx4_ASAP7_75t_R`` and each output carries 4 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Full
     - Reduced
     - Shift
   * - ``host_data``, ``host_valid`` (input), ``host_ready`` (output)
     - ``clk_host``, 320 ps
     - ``clk_host``, 320 ps
     - ``shift_host``, 2000 ps
   * - ``rx_phase``, ``rx_ref_switch`` (input)
     - ``clk_rx``, 400 ps
     - ``clk_rx``, 400 ps
     - ``shift_rx``, 2000 ps
   * - ``ahb_*`` inputs and outputs
     - ``clk_ahb``, 1100 ps
     - ``clk_ahb``, 1100 ps
     - ``shift_ahb``, 2000 ps
   * - ``dac_*`` (output)
     - ``clk_dac_a``, 300 ps
     - ``clk_dac_b``, 370 ps
     - ``shift_lane``, 2000 ps
   * - ``scan_in``, ``scan_out``
     - clock of the chain, 20 ps
     - clock of the chain, 20 ps
     - shift clock of the chain, 2000 ps
   * - ``scan_mode``, ``scan_en``
     - held at 0
     - held at 0
     - held at 1
   * - ``rst_*_n``
     - 714.28 ps from the port, no hold check
     - 714.28 ps from the port, no hold check
     - 740.74 ps, or 5000 ps to flops on a shift clock, no hold check

The scan ports carry nothing in the functional modes, where their 20 ps only keeps every port constrained. The lane's own budgets, for timing the lane's views, are given in Timing budgets, section Lane partition.

Test
----

Every flop is a scan flop except the glitch-free mux's own flops and the reset synchronizers with asynchronous assertion. Each chain holds the flops of one clock domain, so no chain needs a lockup latch. Chain lengths are those of the scan flush simulations of top_32 and lane_14, which shifted through every chain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Domain
     - Length (flops)
   * - top chain 0
     - ``scan_in[0]``, ``scan_out[0]``
     - ``clk_host``
     - 1,144
   * - top chain 1
     - ``scan_in[1]``, ``scan_out[1]``
     - ``clk_rx``
     - 113
   * - top chains 2 to 6
     - ``scan_in[6:2]``, ``scan_out[6:2]``
     - lane clock
     - 1,116, 1,116, 1,117, 1,116 and 1,117
   * - top chain 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``clk_ahb``
     - 110
   * - chain i of lane L (32)
     - ``scan_in[8+8L+i]``, ``scan_out[8+8L+i]`` at the top, ``scan_in[i]``, ``scan_out[i]`` at the lane
     - lane clock
     - 1,542 (chain 0) and 1,543 (chains 1 to 7)

Top chains 1, 4 and 6 and chains 1 to 7 of every lane invert between ``scan_in`` and ``scan_out``. The longest chain takes 1,543 shift cycles to load.

The three modes are held by case analysis on one layout. ``scan_mode`` high selects ``scan_clk`` at the test mux at the root of every domain and takes the reset ports past their synchronizers. ``scan_en`` high makes every scan flop load SI and opens every clock gate. The lane has no ``scan_mode``, because its clock arrives through the top's test mux.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Lane clock mux
     - Clocks defined
   * - full
     - 0
     - 0
     - pin B of ``u_clocks/u_lane_mux/u_nand`` held at 1, so ``clk_dac_a`` alone passes
     - ``clk_dac_a``, ``clk_dac_b``, ``clk_host``, ``clk_rx``, ``clk_ahb``
   * - reduced
     - 0
     - 0
     - pin A held at 1, so ``clk_dac_b`` alone passes
     - as in full
   * - shift
     - 1
     - 1
     - not held
     - ``scan_clk``, one generated clock at each test mux output (``shift_lane``, ``shift_host``, ``shift_rx``, ``shift_ahb``), ``clk_dac_a`` and ``clk_dac_b``

``scan_clk`` reaches each domain through that domain's own test mux and tree, and the insertions differ by up to about 1 ns, so the shift constraints time every port from its own domain's shift clock. The mux's select flops stay on the DAC clocks in shift, which is why the shift mode defines them too. Shift hold is met by 15.36 ps at SS and 8.99 ps at FF (flat timing of top_32). Capture with ``scan_mode`` high and ``scan_en`` low is not one of the timed modes.

Power
-----

The sign-off command computes power in the first mode only, the full mode, at its typical corner, over the bench's workload run (5,962.6 ns of simulated time). Its activity comes from a run without cell delays, so glitch power is left out. The top's figure counts each lane with the power of the lane's own run and each FIFO macro with its Liberty power plus the 4 mW that the requirements assume for IR drop (the specification, section Layers and power grid). The macro has a typical-only view, so the top's figure and everything that rests on it are estimates.

.. list-table::
   :header-rows: 1

   * - Part
     - Full rate, TT (mW)
     - Run
   * - one lane (clock 8.3, registers 38.0, combinational logic 29.8)
     - 76.2
     - lane_14
   * - four lanes
     - 304.8
     - lane_14, counted in top_32
   * - FIFO macros, Liberty power (about 7.56 each)
     - 121.0 (estimate)
     - top_32
   * - FIFO macros, stated power (4.0 each)
     - 64.0 (estimate)
     - top_32
   * - top logic (clock 4.4, registers 8.3, combinational logic 17.0)
     - 29.7
     - top_32
   * - total
     - 519.4 (estimate)
     - top_32

Power and IR drop in every mode are in section Power and IR drop by mode below; the scaled reduced-rate estimate of release 1.0 is withdrawn.

Power and IR drop by mode
-------------------------

From ``make power``, ``make power-stability`` and ``make power-zero`` on the routed layout that release 1.2 carries (the ECO 1 top and the 1.0 lanes), record ``runs/power_1_3.rst``. The full and reduced modes count glitch power: the top's netlist runs with its routed delays and the lanes as their RTL, and each lane's netlist runs with its own routed delays, driven by the ports that a zero-delay run of the whole top recorded for it, each input at its routed arrival after the lane clock. Each lane's output matched the zero-delay top's in every cycle. The activity window is 600 to 1600 ns of the top testbench's ``workload`` run at full rate and of its ``reduced`` run at reduced rate; doubling it to 2000 ns changed no total by more than 0.03%. The shift mode, a random pattern shifted through all 40 scan chains at scan_clk 200 MHz, was simulated at zero delay only, without glitches. Power is read at the sign-off command's typical corner (0.70 V) and at FF (0.77 V) for the worst case, both from activity with the typical delays. Each FIFO macro counts at its Liberty power plus the specification's 4 mW; the macro's view is typical-only and serves both corners, so every top figure is an estimate. The lane figures are those of the lane instance of highest power; the four differ by less than 0.2 mW.

Lane, the instance of highest power (mW)

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Clock network
     - Registers
     - Combinational
     - Leakage
     - Total
     - Four lanes, total each
   * - full, routed delays
     - TT
     - 8.6
     - 40.3
     - 37.8
     - 0.073
     - 86.7
     - 86.6 to 86.7
   * - full, routed delays
     - FF
     - 11.4
     - 52.4
     - 49.9
     - 0.043
     - 113.7
     - 113.6 to 113.7
   * - reduced, routed delays
     - TT
     - 6.9
     - 32.2
     - 30.3
     - 0.073
     - 69.4
     - 69.3 to 69.4
   * - reduced, routed delays
     - FF
     - 9.1
     - 41.9
     - 40.0
     - 0.043
     - 91.0
     - 90.9 to 91.0
   * - shift, zero delay
     - TT
     - 1.3
     - 5.8
     - 4.6
     - 0.072
     - 11.7
     - 11.6 to 11.7
   * - shift, zero delay
     - FF
     - 1.7
     - 7.5
     - 6.1
     - 0.043
     - 15.3
     - 15.1 to 15.3

Top with its four lanes and 16 FIFO macros (mW)

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Clock network
     - Registers
     - Combinational
     - FIFO macros, Liberty
     - FIFO macros, 4 mW each
     - Four lanes
     - Leakage
     - Total
   * - full, routed delays
     - TT
     - 4.6
     - 8.9
     - 19.3
     - 121.0 (estimate)
     - 64.0 (estimate)
     - 346.6
     - 2.45 (estimate)
     - 564.3 (estimate)
   * - full, routed delays
     - FF
     - 6.1
     - 11.5
     - 24.7
     - 121.0 (estimate)
     - 64.0 (estimate)
     - 454.5
     - 2.30 (estimate)
     - 681.7 (estimate)
   * - reduced, routed delays
     - TT
     - 3.9
     - 7.2
     - 15.5
     - 109.2 (estimate)
     - 64.0 (estimate)
     - 277.4
     - 2.45 (estimate)
     - 477.1 (estimate)
   * - reduced, routed delays
     - FF
     - 5.1
     - 9.3
     - 19.7
     - 109.2 (estimate)
     - 64.0 (estimate)
     - 363.7
     - 2.30 (estimate)
     - 571.1 (estimate)
   * - shift, zero delay
     - TT
     - 1.2
     - 3.0
     - 4.2
     - 19.3 (estimate)
     - 64.0 (estimate)
     - 46.6
     - 2.43 (estimate)
     - 138.3 (estimate)
   * - shift, zero delay
     - FF
     - 1.5
     - 3.9
     - 5.4
     - 19.3 (estimate)
     - 64.0 (estimate)
     - 60.8
     - 2.28 (estimate)
     - 155.0 (estimate)

The routed delays add 9% to a lane's power over the same window at zero delay and 5 to 6% to the top's, against the zero-delay run of the whole bench run, which is the sign-off command's kind of run, 10 to 12% and 5 to 9%.

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Corner
     - Zero delay, whole run (mW)
     - Routed delays against it
     - Zero delay, window (mW)
     - Routed delays against it
     - Routed delays, window (mW)
   * - txrs_lane
     - full
     - TT
     - 77.1
     - +12.4%
     - 79.5
     - +9.0%
     - 86.7
   * - txrs_top
     - full
     - TT
     - 524.1 (estimate)
     - +7.7%
     - 535.1 (estimate)
     - +5.5%
     - 564.3 (estimate)
   * - txrs_lane
     - full
     - FF
     - 101.0
     - +12.5%
     - 104.1
     - +9.2%
     - 113.7
   * - txrs_top
     - full
     - FF
     - 628.5 (estimate)
     - +8.5%
     - 642.9 (estimate)
     - +6.0%
     - 681.7 (estimate)
   * - txrs_lane
     - reduced
     - TT
     - 63.0
     - +10.1%
     - 63.6
     - +9.0%
     - 69.4
   * - txrs_top
     - reduced
     - TT
     - 452.6 (estimate)
     - +5.4%
     - 453.7 (estimate)
     - +5.2%
     - 477.1 (estimate)
   * - txrs_lane
     - reduced
     - FF
     - 82.5
     - +10.2%
     - 83.3
     - +9.2%
     - 91.0
   * - txrs_top
     - reduced
     - FF
     - 538.4 (estimate)
     - +6.1%
     - 540.0 (estimate)
     - +5.7%
     - 571.1 (estimate)

Static IR drop, against the specification's shares of 1% in a lane and 2% in the top. The worst mode is the full mode at both levels and both corners. The share is held to the sign-off command's figure (section Supplies and IR drop); these sessions read the top's VDD drop in the full mode at TT 0.17 points above it on the same currents, whatever the feed model, so their figures are the conservative side.

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Corner
     - Rail
     - Drop (mV)
     - Of supply
     - Share
     - Verdict
     - Worst instance
   * - txrs_lane
     - full, routed delays
     - TT (0.70 V)
     - VDD
     - 5.43
     - 0.78%
     - 1%
     - met
     - clkbuf_leaf_74_clk_lane
   * - txrs_lane
     - full, routed delays
     - TT (0.70 V)
     - VSS
     - 4.30
     - 0.61%
     - 1%
     - met
     - clkbuf_5_7__f_clk_lane
   * - txrs_top
     - full, routed delays
     - TT (0.70 V)
     - VDD
     - 13.58
     - 1.94% (estimate)
     - 2%
     - met
     - u_bank0.u_ram2.u_macro
   * - txrs_top
     - full, routed delays
     - TT (0.70 V)
     - VSS
     - 12.27
     - 1.75% (estimate)
     - 2%
     - met
     - clkbuf_leaf_60__2998_
   * - txrs_lane
     - full, routed delays
     - FF (0.77 V)
     - VDD
     - 6.47
     - 0.84%
     - 1%
     - met
     - clkbuf_leaf_74_clk_lane
   * - txrs_lane
     - full, routed delays
     - FF (0.77 V)
     - VSS
     - 5.12
     - 0.66%
     - 1%
     - met
     - clkbuf_5_7__f_clk_lane
   * - txrs_top
     - full, routed delays
     - FF (0.77 V)
     - VDD
     - 13.15
     - 1.71% (estimate)
     - 2%
     - met
     - clkbuf_leaf_26__2998_
   * - txrs_top
     - full, routed delays
     - FF (0.77 V)
     - VSS
     - 12.39
     - 1.61% (estimate)
     - 2%
     - met
     - clkbuf_leaf_60__2998_
   * - txrs_lane
     - reduced, routed delays
     - TT (0.70 V)
     - VDD
     - 4.35
     - 0.62%
     - 1%
     - met
     - clkbuf_leaf_74_clk_lane
   * - txrs_lane
     - reduced, routed delays
     - TT (0.70 V)
     - VSS
     - 3.44
     - 0.49%
     - 1%
     - met
     - clkbuf_5_7__f_clk_lane
   * - txrs_top
     - reduced, routed delays
     - TT (0.70 V)
     - VDD
     - 12.61
     - 1.80% (estimate)
     - 2%
     - met
     - u_bank0.u_ram2.u_macro
   * - txrs_top
     - reduced, routed delays
     - TT (0.70 V)
     - VSS
     - 11.11
     - 1.59% (estimate)
     - 2%
     - met
     - u_bank2.u_ram1.u_macro
   * - txrs_lane
     - reduced, routed delays
     - FF (0.77 V)
     - VDD
     - 5.18
     - 0.67%
     - 1%
     - met
     - clkbuf_leaf_74_clk_lane
   * - txrs_lane
     - reduced, routed delays
     - FF (0.77 V)
     - VSS
     - 4.10
     - 0.53%
     - 1%
     - met
     - clkbuf_5_7__f_clk_lane
   * - txrs_top
     - reduced, routed delays
     - FF (0.77 V)
     - VDD
     - 11.65
     - 1.51% (estimate)
     - 2%
     - met
     - u_bank0.u_ram2.u_macro
   * - txrs_top
     - reduced, routed delays
     - FF (0.77 V)
     - VSS
     - 11.04
     - 1.43% (estimate)
     - 2%
     - met
     - clkbuf_leaf_60__2998_
   * - txrs_lane
     - shift, zero delay
     - TT (0.70 V)
     - VDD
     - 0.86
     - 0.12%
     - 1%
     - met
     - clkbuf_leaf_74_clk_lane
   * - txrs_lane
     - shift, zero delay
     - TT (0.70 V)
     - VSS
     - 0.61
     - 0.09%
     - 1%
     - met
     - clkbuf_leaf_91_clk_lane
   * - txrs_top
     - shift, zero delay
     - TT (0.70 V)
     - VDD
     - 5.85
     - 0.84% (estimate)
     - 2%
     - met
     - u_bank0.u_ram2.u_macro
   * - txrs_top
     - shift, zero delay
     - TT (0.70 V)
     - VSS
     - 5.10
     - 0.73% (estimate)
     - 2%
     - met
     - u_bank2.u_ram1.u_macro
   * - txrs_lane
     - shift, zero delay
     - FF (0.77 V)
     - VDD
     - 1.02
     - 0.13%
     - 1%
     - met
     - clkbuf_leaf_74_clk_lane
   * - txrs_lane
     - shift, zero delay
     - FF (0.77 V)
     - VSS
     - 0.72
     - 0.09%
     - 1%
     - met
     - clkbuf_leaf_91_clk_lane
   * - txrs_top
     - shift, zero delay
     - FF (0.77 V)
     - VDD
     - 5.35
     - 0.69% (estimate)
     - 2%
     - met
     - u_bank0.u_ram2.u_macro
   * - txrs_top
     - shift, zero delay
     - FF (0.77 V)
     - VSS
     - 4.68
     - 0.61% (estimate)
     - 2%
     - met
     - u_bank2.u_ram1.u_macro

Comparison with the sign-off command, full mode, TT (mW)

.. list-table::
   :header-rows: 1

   * - Level
     - This flow's run
     - Part
     - Sign-off (mW)
     - This flow (mW)
     - Difference
   * - txrs_lane
     - zero delay, whole workload
     - total
     - 76.20
     - 77.13
     - +1.2%
   * - txrs_lane
     - with delays, window
     - total
     - 76.20
     - 86.67
     - +13.7%
   * - txrs_top
     - zero delay, whole workload
     - total
     - 519.43
     - 524.08
     - +0.9%
   * - txrs_top
     - with delays, window
     - total
     - 519.43
     - 564.33
     - +8.6%


Supplies and IR drop
--------------------

The top is fed from bumps on its M9 straps, on a grid of 50 um in both directions. VDD sites stand at x = 20 + 50i um and VSS sites half a pitch east, at x = 45 + 50i um, in rows at y = 25 + 50j um, each over a 16 um square pad footprint. Sites that would touch the keep-out are left out, which leaves 33 sites of each supply. Sign-off feeds each pad at both ends and the middle of every M9 strap it covers (297 points for VDD and 312 for VSS). The IR figures hold only for bumps at these sites.

The specification shares the static drop out as 1% inside a lane and 2% in the top. Sign-off, static, with ideal supplies at the feed points:

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - VDD
     - VSS
     - Run
   * - lane, fed at its M6 supply pins
     - 1%
     - 0.68% (4.74 mV)
     - 0.49% (3.45 mV)
     - lane_14
   * - top, fed at the bumps
     - 2%
     - 1.76% (12.3 mV, at ``u_bank0.u_ram2.u_macro``), estimate
     - 1.73% (12.1 mV), estimate
     - top_32

Both figures are for the full mode's power. The specification's share of the top is held to these figures, which the sign-off command judges against the limits. The project's own grid sessions read the same grid 0.17 points higher on VDD (1.93%, ``u_bank0.u_ram2.u_macro``) and equal on VSS (1.73%). Feeding each bump as one source over its whole 16 um pad instead of the three points a strap gave 1.91% and 1.72%, so the feed model is not the cause of the difference, which stays open (``runs/power_1_3.rst``, ``make power-feed``).

Keep-out
--------

The keep-out is the south-east corner of the block, x 325.296 to 371.844 um and y 0 to 82.890 um (46.548 x 82.890 um, one eighth of the die width by one third of its height). It holds no cell, pin, wire or supply shape of the block, and the abstract obstructs it on every layer from M1 to M9. The block's outline still covers it, so the chip's tools must allow what stands there to overlap the block.

Layers
------

.. list-table::
   :header-rows: 1

   * - Level
     - Signal routing
     - Supply
     - Pins
   * - lane
     - M2 to M6, M1 for cell pins
     - M1 and M2 rails, M5 straps (0.12 um, 5.4 um pitch), M6 straps (0.288 um, 5.4 um pitch)
     - signals on M5, VDD and VSS on M6 over the straps' whole length
   * - top
     - M2 to M7, M1 for cell pins
     - M1 and M2 rails, M5 straps (0.12 um, 2.7 um pitch), M6 straps (0.288 um, 5.4 um pitch), M7 straps (0.544 um, 5.4 um pitch), M8 (horizontal) and M9 (vertical) straps of 1.6 um at a 5.2 um pitch, and the FIFO macros' own M5 and M6 grid
     - signals on M4 and M5, VDD and VSS on M1 to M3 and M5 to M9

M8 and M9 carry power only. The top reaches the lanes' M6 supply pins from M7. In top_32 the routed wire runs 60.5, 94.5, 91.3, 53.2, 79.0 and 12.3 mm on M2 to M7, and in lane_14 59.6, 116.4, 68.0, 104.2 and 13.0 mm on M2 to M6.

No layer is free over the block. As measured on the abstract of top_32, its obstructions cover 92 to 98% of the block's area on M1, M2, M8 and M9, and 84%, 79%, 79%, 52% and 31% on M3 to M7 where the block's own wires and straps run, with hardly a track crossing the block clear on any layer. The chip should route no signal over the block. A route through the abstract's gaps on M6 or M7 would run beside the block's own nets, and no coupling to them has been analysed.

Hand-off files
--------------

``make handoff`` writes every file below into ``build/handoff`` for release 1.0's top, and the same files for the ECO tops into ``build/eco1/handoff`` (release 1.1) and ``build/eco2/handoff`` (release 1.3). LEVEL stands for each of ``txrs_lane`` and ``txrs_top``.

.. list-table::
   :header-rows: 1

   * - File
     - Target
     - Contents
   * - ``txrs_top/txrs_top.odb``, ``txrs_lane/txrs_lane.odb``
     - ``make odb``
     - routed databases
   * - ``txrs_top/txrs_top.gds``
     - ``make gds``
     - layout with the four lanes merged. The FIFO macros are empty cells, because the kit ships no layout for ``fakeregfile_128x64``, only its LEF and a typical Liberty view, so the memory's layout must be merged at integration.
   * - ``txrs_lane/txrs_lane.gds``
     - ``make gds``
     - layout of the lane
   * - ``LEVEL/LEVEL.lef``
     - ``make lef``
     - abstracts. The lane's is the one that the top was built against. The top's is drawn exactly in a 1 um band along each edge that holds pins, on M3 to M6, with each pin and 0.1 um behind it left open, and from the merged shapes elsewhere, so that no signal pin lies under an obstruction.
   * - ``LEVEL/LEVEL_MODE_CORNER.lib``
     - ``make lib``
     - timing models for each mode (``full``, ``reduced``, ``shift``) and corner (``ss``, ``tt``, ``ff``), each written in a session of its own from that mode's constraints without the port driving cells. Case analysis differs between the modes: the top's full-mode model has no ``clk_dac_b`` arcs, and only the shift models have the scan arcs.
   * - ``LEVEL/LEVEL.v``
     - ``make netlist``
     - routed netlists
   * - ``LEVEL/LEVEL_ss.spef``, ``LEVEL/LEVEL_tt.spef``, ``LEVEL/LEVEL_ff.spef``
     - ``make spef``
     - parasitics. The kit has one set of extraction rules, so the three files hold the same extraction.
   * - ``LEVEL/LEVEL_MODE_CORNER.sdc``
     - ``make sdc``
     - constraints of each mode, resolved at each corner on the extracted layout from the mode constraints that sign-off reads. Each port budget counts from the register pin nearest its domain's mean clock arrival, and that pin differs between corners, so each corner has its own file.
   * - ``switch_test.rst``
     - ``make switch-table``
     - the rate-switch test's table from the runs of ``make switch-corners`` at SS and FF: for each corner the bound, the shortest high and low phase near each of the 20 switches and in steady running, the lane cycles to aligned output after each switch, and the verdict (PASS or MISS). Every completed run is tabled, and a run that did not complete stops the hand-off. The tables of releases 1.0 and 1.1 read MISS and release 1.3's reads PASS, as given in section Rate switch.
   * - ``clocks_full.txt``, ``clocks_reduced.txt``
     - ``make clock-reports``
     - flat clock reports of the routed top with its four lanes at SS and FF, broken down by lane, top registers and FIFO macros, with ``clk_host`` skew
   * - ``readback.txt``
     - ``make handoff-check``
     - the read-back of every file: the databases timed in each mode at each corner from the hand-off SDC and SPEF, the netlists linked, each Liberty model's pins compared with the LEF, the LEF's pins checked free of obstructions, and each GDS opened, and every figure of the rate-switch table compared with the monitor's lines in the logs of its runs. The target fails on a missing file, a warning, negative slack, a covered pin, a table figure that differs from its run, or a MISS without its row in the pending list.

Release 1.1
-----------

Release 1.1 is the routed 1.0 top changed by ECO 1, with the same lanes. Its pins, pin order, outline, keep-out and clock tree are those of 1.0, and no 1.0 cell moved, so a chip built around the 1.0 abstract takes the 1.1 top unchanged. Two things change for integration:

* A pending build-out is taken as soon as the lane-side fill reaches BO_DEPTH while running (specification, section Phase build-out), where 1.0 waited for one word more and, with the host stream matched to the reads, could wait without bound.
* The glitch-free mux's clk_dac_a inverter and NAND are other cells in the same places, which bring the shortest phase at the mux output to 370.36 ps at SS and 370.34 ps at FF (from 370.05 and 370.25 ps), within 0.03 ps of half a clk_dac_a period but still short of it.

``make handoff`` writes the 1.1 views of the top into ``build/eco1/handoff`` under the same names as above, with the lane's views beside them, and reads them back. Its rate-switch table comes from the ECO's runs in ``build/eco1/switch`` and reads MISS at both corners.

Release 1.2
-----------

Release 1.2 carries release 1.1's layout unchanged (its clean run rebuilt every final database, netlist and SPEF byte for byte) and adds:

* the rate-switch table in both hand-off folders, written from the runs at SS and FF whether they pass or not, each figure read back against the monitor's lines; both tables read MISS (section Rate switch);
* power and static IR drop of both levels in every mode at TT and FF (section Power and IR drop by mode);
* the largest BO_DEPTH that is taken while running, derived in the specification, section Phase build-out, and stated in the interface, section BO_DEPTH.

The RTL is release 1.1's; no test found a fault, so there is no ECO 2. The release run is recorded under the title Release 1.2 in the run records.

Release 1.3
-----------

Release 1.3 is release 1.1's top changed by ECO 2, with the same lanes. ECO 2 adds and removes no cell and changes no connection. On the glitch-free mux, clk_dac_a's inverter becomes ``INVx2_ASAP7_75t_L`` and the NAND ``NAND2xp5_ASAP7_75t_R`` in their places, the inverter moves two rows down and clk_dac_a's clock gate four sites east, and clk_dac_b's clock gate is turned in its place. The eight nets of those cells were routed again and no other cell moved (run record of ECO 2). Pins, outline, keep-out and abstract are those of 1.0, so a chip built around the 1.0 or 1.1 abstract takes the 1.3 top unchanged. For integration:

* Every phase at the mux output is half a clk_dac_a period in the rate-switch runs, at SS and FF (section Rate switch).
* The lane clock arrives about 6 ps later at SS (2 ps at FF) at every sink behind the mux, so the top's timing views differ from 1.1's by that much on the DAC ports.

``make handoff`` writes the 1.3 views of the top into ``build/eco2/handoff`` under the same names as above, with the lane's views beside them, and reads them back. Its rate-switch table comes from the ECO's seed-1 runs in ``build/eco2/switch`` and reads PASS at both corners. The runs of seeds 2 and 3 have tables of their own there (``switch_test_seed2.rst``, ``switch_test_seed3.rst``).

ECO 3
-----

The hand-off's top is release 1.3's top changed by ECO 3, with the same lanes. ECO 3 replaces the logic of 26 registers and adds 48 with two leaf clock buffers, all in the shared logic of the north band, with every start cell in its place (run record of ECO 3). Pins, outline, keep-out and abstract are those of 1.0, so a chip built around an earlier abstract takes the ECO 3 top unchanged. For integration:

* A data phase that ``rst_ahb_n`` cuts is answered with a two-cycle ERROR after the release (interface, section Where requests meet), where earlier tops answered OKAY.
* After a build-out that skips many words, ``host_ready`` frees the skipped words within a lane cycle for each word at any step, where earlier tops took k / (1 - s) lane cycles (specification, section Read pipeline and pointer crossing).
* A write of CTRL.rate, STEP_FULL or STEP_REDUCED while ``rst_rx_n`` is asserted reaches the step at the next strobe (section Rate switch).
* The FIFO macros' setup and hold times are timed with 10% added in the sign-off modes (section Known limits).
* The glitch-free mux's cells and wires are ECO 2's, and every phase at the mux output is 370.37 ps at SS and FF with seeds 1 to 3 (``make eco3-switch``), as on ECO 2's top.

``make handoff`` writes the views of the ECO 3 top into ``build/eco3/handoff`` under the same names as above, with the lane's views beside them, and reads them back. Its rate-switch table comes from the ECO's seed-1 runs in ``build/eco3/switch``.

Speed grade g15
---------------

The speed grade g15 runs the released block with clk_dac_a at 1.50 GHz (666.67 ps, 48 GSa/s a lane), on its own
layouts: the released lane and ECO 3's top after a timing ECO each, with the same RTL, outline, pins, floorplan,
power grid, clock tree structure and glitch-free mux (specification, section Speed grade g15). Every other clock,
mode, port and port budget is the release's. Its limits of use:

* Write the grade's full-rate gains before closing the loop (specification, section Speed grade g15, subsection
  Gains). The reset values and the released full-rate rows give 1.111 times their bandwidth at 1.5 GHz, 11.1 Hz
  for the 10 Hz row.
* Keep STEP_FULL at or below 0xEEE777B3 (0.9332194). A larger step reads faster than the host writes at the loop's
  largest correction, and the FIFO underflows. The limit assumes clk_host and clk_dac_a at their nominal
  frequencies; a frequency error between them takes from it. At the limit the 10 Hz row gives 10.37 Hz.
* While running at full rate, a pending build-out is taken up to a BO_DEPTH of 116 at steps from 0.9 to the limit,
  118 at 0.75, 119 at 0.6 and 120 at 0.5 to 0.55; 117 at step 0.9 is taken only at rare phases. The reduced rate is
  as released.
* The DAC output budget stays 300 ps at full rate, so the DAC must take data 300 ps before the next clk_dac_a edge
  at 666.67 ps. The rate switch must keep every phase at the mux output at least half the grade's period, which the
  rate-switch runs hold as 333.34 ps at their 10 fs step (figures in the README).
* A host that cannot write in every clk_host cycle at the largest step will underflow the FIFO: at step 0.9 the
  host may stall up to 3.5% of its cycles, and at the limit not at all.
* The grade's hand-off views come from its own layouts and constraints (``make g15-handoff``, section Hand-off
  files); the released views do not serve the grade.

Known limits
------------

Open items of the project's pending list:

* The top's utilization is 32.6% of its placeable area (6,169 of 18,940 um2, top_32) against the specification's 62%. The die is set by the four lanes and the 3:2 outline (the specification, section Top utilization).
* The last global route of the top left 1 track of overflow on one gcell edge, at bank 1's end of the routing channel and beside bank 2, which the detailed router cleared with 0 faults (top_32).
* Release 1.0 only: the bench's directed run ``bopending`` fails with seed 4 of seeds 1 to 10. While running, the 1.0 RTL takes a pending build-out only once the fill after the carry's own read is at least BO_DEPTH + 1, one word more than the specification, section Phase build-out, gives, and the take came 37 carries later than the reference allows. Release 1.1 takes it at BO_DEPTH.
* Releases 1.0 to 1.2: the shortest phase at the mux output is short of half a clk_dac_a period (370.37 ps), at 370.05 ps (SS) and 370.25 ps (FF) on the 1.0 top (``switch.txrs_top.phase``) and 370.36 ps and 370.34 ps on the ECO 1 top (``switch.txrs_top_eco1.phase``), as given in section Rate switch. Release 1.3's top meets it.
* While the lane side is running, a pending build-out is taken only up to a BO_DEPTH of 116 words at full rate and 117 at reduced rate at the largest step (120, 119 and 117 or 118 at smaller steps), one word less in release 1.0. A larger BO_DEPTH stays pending until the step or the rate allows it, or until a reset stops the lane side (specification, section Phase build-out, subsection Largest depth while running; interface, section BO_DEPTH).

Views and checks:

* The FIFO macro has a typical-only timing view and no layout. Its delays carry 10% derate each way at SS and FF, its setup and hold times 10% more in the sign-off modes, and every figure that rests on it (the top's power and IR drop, clock arrivals at its pins) is an estimate. Its layout must be merged at integration.
* The kit has one set of extraction rules, so SS, TT and FF share one extraction. The sign-off command's own extraction gives the same wire capacitance at all three corners (68.59 pF in top_32, 60.66 pF in lane_14).
* The kit has no antenna rules and no LVS deck. Sign-off traced the metal of the GDS to the cells' pins without extracting devices, and at the top the lanes were traced to their pins only. The DRC deck ran on 190 of the top's 950 windows and 36 of the lane's 160 (top_32, lane_14).

Not run:

* power of release 1.3's top with the routed delays: the figures are those of the ECO 1 top with the same lanes; at zero delay the ECO 2 top gave every figure to the digit (``runs/power_1_3.rst``)
* power with the routed delays in the shift mode, whose figures are at zero delay (section Power and IR drop by mode), and the cause of the 0.17 points between the project's IR figure of the top and the sign-off command's (section Supplies and IR drop)
* timing of scan capture (``scan_mode`` high, ``scan_en`` low)
* ``rst_dac_n`` asserted at the reduced rate, and a rate switch with one DAC clock stopped
* the mux's phases with a DAC clock whose duty cycle is not 50%
* any chip-level route to the top's pins on its hand-off LEF, or over the block. The LEF's cut layers are closed only between the band layers (V3 to V5), so a via of the chip beside one of the block's V2 or V6 cuts is not seen.
