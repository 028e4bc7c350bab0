Patchouli-TXRS interface
========================

This document gives what is seen at the ports and registers of ``txrs_top`` and of the lane partition ``txrs_lane``, with the outcome wherever two requests can meet on one address or resource. The arithmetic behind the outputs is in the specification.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Budget
   * - ``host_data``
     - in
     - 1024
     - clk_host
     - north
     - 320 ps input delay
   * - ``host_valid``
     - in
     - 1
     - clk_host
     - north
     - 320 ps input delay
   * - ``host_ready``
     - out
     - 1
     - clk_host
     - north
     - 320 ps output delay
   * - ``dac_xi``, ``dac_xq``, ``dac_yi``, ``dac_yq``
     - out
     - 256 each
     - lane clock
     - south, west to east
     - 300 ps (full), 370 ps (reduced) output delay
   * - ``rx_phase``
     - in
     - 32
     - clk_rx
     - west
     - 400 ps input delay
   * - ``rx_ref_switch``
     - in
     - 1
     - clk_rx
     - west
     - 400 ps input delay
   * - ``ahb_hsel``, ``ahb_haddr[7:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - clk_ahb
     - west
     - 1.1 ns input delay
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     -
     - clk_ahb
     - west
     - 1.1 ns output delay
   * - ``scan_en``, ``scan_mode``, ``scan_in[39:0]``
     - in
     -
     - scan_clk
     - west
     - ``scan_in``: 2 ns input delay in shift; in the functional modes it carries nothing and has 20 ps on the clock of its chain. ``scan_en`` and ``scan_mode`` are held by case analysis
   * - ``scan_out[39:0]``
     - out
     -
     - scan_clk
     - west
     - 2 ns output delay in shift; in the functional modes it carries nothing and has 20 ps on the clock of its chain
   * - ``clk_dac_a``, ``clk_dac_b``, ``rst_dac_n``
     - in
     - 1 each
     -
     - south, beside the keep-out
     -
   * - ``clk_host``, ``rst_host_n``
     - in
     - 1 each
     -
     - north
     -
   * - ``clk_rx``, ``clk_ahb``, ``scan_clk``, ``rst_rx_n``, ``rst_ahb_n``
     - in
     - 1 each
     -
     - west
     -

Budgets count from the mean clock arrival at the port registers. Inputs have a minimum delay of zero. Resets are asynchronous inputs.

Host stream
~~~~~~~~~~~

A word is transferred at a clk_host edge at which ``host_valid`` and ``host_ready`` are both high. ``host_data`` and ``host_valid`` may change freely while ``host_ready`` is low, and a word offered while ``host_ready`` is low is not taken. ``host_ready`` is high when the host-side fill after the current cycle's write is at most 123 words, so the transmit DSP may keep ``host_valid`` high and will be throttled. ``host_ready`` falls with ``rst_host_n`` and is low from the third clk_host edge after ``rst_dac_n`` falls. It can rise from the third clk_host edge after ``rst_host_n`` or ``rst_dac_n`` is released.

DAC ports
~~~~~~~~~

Every lane cycle each lane presents 32 samples, ``dac_xi[8k+7:8k]`` being output k, earliest first. Outputs are zero while a lane's window is not full (after a reset, and for the first cycles after a build-out). The four lanes always show the same positions in the same cycle.

Receive phase
~~~~~~~~~~~~~

``rx_phase`` is sampled at every clk_rx edge and must be stable for the 400 ps budget. Each rising edge of ``rx_ref_switch`` (as registered at a clk_rx edge) counts one reference switch and starts one build-out. A pulse must be at least one clk_rx cycle long. A switch that arrives while a build-out is pending is merged into it, and each switch is counted.

AHB-Lite slave
~~~~~~~~~~~~~~

The slave serves 32-bit single transfers (``ahb_hsize`` 2, ``ahb_htrans`` NONSEQ or SEQ). Every access to a lane, host or receive register inserts wait states while it is handed to that domain and back, typically 3 to 6 clk_ahb cycles, except a write of a read-only register (0x30 to 0x60), which is answered OKAY at once. An ERROR response takes two cycles, as AHB-Lite requires. ``ahb_hreadyout`` is a flop: it goes low at the first clk_ahb edge after ``rst_ahb_n`` falls and stays low while the reset is asserted. A data phase that the reset cuts is answered with ERROR after the release.

``ahb_hrdata`` is driven by a register that is loaded only at the clk_ahb edges below and holds its value in every other cycle. AHB-Lite asks for valid data only in the last cycle of a read's data phase, and the specification adds zero in reset. The other rows give the RTL's load points, where the specification is silent, so that the value is known in every cycle.

.. list-table::
   :header-rows: 1

   * - Cycle
     - ``ahb_hrdata``
   * - slave in reset, from the first clk_ahb edge after ``rst_ahb_n`` falls
     - zero, held after release until the next load
   * - data phase of a read of ID (one cycle)
     - 0x54585253, loaded at the edge that ends the address phase
   * - last cycle of the data phase of a read of a lane, host or receive register with OKAY
     - the read data, loaded at the edge that ends the wait states
   * - wait states of any transfer
     - the value of the cycle before, unchanged
   * - last cycle of the data phase of a write of CTRL to STATUS (0x04 to 0x2C) with OKAY
     - zero, loaded at the edge that ends the wait states
   * - other writes, both cycles of an ERROR response, idle cycles and cycles of transfers to other slaves
     - the value of the cycle before, unchanged

Registers
---------

The register map, reset values and fields are given in the specification, section Registers. Access rules:

.. list-table::
   :header-rows: 1

   * - Access
     - Response
   * - 32-bit read or write of a mapped register whose domain is out of reset
     - OKAY, after the handshake
   * - write to a read-only register or field
     - OKAY, no effect
   * - ``ahb_hsize`` other than 2
     - ERROR, no effect
   * - unmapped offset
     - ERROR, no effect
   * - register whose domain is in reset, as seen in clk_ahb
     - ERROR, no effect
   * - data phase of an address phase that selected the slave while it was in reset
     - ERROR, no effect
   * - data phase cut by ``rst_ahb_n``
     - ERROR after the release, whether or not a write was done

BO_DEPTH
~~~~~~~~

Software may write any value. Bits [31:7] of a write are ignored, and the clamp acts on bits [6:0]. The register holds 4 to 120: a write below 4 sets 4 and one above 120 sets 120. While the lane side is running, with the host writing whenever ``host_ready`` allows, a build-out is taken only when BO_DEPTH is at most the largest lane-side fill that arms a take, F_max = 125 - floor(n s) at step s, with n = 9 at full rate and 8 at reduced rate (specification, section Phase build-out):

.. list-table::
   :header-rows: 1

   * - BO_DEPTH
     - Build-out requested while running
   * - 4 to 116
     - taken at every step and at both rates
   * - 117 to 120
     - taken only at steps and rates where F_max reaches it, for example 117 at full rate and 118 at reduced rate at the reset step of 0.9, which the largest step lowers to 116 and 117

Above the largest value for the step and rate in force, the request stays pending: STATUS.build-out pending reads 1, BO_COUNT does not move, and the output goes on without a splice. It is taken once a smaller step or the reduced rate raises the fill to BO_DEPTH, or after a lane or host reset, when nothing is read until the build-out and the fill rises above every value that the register holds. The automatic build-out after a reset is therefore taken at any BO_DEPTH. FIFO_FILL counts the word that the carry of its cycle reads, so it can show one word more than the largest fill that arms a take, and a FIFO_FILL equal to BO_DEPTH does not mean that a pending build-out will be taken.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - An AHB write while the handshake of an earlier access is running
     - Cannot overlap: ``ahb_hreadyout`` stays low until the earlier access has completed in its domain, so accesses take effect in bus order.
   * - ``rst_ahb_n`` asserted during a write's data phase
     - The write is done in its domain with its full value or not at all, and the data phase is answered with a two-cycle ERROR after the release in either case. The request's address, data and direction flops have no reset, so they stay stable until captured.
   * - ``rst_ahb_n`` asserted during a read's data phase
     - The read data is lost, and the data phase is answered with a two-cycle ERROR after the release, never with OKAY.
   * - A write of CTRL.buildout, or a reference switch, while a build-out is pending
     - Merged: one build-out is taken, BO_COUNT rises by one, and each switch is counted.
   * - A write of CTRL.buildout, or a reference switch, during a rate switch
     - Independent. The build-out is taken at the first NCO carry with enough fill, whichever clock is running.
   * - A reference switch during a clk_rx reset
     - Not seen. The switch count is cleared and no build-out is started.
   * - A clk_rx reset with a snapshot in flight
     - The snapshot is discarded, the step is frozen, and the next snapshot after release reloads the offset.
   * - A build-out with a snapshot in flight
     - The snapshot is discarded and the next one reloads the offset. The integrator is kept.
   * - An underflow while a build-out is pending
     - Each carry that finds the fill at zero passes a zero word and sets STATUS.underflow, and every other carry reads the next word as usual. The build-out is taken at the first carry at which the fill is at least BO_DEPTH. STATUS.underflow stays set until it is cleared.
   * - A write of 1 to STATUS.underflow in the cycle of a new underflow
     - The bit stays set.
   * - A build-out request while running with BO_DEPTH above the largest fill that arms a take (116 at full rate and 117 at reduced rate at the largest step)
     - The request stays pending while the lane side runs at that step and rate (section BO_DEPTH above).
   * - A write of BO_DEPTH while a build-out is pending
     - Each lane cycle decides the next carry's take with the BO_DEPTH then in force. A carry whose take was armed in the cycle before the write lands still takes, and its re-seat uses the BO_DEPTH of that arming cycle.
   * - A lane or host reset in the lane cycle of a take carry
     - Host reset: the take counts in BO_COUNT and clears the NCO word count, the read pointer is cleared rather than re-seated, and the build-out after the reset counts again. Lane reset: BO_COUNT returns to zero with the other lane registers, and the build-out after the reset counts one. A reset seen one cycle earlier clears the armed take, so that carry takes nothing.
   * - A new step target less than 40 cycles before an apply strobe (interval cycle 768)
     - The step and its multiples are swapped in together, and only at a strobe at which the multiples of the newest target are complete. A target whose multiples are not complete in time leaves the step in use unchanged at that strobe, and it is applied at the next strobe unless a newer target replaces it first.
   * - A write of STEP_FULL or STEP_REDUCED between loop updates
     - The target becomes the new nominal step plus the last correction at the next update or at interval cycle 640, whichever comes first, also while a clk_rx reset holds the correction, and it is applied at the next apply strobe (interval cycle 768) at which the NCO's multiples are complete. A write in interval cycles 640 to 767 is applied at the following interval's strobe, up to 1,151 lane cycles later.
   * - A write of CTRL.loop_en
     - Takes effect at the next snapshot. While the loop is open every snapshot is a reload, so the first update after closing starts from one interval of change.
   * - A write of CTRL.rate
     - The glitch-free mux switches within a few cycles of both DAC clocks. The nominal step of the new rate enters the target as for a write of STEP_FULL or STEP_REDUCED, also while a clk_rx reset holds the correction. The next update uses the new rate's gains, also when it comes before that strobe. The error and integrator are kept.
   * - A host reset or a lane reset while words are in flight
     - Both FIFO pointers are cleared and the words are lost. The lanes output zero until the FIFO holds BO_DEPTH words again and a build-out is taken.

Lane partition ports
--------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Edge
     - Use
   * - ``clk_lane``
     - in
     - 1
     - south, centre
     - lane clock
   * - ``rst_lane_n``
     - in
     - 1
     - north
     - synchronous reset, active low
   * - ``rd_data``
     - in
     - 256
     - north
     - FIFO word of the lane, sample j in bits ``[8j+7:8j]``
   * - ``rd_valid``
     - in
     - 1
     - north
     - ``rd_data`` holds a new word
   * - ``ph_mu``
     - in
     - 224
     - north
     - mu_k in bits ``[7k+6:7k]``
   * - ``ph_adv``
     - in
     - 6
     - north
     - advance of the cycle
   * - ``ph_realign``
     - in
     - 1
     - north
     - first word read after a re-seat
   * - ``scan_en``, ``scan_in[7:0]``
     - in
     -
     - north
     - scan
   * - ``scan_out[7:0]``
     - out
     -
     - north
     - scan
   * - ``dac_data``
     - out
     - 256
     - south, output order west to east
     - output k in bits ``[8k+7:8k]``

All lane inputs are registered at the north edge and ``dac_data`` comes straight from the DAC output register, so the lane's port timing is set by the top's wires alone.
