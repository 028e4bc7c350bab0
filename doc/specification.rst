Patchouli-TXRS specification
============================

Patchouli-TXRS is the transmit resampler of a 100G coherent access DSP whose far end is loop-timed. It takes 32 samples a lane in each 1,024-bit host word, buffers the words in a banked two-clock FIFO and resamples them onto the DAC clock with 32 parallel Farrow interpolators in each of four lanes. A numerically controlled oscillator (NCO) steps through the input stream, and a frequency-tracking loop steers its step so that the transmit symbol phase follows the timing phase recovered by the chip's own receiver.

The design has two levels. The top level ``txrs_top`` holds the shared logic and the 16 FIFO macros. The lane partition ``txrs_lane`` is hardened once and placed four times, as ``u_lane0`` to ``u_lane3`` for the XI, XQ, YI and YQ lanes, west to east. The kit is ASAP7.

The requirements estimate about 70,000 cells a lane and 30,000 in the top. As synthesized, with ``FARROW_ORDER`` 3, the top of its range, a lane has 55,597 cells and the top 21,430, 243,818 in all (the synthesis runs of lane_10 and top_28; 21,414 in the top before the glitch-free mux's NAND output stage). The locked limits' cell entries, 140,000 a lane and 60,000 in the top, are ceilings at twice each level's estimate, because synthesis settings alone move the count by half, and both levels pass the size check under them.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period (ps)
     - Use
   * - clk_dac_a
     - ``clk_dac_a``
     - 740.74
     - lane clock at full rate (1.35 GHz)
   * - clk_dac_b
     - ``clk_dac_b``
     - 925.92
     - lane clock at reduced rate (1.08 GHz)
   * - clk_host
     - ``clk_host``
     - 714.28
     - host ingress and FIFO write side
   * - clk_rx
     - ``clk_rx``
     - 800.00
     - receive phase capture
   * - clk_ahb
     - ``clk_ahb``
     - 2000.00
     - AHB-Lite register slave
   * - scan_clk
     - ``scan_clk``
     - 5000.00
     - every scan flop, in shift mode only

All clocks are asynchronous to each other. A glitch-free mux in the top selects clk_dac_a or clk_dac_b as the lane clock. Its select is bit ``rate`` of the CTRL register, which lives in the lane domain, and it is synchronized into both DAC clocks by the mux's own flops. A test mux after the glitch-free mux, and one at the root of every other domain, selects ``scan_clk`` while ``scan_mode`` is high. The lane clock clocks the FIFO read side, the NCO, the loop, the phase broadcast and the ``clk_lane`` port of the four partitions.

.. list-table::
   :header-rows: 1

   * - Mode
     - Lane clock
     - Held by case analysis
   * - full
     - clk_dac_a
     - mux select at clk_dac_a, ``scan_mode`` 0, ``scan_en`` 0
   * - reduced
     - clk_dac_b
     - mux select at clk_dac_b, ``scan_mode`` 0, ``scan_en`` 0
   * - shift
     - scan_clk
     - ``scan_mode`` 1, ``scan_en`` 1

Both functional modes define both DAC clocks, because the select synchronizers run on both. The shift mode defines ``scan_clk`` and both DAC clocks, because the mux's own flops stay on the DAC clocks in shift. No generated clock is created at the mux. Uncertainty is 3% of each period for setup and 8 ps for hold.

Resets
------

Each domain has its own active-low reset port: ``rst_dac_n`` for the lane domain, ``rst_host_n``, ``rst_rx_n`` and ``rst_ahb_n``. Each is asserted asynchronously and released through a two-flop synchronizer in the top. Every other flop has a synchronous reset, because the kit's scan flops have no asynchronous reset. The lane reset reaches the partitions as ``rst_lane_n``, registered in two stages on the lane clock. In shift mode the synchronizer outputs are replaced by the reset ports through ``scan_mode``. A reset pulse must last at least four cycles of the slowest clock that it reaches.

Configuration and status live in the domain that they control, and only AHB writes and that domain's own reset change them. What a reset of one domain alone does:

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - rst_dac_n (lane)
     - Lane registers return to their defaults (full rate, loop open). NCO, loop, read side of the FIFO and the partitions are cleared. The reset is synchronized into clk_host, where it lowers ``host_ready`` at a clk_host edge and clears the write pointer one edge later. The lanes output zero until the FIFO again holds the build-out depth. AHB accesses to lane registers get ERROR while the reset is seen in clk_ahb.
   * - rst_host_n
     - ``host_ready`` falls with the reset and the write pointer is cleared. The reset is synchronized into the lane domain, where it clears the read pointer and stops the output (zero samples) until the FIFO again holds the build-out depth. Lane configuration, NCO and loop are not changed.
   * - rst_rx_n
     - The capture register and the switch count are cleared. The reset is synchronized into the lane domain, where it discards any snapshot in flight, holds the loop's correction at its last value while the nominal step follows CTRL.rate and the step registers, and marks the next snapshot for an offset reload. No build-out is started.
   * - rst_ahb_n
     - The bus slave alone is reset. ``ahb_hreadyout`` is low while it is in reset. Lane, host and receive registers keep their values. A write already handed to another domain completes there with its full value, or not at all.

No port accepts a transfer while the logic behind it is in reset. ``host_ready`` is driven by a clk_host flop. It is forced low asynchronously by the host domain's own reset only, because the transmit DSP shares that reset. The lane reset reaches clk_host through a plain two-flop synchronizer, whose assertion is synchronized as well as its release, so ``host_ready`` changes only at a clk_host edge and never inside the transmit DSP's setup window. ``host_ready`` is low from the third clk_host edge after ``rst_dac_n`` falls, and the write pointer clears one edge after ``host_ready`` is low. A word accepted before that is written and then discarded by the clear. Both ends of every toggle handshake are reset from the earlier of the two domains' resets, so no toggle is left pending or seen twice.

Sample format and host ingress
------------------------------

Samples are signed eight-bit two's complement. Host word bits ``[256L+8j+7 : 256L+8j]`` hold sample j of lane L, and sample 0 is the oldest. A transfer happens on a clk_host edge at which ``host_valid`` and ``host_ready`` are both high. The ingress registers the word and writes it to all 16 macros in the next cycle, at the write pointer.

FIFO
----

Each lane has a bank of four ``fakeregfile_128x64`` macros, behind the wrapper ``fifo_ram``. Macro i of bank L holds host bits ``[256L+64i+63 : 256L+64i]``. The FIFO is 128 words deep. One write pointer (clk_host) and one read pointer (lane clock) serve all banks, both eight bits wide (seven address bits and a wrap bit), and each is Gray-coded for its two-flop synchronizer into the other domain.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Definition
   * - host-side fill
     - write pointer minus the synchronized copy of the read pointer (section Read pipeline and pointer crossing), modulo 256
   * - ``host_ready``
     - high when the host-side fill after this cycle's write is at most 123 words, and no reset of either side is active
   * - lane-side fill
     - synchronized write pointer minus read pointer, modulo 256 (register FIFO_FILL)
   * - underflow
     - a word is due (NCO carry while running) and the lane-side fill is zero. The read pointer holds, a zero word is passed to the lanes, and the sticky bit STATUS.underflow is set.

The read enable of each bank comes from its own copy of the NCO carry register, ANDed with that bank's own copy of a registered "fill is not zero" bit. Each bank keeps its own copy of the read address. A read happens in the cycle after a carry. The bank read register captures the macro output one cycle after the read, or zero on an underflow.

Read pipeline and pointer crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane side decides each cycle what the next carry does, from two registered bits that the control and each bank keep alike: "readable" (the next carry reads) and "take armed" (the next carry takes a build-out). Both are computed from the fill after this cycle's own read, which is the lane's registered copy of the write pointer minus the read pointer after this cycle's carry. A carry with "readable" set reads the word at the read pointer and steps the pointer by one. A carry with "take armed" set re-seats the pointer instead of stepping it, to the same registered write pointer that armed the take minus the BO_DEPTH of that same cycle, and "readable" is then set, so the next carry reads at that address with the realign marker. The take carry itself reads the word at the old pointer when the lane side is running, which goes to the lanes as the last word before the re-seat, and reads nothing when the lane side is not running.

The re-seat never moves the read pointer back past a word that it has passed. The take was armed from a fill of at least BO_DEPTH after the last read, and the re-seat address comes from that same write pointer, so it is at or after the word that the take carry reads. Where it equals that word (the fill that armed the take was exactly BO_DEPTH), that word is read twice: by the take carry, and again as the first word after the re-seat. A re-seat moves the pointer forward by the fill minus BO_DEPTH words, which may be several. Because BO_DEPTH is at least 4, a carry that takes always finds words, so no carry both takes and underflows.

The read pointer that clk_host sees is the sum of two copies in the lane domain, the crossing copy and the skip copy, each Gray-coded for its own two-flop synchronizers and stepped by one word at most a cycle, only forward. The crossing copy steps while the sum is behind the read pointer, and the skip copy also steps while the sum is two or more words behind. The host side adds the two synchronized copies into its registered copy of the read pointer. In normal running the read pointer steps by one word at most, the sum is never more than one word behind, and the skip copy stands still, so the crossing copy is the read pointer of the lane cycle before. After a forward re-seat of k words the sum closes the gap at 2 - s words a cycle, so it has caught up within k lane cycles at any step, and until then the host-side fill and ``host_ready`` count the words not yet passed as held. Each copy changes by one Gray code a cycle at most, and each synchronized copy is never ahead of its source, so the host's sum is never ahead of the read pointer. The read pointer never passes the lane's copy of the write pointer, which never passes the write pointer itself, so the sum never passes the write pointer. A lane reset clears both copies in one step, several bits at once, while the host side's synchronizers are not yet in reset, so mixed codes can reach the host's copy of the read pointer. It does no harm, because ``host_ready`` is low by then (section Resets) and the host side's pointers clear one edge later. A word that the take carry reads and the re-seat lands on is not behind the sum, so the host does not overwrite it before its second read.

NCO
---

The step s is the number of input samples per output sample, an unsigned 0.32 fraction held as a 32-bit integer S, with s = S / 2^32 and 2^31 <= S <= 2^32 - 1.

The accumulator A is 37 bits, a 5-bit sample offset within the current word above 32 fraction bits. It is zero after a lane reset. Every lane cycle

* the sum T = A + 32 S is formed in 38 bits,
* the carry c = T[37] means that one word is consumed,
* A becomes T[36:0].

The carry is registered in four copies, one for each bank, placed beside the accumulator. The multiples M_k = k S, k = 0 to 31, are held in a register bank (37 bits each). Output k of a cycle has the position P_k = A + M_k, in samples from the start of the current word, and its fractional position is mu_k = P_k[31:25], the top seven fraction bits. The advance of the cycle is adv = T[37:32] - A[36:32], the number of input samples that the cycle consumes (16 to 32).

The step changes only at the apply strobe, which the loop raises in interval cycle 768 (see the loop section). A new step target is received from the loop at any time. The NCO rebuilds the multiples for the target into a second bank, which takes at most 40 cycles, and at the first apply strobe at which that bank is complete, the step and the bank are swapped in together. The first cycle that uses the new step is the cycle after the strobe.

The NCO phase word is the consumed-sample count in unsigned 16.16 samples: ``{word_count[10:0], A[36:32], A[31:16]}``, where ``word_count`` counts carries and is cleared by a build-out in the lane cycle of the take carry's read, the cycle after the NCO cycle whose carry takes it. A carry of that same cycle is not counted, so the count after a build-out starts from the carries of the following cycles.

Phase broadcast
---------------

The fractional positions (``ph_mu[7k+6 : 7k]`` is mu_k), the advance ``ph_adv`` and the realign marker ``ph_realign`` go from the NCO to every lane through the same number of register stages, so all lanes see them in the same cycle. Both broadcast stages are shared and stand beside the NCO, so a single 224-bit bus with a tap at each lane runs along the band, and the room above each lane is left to its bank. The phase of NCO cycle n (accumulator A_n) reaches the lane's input register in the same cycle as the word read because of the carry out of that cycle's own addition, the one that takes the NCO from A_n to A_(n+1). From the accumulator register to the lane's input register there are three top registers on the phase path (the position register and two broadcast stages) and, on the data path, the carry copy, the macro read and the bank read register. The broadcast registers are zero while the lane domain is in reset, so a lane that leaves reset before the first phase arrives accumulates no advance. ``ph_realign`` is high together with ``rd_valid`` for the first word read after a re-seat. While no word arrives, ``rd_valid`` is low and ``rd_data`` is to be ignored.

Lane
----

Window
~~~~~~

The lane keeps the last four words that arrived with ``rd_valid``: w3 (oldest), w2, w1 and w0 (newest). The window of a cycle is the 66 samples x(-1) = w3[31], x(0..31) = w2[0..31], x(32..63) = w1[0..31] and x(64) = w0[0], where w2 is the word that holds output 0. A phase is evaluated against the window as it stands before the word that arrived with it enters, so the window always runs two words ahead of the word that holds output 0, and the word read because of a carry is first used by the phase after that carry.

The lane counts words that arrived since the last ``ph_realign``, saturating at four. Its outputs are zero in every cycle whose window holds a word that arrived before the last realign or a word that never arrived (count below four). The phase that arrives with the realign word is still evaluated against the old window, and the zero outputs start with the next phase. After a lane reset the count is zero.

Sample index
~~~~~~~~~~~~

The lane holds a 5-bit base B, the offset of output 0 in w2, which is zero after a lane reset. In each cycle the index of output k is b_k = B + sum of f_j for j = 1 to k, where f_j is 1 exactly when mu_j <= mu_(j-1). At the end of the cycle B becomes (B + adv) modulo 32. B + adv >= 32 holds exactly when the NCO carry of that cycle is set, which is when a word arrives beside the phase, so the window and the base move together at the end of the cycle. The rule for f_j is exact because s >= 0.5: between two outputs the position moves by s, so the integer part rises by one exactly when the truncated fraction does not rise. Output k uses the taps x(b_k - 1), x(b_k), x(b_k + 1) and x(b_k + 2), and b_k lies in 0 to 62.

Farrow interpolator
~~~~~~~~~~~~~~~~~~~

Let the taps be p = x(b-1), q = x(b), r = x(b+1) and t = x(b+2), and m = mu (0 to 127). The order is ``FARROW_ORDER`` in package ``txrs_pkg``.

With order 3 (Catmull-Rom cubic), the doubled coefficients are

* C1 = r - p (9 bits signed)
* C2 = 2p - 5q + 4r - t (12 bits signed)
* C3 = 3q - 3r + t - p (12 bits signed)

and the Horner evaluation, with ``>>>`` an arithmetic shift that rounds toward minus infinity, is

* h2 = ((C2 << 7) + C3 m) >>> 7
* h1 = ((C1 << 7) + h2 m) >>> 7
* u = (q << 8) + h1 m

With order 2 (piecewise parabolic, alpha = 1/2), the doubled coefficients are D1 = 3r - q - p - t and D2 = t - r - q + p, and

* h1 = ((D1 << 7) + D2 m) >>> 7
* u = (q << 8) + h1 m

In both orders u is the interpolated sample in units of 1/256, and the output is y = (u + 128) >>> 8, saturated to -128 to 127. The pipeline has the same 14 cycles in both orders: at order 2 the third multiply-add stage is a plain register stage, so the calibrated latency does not depend on the order.

DAC port
~~~~~~~~

``dac_data[8k+7 : 8k]`` is output k of the cycle, and output 0 is the earliest in time. The DAC output register drives the port through its output buffer alone, and the top adds only a port buffer in the strip below the lane.

Latency
-------

Latency counts lane cycles from the clock edge at which a macro reads a word to the edge that launches the DAC samples computed in the cycle whose window first holds that word (as w0). It is 14 cycles, the same in every lane, at both rates and at both orders. A sample then waits up to three more cycles in the window before an output reaches it, depending on step and phase. That wait is the resampling delay set by the NCO phase and is not part of the latency.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Level
   * - 0
     - macro read
     - top
   * - 1
     - bank read register
     - top
   * - 2
     - lane input register
     - lane
   * - 3
     - window register
     - lane
   * - 4, 5
     - tap select: index from mu, then the four taps
     - lane
   * - 6
     - Farrow coefficients
     - lane
   * - 7 to 12
     - three multiply-add steps, two cycles each
     - lane
   * - 13
     - rounding and saturation
     - lane
   * - 14
     - DAC output register, then the pin
     - lane

Floorplan
---------

The outline is 3:2. The four lanes stand side by side along the south edge, west to east, separated by gaps of 2.16 um. The DAC PLL keep-out takes the south-east corner, one eighth of the die width by one third of its height, and carries a placement blockage and a routing blockage on every layer, the power grid included. A channel east of lane 3 carries the DAC clock and reset pins, the glitch-free mux and the lane clock trunk, and a strip of 1.89 um below the lanes carries the DAC port buffers and the trunk to each lane's ``clk_lane`` pin. A routing channel of 5.94 um separates the lanes from the north band, because over the macros only M6 runs horizontally. The band holds the 16 macros, upright and flush with the north core edge, bank L above lane L, each bank as two mirrored pairs facing one shared pin channel. The top's placeable area is the band and the column above the keep-out.

Banks 0 and 3 are centred over their lanes. Banks 1 and 2 are pushed apart as far as each of their macros still stands over its own lane, which widens the middle gap for the NCO. The band keeps 7 um of rows below the macros across its whole width, and each pin channel is 8.64 um wide, because the bank's read register and host ingress register, with their clock and repair buffers, did not fit 6.48 um channels above a 1.4 um margin at the band's density and were pushed to the ends of the band.

Global placement is steered by exclusive regions, which are removed once it has ended, because the clock tree's and repair's buffers belong to no region. The NCO fills the middle gap, so that the phase bus and the carry copies are about equally far from all four banks and lanes. Each bank's read side and host ingress register fill its two pin channels. The loop, the lane-domain registers and their bus handshake stand at the top of the column above the keep-out and reach the NCO by the step and snapshot words. The glitch-free mux and the test mux stand at the east end of the strip, beside the DAC clock pins. The rest of the strip and the lower column are closed to global placement, which otherwise spreads the band's overflow there, far from the banks. Afterwards each DAC port buffer is put straight below the lane pin that drives it, and any unit cell still in the strip or the column, or a bank's cell outside the stretch of band around its bank, is moved to the mean position of the pins it shares nets with before legalization.

The lane's abstract grows its shapes to merge them instead of closing whole layers, but for M6, which it draws exactly over the whole lane: the lane uses about 6% of its M6 tracks, its exact M6 shapes cover 13% of its area where the grown ones covered 40%, and the top routes east-west traffic on M6 over the lanes as well as over the macros and in the routing channel. Within 1 um of the lane's north and south pin edges the abstract has the exact shapes on M4 and M5 too, because the grown shapes covered the pins, and each pin and 0.1 um of the lane's wire behind it are left open. The cut layers between them are closed wherever the lane's shapes overlap, except the lane's own V4 cuts under the north openings, which are on the pin's net. M4 is closed across the north band, so that the top reaches each input pin on M5 or from above and has no V4 near those cuts.

The lane is sized from its placed cell area at 68% utilization, and the top follows from the lane. The lane's width is the narrowest on its 0.432 um grid that holds the synthesized cells at 68% under a die whose width binds. Placement adds repair buffers, so the height is then set from the placed cell area, at 68%, to the nearest two rows. That makes the lane 2.7 um taller than a width-bound die gives it: the die's height, the lane's plus the strip, the routing channel and the band, binds, its width is 1.5 times that, and the width left over becomes a placeable column west of the lanes. The layout check holds the placed lane to 67.5 to 68.5%. The sizes below are those of runs lane_10 and top_31 (the release run, whose lane equals lane_10).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - lane cell area
     - placed instances with scan flops, taps and repair (run lane_02), the sizing input
     - 9,744 um2
   * - lane outline
     - core 73.440 x 194.940 um at 68.06% of that area, 1.08 um inset
     - 75.600 x 197.100 um (14,901 um2, the locked limit is 14,950)
   * - lane utilization
     - placed, run lane_10; routed, with the tree and later repair
     - 68.14% placed, 70.12% routed
   * - band height
     - macro height 33.6 um plus 7.0 um of rows below the macros, rounded to rows
     - 41.04 um
   * - die
     - height of the lane, strip, routing channel and band; width 1.5 times the height
     - 371.844 x 248.130 um (92,265 um2, the locked limit is 92,500)
   * - west column
     - die width less the lanes, gaps, clock channel and keep-out
     - 10.152 um
   * - keep-out
     - one eighth of the width by one third of the height
     - 46.548 x 82.890 um
   * - top placeable area
     - band, column above the keep-out, west column and strip, less macros and blockages
     - 18,940 um2 (routed layout check, run top_31)
   * - top utilization
     - routed cells, fill, decap and taps aside
     - 6,169 um2 of routed cells, 32.6%, against the planned 62%

Top utilization
~~~~~~~~~~~~~~~

The top's logic does not fill the area that the lanes leave it, and no outline of this plan lets it reach 62%. The die is set by the four lanes along the south edge and the 3:2 ratio. Of it the top can place cells in the band, in the column above the keep-out, which no lane can use, in the strip below the lanes and in any column that the ratio leaves beside them. The band is at least as tall as the macros, 33.75 um in rows, and the column is as wide as the keep-out and as tall as the die less the keep-out and the band. With the band at the macro height the die shrinks to 361.260 x 240.840 um, the west column closes, and the layout check counts 13,976 um2 of placeable area (run top_18). The top held 5,059 um2 of cells after placement there, 36.2%; with the 6,366 um2 of routed cells of run top_15 it would be 45.6%. That is the highest figure that this outline allows, and it is reached only with no rows below the macros.

Three attempts that the derivation says can raise the figure were judged at placement and global route:

.. list-table::
   :header-rows: 1

   * - Run
     - Attempt
     - Placed utilization
     - Global route
   * - top_18
     - the band trimmed to the macro height, the pin channels kept at 8.64 um: each bank's read side (137 um2) and ingress share (94 um2), with half as much again for repair, fill two channels 33.75 um tall to 51% at the placement density
     - 36.2% of 13,976 um2
     - 45,357 tracks of overflow, horizontal, over and beside banks 1 to 3
   * - top_20
     - the lane shaped so that the die's width and height bind together (76.896 x 193.860 um at 68.02%), which closes the west column
     - 27.8% of 17,629 um2
     - 2,850 tracks, horizontal, at bank 2 and the routing channel below it
   * - top_21
     - 2.43 um of the rows below the macros traded for routing channel (band 38.61 um, channel 8.37 um), the die unchanged
     - 27.9% of 18,177 um2
     - stopped in the repair after global routing (72,645 long wires, placement failed)

Each attempt takes room from the east-west traffic of the band. Over the macros only M6 runs horizontally, and the phase bus from the NCO in the middle gap to the outer lanes crosses banks 1 and 2 in the rows below the macros, the routing channel and M6 over the macros. The outline is therefore the one sized from the lane, with the band's 7 um of rows, and the top's utilization stays open in the project's pending list at 32.6%.

Layers and power grid
~~~~~~~~~~~~~~~~~~~~~

The lanes route on M1 to M6 and the top on M1 to M7. M8 and M9 carry only power, in wide straps over the die outside the keep-out. Each lane has M1 and M2 rails, M5 and M6 straps and its supply pins on M6. The top reaches the lanes from M8 through M7, and the macros' M4 supply pins through an M5 and M6 macro grid. The top's M5 straps are at half the M6 pitch, because the rows' 18 nm rails drop fast across the pin channels between the FIFO macros. Supplies are fed at bump sites every 50 um in each direction, each over its 16 um pad footprint on the M9 straps, none in the keep-out. Every bump row holds both supplies, VSS half a pitch east of VDD, so that the north band is as close to VSS as to VDD. The static drop is shared out as 1% inside a lane and 2% in the top. The requirements take each FIFO macro at 4 mW for IR drop. Because the macro's typical-only Liberty view also carries power of its own (about 7.6 mW at full rate in the workload), the 4 mW is added to it rather than put in its place, which overstates the band's current.

Clock trees
-----------

The lane clock's root is the test mux, which stands with the glitch-free mux at the east end of the strip below lane 3, beside the DAC clock pins. A trunk of four placed buffers (``BUFx12f_ASAP7_75t_SL``) runs west along the strip: one beside the mux, one at the middle of the four lanes, and one midway between each pair of lane pins, so the four ``clk_lane`` pins, at the centres of the lanes' south edges, hang at equal distances from the root. The tree builder then builds the rest from the clock ports. It takes the trunk as it stands, with the lane's own insertion behind each ``clk_lane`` pin (237 ps at the slow corner in the lane's timing model), and balances the top's registers, clock gates and FIFO macros against it, so the route to the banks, the NCO and the loop is its own and not placed by hand. Clock-tree buffers are SLVT, because an LVT tree reached 609 to 656 ps of insertion at the slow corner. Everything after the mux is shared by both rates, so the two modes differ only in the paths from the two pins to the mux. The targets are at most 120 ps of skew across the top and all lanes and at most 650 ps of insertion from the DAC pin, in both functional modes. The clk_host tree has its root at the north edge, over the middle gap, and at most 60 ps of skew over the ingress registers and the 16 write clocks. The tree builder copies no gate of the clock network, because a copy of a test mux's select gate takes ``scan_clk`` through buffers of its own and leaves skew inside its domain in shift. The glitch-free mux's clock gates hang on the DAC clock pins directly, and its select flops on one buffer from each pin, ahead of the lane tree: the tree builder otherwise balances the select flops against the lane tree, and their enables then reach the clock gates late.

The glitch-free mux combines its two gated clocks in a NAND gate of their inverted copies. The requirements allow no pulse at the mux output shorter than half a clk_dac_a period, 370.37 ps. The high phase at the mux output is half the source period plus the falling edge's delay less the rising edge's, and the low phase the reverse, so with a source of exactly even duty one phase falls short of half a period by the difference of the two delays, and the bound holds only where they are equal. Release 1.0 took the bound as 370 ps, which allows the path from the clk_dac_a pin to pass a falling edge up to 0.37 ps faster than a rising one, at SS and at FF. The clk_dac_b path must pass a falling edge no slower than a rising one. The OR gate that the mux had before passed a fall 7.3 ps slower than a rise at SS on the layout of run top_15, and no flavour or size of it met the bound. Each side's clock gate, inverter and NAND input are therefore chosen together, and the flow must not resize or replace them. On the clk_dac_a side they are ``ICGx2_ASAP7_75t_SL`` (module ``clock_gate_slvt``), ``INVx3_ASAP7_75t_SL`` and pin A of ``NAND2xp5_ASAP7_75t_SL``, and on the clk_dac_b side ``ICGx1_ASAP7_75t_R``, ``INVx1_ASAP7_75t_R`` and pin B.

The candidates were timed alone by ``scripts/mux_balance.py``, one corner a session: each path from its DAC pin, driven as the constraints drive it, through its cells to the test mux and the trunk's first buffer, with the routed wires of the same nets (``eco/6_final.odb`` of the top, sha256 9ceca86fb8debba6, and its SPEF) and the delays that the rate-switch simulation takes from the SDF. Figures are those of clk_dac_a, in ps.

.. list-table::
   :header-rows: 1

   * - Output stage, clk_dac_a side (clk_dac_b side)
     - SS rise / fall
     - SS low / high
     - FF rise / fall
     - FF low / high
   * - ``OR2x2_ASAP7_75t_R``, as routed
     - 56.02 / 63.32
     - 363.07 / 377.67
     - 27.86 / 29.66
     - 368.57 / 372.17
   * - ``OR2x2_ASAP7_75t_SL``
     - 47.44 / 49.41
     - 368.40 / 372.34
     - 24.85 / 25.11
     - 370.10 / 370.64
   * - ``NOR2x1p5_ASAP7_75t_R``, ``INVx4_ASAP7_75t_R``
     - 69.14 / 69.02
     - 370.49 / 370.25
     - 33.64 / 32.77
     - 371.24 / 369.50
   * - ``INVx1_ASAP7_75t_R``, ``NAND2x1_ASAP7_75t_R``
     - 60.89 / 57.98
     - 373.28 / 367.46
     - 29.69 / 27.56
     - 372.50 / 368.24
   * - ``INVx1_ASAP7_75t_R``, B of ``NAND2xp5_ASAP7_75t_R``
     - 56.13 / 55.79
     - 370.70 / 370.04
     - 26.96 / 26.99
     - 370.34 / 370.40
   * - ``ICGx1_ASAP7_75t_SL``, ``INVx1_ASAP7_75t_SL``, A of ``NAND2xp5_ASAP7_75t_SL`` (``INVx2_ASAP7_75t_R``)
     - 37.64 / 37.31
     - 370.70 / 370.04
     - 20.94 / 20.68
     - 370.63 / 370.11
   * - ``ICGx2p67DC_ASAP7_75t_SL``, ``INVx2_ASAP7_75t_L``, B of ``NAND2x2_ASAP7_75t_SL`` (the same)
     - 46.22 / 45.92
     - 370.67 / 370.07
     - 25.35 / 25.14
     - 370.58 / 370.16
   * - ``ICGx2_ASAP7_75t_SL``, ``INVx3_ASAP7_75t_SL``, A of ``NAND2xp5_ASAP7_75t_SL`` (``INVx1_ASAP7_75t_R``), chosen
     - 38.40 / 38.13
     - 370.64 / 370.10
     - 21.56 / 21.43
     - 370.50 / 370.24

The last three meet both bounds at both corners, also without wires, and so do their clk_dac_b paths. The last is chosen for the rate-switch test. It keeps at least 0.10 ps from either bound in every case, where the first of the three keeps 0.04 ps. With every delay rounded to 1 ps, as that simulation takes it, its rise and fall come out equal at both corners, where the second is 2 ps apart at FF. Its clk_dac_b path passes a fall 0.17 ps (FF) to 0.99 ps (SS) faster than a rise. The margin needs short wires from each inverter to the NAND gate. With the routed wire of the test mux output (1.08 fF, against 0.08 fF from the clock gate to the inverter) in their place, the clk_dac_a fall came out 0.42 ps faster than the rise at SS and 0.43 ps at FF, past the bound.

On the routed 1.0 top the rising and falling delays from the clk_dac_a pin to the mux output, summed from the SDF that the rate-switch test takes, are 39.13 and 38.81 ps at SS, which gives a high phase of 370.05 ps, and 21.98 and 21.86 ps at FF (370.25 ps). The NAND's pin A passes its falling edge 1.92 ps faster than its rising one at SS, the clock gate and the inverter make up most of that, and the outside driver that the constraints assume takes 0.31 ps more. ECO 1 therefore swaps the inverter for ``INVx2_ASAP7_75t_SL`` and the NAND for ``NAND2xp5_ASAP7_75t_L``, both in place, for which the timer gave a difference of 0.015 ps at SS and 0.027 ps at FF on the 1.0 wires (370.36 and 370.34 ps). That is still short of half a period by a few hundredths of a picosecond, and the ECO's rate-switch runs measured 370.36 ps at SS and 370.34 ps at FF (record of release 1.1), a miss that stays listed. The clk_dac_b side keeps its cells.

The rate-switch simulation takes every arc of the SDF file rounded to 10 fs, so the bound holds only where the rounded arcs of the clk_dac_a path sum to the same rise and fall delay at both corners. ECO 2 is derived on ECO 1's routed top by ``make mux-trim`` (``scripts/mux_trim.py``). It times the path's arcs, as the SDF file gives them, for every threshold flavour of the clock gate, the inverter, the NAND and the test mux (81 sets, each of the same outline and pins, so the routed wires stand for all of them), with ground capacitance added to the routed wires after the inverter (``_06_``), before it (``_08_``) and before clk_dac_b's inverter (``_07_``), one corner a session. A linear fit of each set over those loads gives the loads at which its fall less rise is zero at both corners. The sets that keep the NAND in LVT or SLVT pass a fall 0.03 to 0.14 ps faster than a rise at FF on ECO 1's wires, every added load makes that worse, and ECO 1's own set would need 0.09 fF less after the inverter than the wire has (0.082 fF). Sets with an RVT NAND reach zero at both corners with longer wires. With an LVT inverter, an RVT NAND and the other cells unchanged, the fit gives these figures (ps of fall less rise, and ps per fF):

.. list-table::
   :header-rows: 1

   * - Side
     - SS on ECO 1's wires
     - SS per fF after / before the inverter
     - FF on ECO 1's wires
     - FF per fF after / before the inverter
     - Zero at both corners
   * - clk_dac_a
     - +0.088
     - +0.634 / -0.643
     - +0.040
     - -0.210 / -0.123
     - 0.069 fF more after the inverter and 0.205 fF more before it, 0.151 and 0.533 fF in all
   * - clk_dac_b
     - -0.329
     - -2.673 before its inverter
     - +0.052
     - -0.419 before its inverter
     - at FF a fall no slower than a rise from 0.13 fF more before its inverter

The two sides part at the NAND, so each is set by its own wires. Because the loads of the clk_dac_a side have opposite signs at SS and the same sign at FF, one wire alone zeroes one corner only. ECO 2 therefore swaps the inverter to ``INVx2_ASAP7_75t_L`` and the NAND to ``NAND2xp5_ASAP7_75t_R`` in place, moves the inverter two rows down, west of the NAND, and the clock gate four sites east, which lengthen the wire into the inverter more than the one out of it, and turns clk_dac_b's clock gate so that its output pin faces away from its inverter. The places were found by trial routes of the ECO, each timed as above. On ECO 2's routed top the wires carry 0.151 fF after the inverter, 0.533 fF before it and 0.269 fF before clk_dac_b's inverter, and the arcs sum to 44.57 ps for both edges at SS and 23.74 ps for both at FF. clk_dac_b's path passes a fall 0.89 ps (SS) and 0.02 ps (FF) faster than a rise. The path is 4.96 ps slower at SS and 1.90 ps at FF than ECO 1's, which the lane clock's insertion takes. ECO 2 adds no cell and changes no connection. In exploratory runs that are not part of the make target, other sizes of the clock gate, inverter and NAND, and the NAND's inputs exchanged, were timed the same way on ECO 1's wires. None with an LVT or SLVT NAND on pin A reached zero at both corners with added load, and those with the inputs exchanged that did so within about 0.5 fF changed the clock gate's flavour or size and slowed the path by 6 to 16 ps at SS.

Measured flat across the routed top and its four lanes (release run top_31, ``make flat``), the lane clock reaches 54,978 sinks with 50.8 ps of skew and 532.4 ps of insertion at SS in the full mode (57.6 ps and 353.0 ps at FF), and 544.3 ps of insertion at SS in the reduced mode. clk_host has at most 17.2 ps of skew over its 1,166 sinks.

Frequency-tracking loop
-----------------------

Snapshots
~~~~~~~~~

An interval counter of 10 bits runs in the lane domain and is zero in the first lane cycle after the lane reset is released. In interval cycle 0 the loop samples the NCO phase word and toggles a snapshot request. The request is synchronized into clk_rx, where the registered ``rx_phase`` and the 4-bit switch count are captured together into one held register, and an acknowledge toggle goes back. The synchronized acknowledge qualifies the held word into the lane domain. ``rx_phase`` is the receive timing phase in transmit input samples, unsigned 16.16. Each rising edge of the registered ``rx_ref_switch`` increments the switch count and toggles a switch event into the lane domain, where it requests a build-out.

A snapshot is discarded, and no update is made, when a build-out re-seats the read pointer or a clk_rx reset is seen between its request and its arrival. The arrival comes after two-flop synchronizers each way, 4 to 12 lane cycles after the request. The loop then marks the next snapshot for a reload. A re-seat after the arrival marks the next snapshot for a reload, and the update already made stands, because its two phase words were both taken before the re-seat.

Update
~~~~~~

All values below are two's-complement integers. For each snapshot that is not discarded, with R its receive phase word and N its NCO phase word:

* D = (R - N) modulo 2^32.
* A reload is made when the snapshot is marked for reload, when its switch count differs from that of the last update, or while the loop is open. A reload sets the error E to zero and the previous difference D' to D. The integrator I is set to zero while the loop is open and is otherwise kept. The first snapshot after a lane reset is marked. Closing the loop marks nothing, so the first update after closing adds one interval of change to a zero error.
* Otherwise the change G = (D - D') modulo 2^32 is read as a signed 32-bit number, E becomes E + G (48 bits, saturating), and D' becomes D.

The error E is in units of 2^-16 input samples. The filter works in units of 2^-96 of the nominal step (relative units). Each rate has its own gains, each a 16-bit unsigned mantissa and a 6-bit shift:

* P = (E * mp * 2^40) >>> sp
* J = (E * mi * 2^24) >>> si
* With L = 2^83, the integrator becomes I + J, except that it is kept unchanged when P + I + J > L and J > 0, or when P + I + J < -L and J < 0.
* The correction Q = clamp((P + I) >>> 64, -2^19, 2^19), in units of 2^-32 of the nominal step. 2^19 of these is 2^-13, or 122 ppm.

I is 88 bits, saturating. P can reach about 2^103, and the RTL holds it saturated to 89 bits. That gives the same anti-windup decisions and the same Q, because ``|I| < 2^87`` and ``|J| < 2^87``. The step target is S_eff = clamp(S_nom + ((S_nom * Q) >>> 32), 2^31, 2^32 - 1), where S_nom is the nominal step of the active rate. While the loop is open, Q is zero and the target is S_nom. A rate switch selects the other nominal step and gains and keeps E and I, because both are in relative units.

The step target is computed after each update from Q and the nominal step, and again in interval cycle 640 from the last Q and the nominal step then in force. The NCO applies the target at the strobe in interval cycle 768. A new nominal step (a write of CTRL.rate, STEP_FULL or STEP_REDUCED) therefore enters the target at the next update or at interval cycle 640, whichever comes first, and a write that lands in interval cycles 640 to 767 is applied at the following interval's strobe, up to 1,151 lane cycles after it. The update after a CTRL.rate write uses the new rate's gains, also when it comes before that strobe. The update itself ends about 40 cycles into the interval, because the snapshot handshake takes fewer than 12 lane cycles and the filter about 30. While the lane is frozen by a clk_rx reset no update is accepted, so Q is held, and the recompute in interval cycle 640 still takes the nominal step then in force. An update whose snapshot arrived before a clk_rx reset is seen still computes its target, and a target computed before a clk_rx reset is applied at the next strobe. A snapshot is discarded when a build-out or a clk_rx reset falls in any cycle from its request to its arrival, inclusive. The interval counter is 0 in the first lane cycle in which the lane reset is released, and the request is made in that cycle. Q is computed from the integrator after its update.

Lock
~~~~

A run count of updates is cleared by a reload, by an update with the loop open and by an update with ``|E|`` > LOCK_THRESH, and otherwise rises by one, saturating at LOCK_COUNT. STATUS.lock is set after an update that is not a reload, with the loop closed and the run count at LOCK_COUNT, and cleared after any other update. A LOCK_COUNT of 0 sets lock after every update with the loop closed that is not a reload, whatever ``|E|``.

The snapshot's receive phase is captured at a clk_rx edge two to three clk_rx cycles after the request, so D and E carry up to one clk_rx period of input samples even with a receive phase at exactly the nominal rate: 32 s T_rx / T_lane, which is 31 samples at full rate and 25 at reduced rate at s = 0.9. LOCK_THRESH must be set above that figure. Its reset value of one sample never reports lock with a real receive phase.

Gains
~~~~~

The damping factor is 4.57 in every row, which keeps the peaking under 0.1 dB. The reset values of the gain registers are the 1 Hz row of each rate.

.. include:: gain_table.rst

Phase build-out
---------------

A build-out is requested by writing CTRL.buildout, by a reference switch event, or automatically while the lane side is not running. It is taken at the first NCO carry at which the lane-side fill is at least BO_DEPTH, whether the lane side is running or not. The fill that decides is the one the read pipeline counts (section Read pipeline and pointer crossing): the take carry finds at least BO_DEPTH unread words at the read pointer, including the word that it reads itself while running. Then

* the read pointer is re-seated to the synchronized write pointer minus BO_DEPTH,
* the NCO clears its word count, and keeps its accumulator and step, so the output instants stay on the same grid and the output has no phase step,
* the loop discards a snapshot in flight and reloads at the next one, and keeps its integrator,
* ``ph_realign`` marks the first word read after the re-seat, and the lanes output zero until their window holds four words read after it.

A request that arrives while one is pending is merged with it. After a lane or host reset the lane side is not running, so a build-out follows as soon as the FIFO holds BO_DEPTH words. STATUS.running is set by every build-out and cleared by a lane or host reset. A take in the lane cycle in which a host reset reaches the lane side still counts in BO_COUNT and clears the NCO word count, and the build-out that follows the reset counts again.

Largest depth while running
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane-side fill cannot reach every BO_DEPTH that the register accepts. While the lane side is running and the host writes whenever ``host_ready`` allows, the fill that decides a take is the host-side limit less the words read while the read pointer crosses to clk_host and the write pointer crosses back. Let F be that fill in lane cycle k, the lane's copy of the write pointer less the read pointer after the cycle's own carry, which arms a take for a carry in cycle k + 1. Here the carry of cycle k is the registered carry that enables the read of cycle k, which the NCO computed from the accumulator of cycle k - 1. The register stages on the loop give its bound:

* The lane's copy of the write pointer in cycle k is the write pointer as it stood just before the lane edge that starts cycle k - 2: the Gray code is registered beside the write pointer, crosses two synchronizer flops and is registered once more.
* ``host_ready`` is a clk_host flop loaded with "the host-side fill after this cycle's write is at most 123", and an accepted word is written one edge later. So two more words can be accepted after the last cycle in which that fill was 123, and the write pointer in clk_host cycle c is at most 125 words above the host's copy of the read pointer in cycle c - 3.
* The host's copy in cycle c - 3 is the sum of the two copies as they stood at clk_host edge c - 5: two synchronizer flops and the host's registered copy. While the read pointer steps by one word at most, the skip copy stands still and the crossing copy is the read pointer of the lane cycle before.

With c the clk_host cycle in which lane edge k - 2 falls, F <= 125 - m, where m is the number of carries in the n lane cycles that run from the one before the cycle holding clk_host edge c - 5 up to cycle k. Lane edge k - 2 falls 5 to 6 clk_host periods after that edge, so n >= ceil(5 T_host / T_lane) + 4, and because the clocks are asynchronous n takes this least value at some phase: 9 at full rate (5 x 714.28 / 740.74 = 4.82) and 8 at reduced rate (5 x 714.28 / 925.92 = 3.86). In n cycles at step s the NCO carries floor(n s) or floor(n s) + 1 times, so the largest fill that arms a take while running is

F_max = 125 - floor(n s), and the largest BO_DEPTH taken while running is F_max, at most the register's 120. F_max is a bound, reached where the host side's limit meets a window of fewest carries, which the drift of the asynchronous clocks brings about. The values at 0.9 and at the largest step are measured (below), and the others are derived.

.. list-table::
   :header-rows: 1

   * - Step s
     - Full rate (n = 9)
     - Reduced rate (n = 8)
   * - 0.5 to 0.55
     - 120
     - 120
   * - 0.6
     - 120
     - 120
   * - 0.75
     - 119
     - 119
   * - 0.9 (reset value of STEP_FULL and STEP_REDUCED) and 0.99
     - 117
     - 118
   * - S = 2^32 - 1 (largest)
     - 116
     - 117

The largest step is the worst. With S = 2^32 - 1 every cycle carries except one in 2^32 (3.2 s at full rate), so m = n in practice, and a BO_DEPTH one above the table's value would need that one cycle to fall into the window while the host side is at its limit. The largest BO_DEPTH that is taken while running at every step is therefore 116 at full rate and 117 at reduced rate, and 116 at both rates. A pending build-out with a larger BO_DEPTH is not taken while the lane side is running. It stays pending until a smaller step or the reduced rate raises F_max to it, or until a lane or host reset stops the lane side, after which nothing is read and the fill rises to the host-side limit, above every BO_DEPTH that the register holds. One with a host stream matched to the reads waits until the fill reaches BO_DEPTH. FIFO_FILL counts the word that the carry of its own cycle reads, so it can read one word above F_max.

The top testbench's run ``bomax`` (seeds 1 to 10 on the ECO 1 RTL, ``make bench-seeds``, 23 December 2026) takes a pending build-out at 117 and 116 at full rate with steps 0.9 and 2^32 - 1, and at 117 and 118 at reduced rate with steps 2^32 - 1 and 0.9, and in each case leaves a BO_DEPTH one larger pending over 150 reads of FIFO_FILL, which read up to that larger value. The design review put the fill at 116 to 118 words at steps of 0.9 and 0.99 in a simulation outside the project's benches. Its upper figure is one word above F_max and is reached only by the fill before the carry's own read, as FIFO_FILL shows it, which does not decide the take. The bound above is right for the take, and the takes measured in ``bomax`` agree with it.

Registers
---------

The AHB-Lite slave decodes ``ahb_haddr[7:2]``. Only 32-bit accesses (``ahb_hsize`` 2) are served, and any other size, an unmapped address, or an access to a register whose domain is in reset gets a two-cycle ERROR response. Writes to read-only registers are ignored with OKAY. Bits outside the fields read as zero. Each access to a lane, host or receive register is handed to that domain by a toggle handshake, so ``ahb_hreadyout`` is low for a few cycles.

The handshake's address, write data and direction flops have no reset. An AHB reset while a write is in flight therefore leaves them stable until the other domain has captured them, and the write is done there with its full value or not at all. While the slave itself is in reset, ``ahb_hreadyout`` is low and ``ahb_hrdata`` is zero. A data phase of this slave that the reset cuts, and an address phase that selects the slave while it is in reset (``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` high, with the data phase owned by another slave), are recorded in a flag that the AHB reset does not clear. The data phase that stands at the release then gets a two-cycle ERROR, whether or not a cut write was done, so the master never takes a lost write for a completed one, nor a read's zero for the register's value.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Domain
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - ahb
     - RO
     - 0x54585253
     - identification
   * - 0x04
     - CTRL
     - lane
     - RW
     - 0
     - [0] rate (0 full, 1 reduced), [1] loop_en, [2] buildout (write 1 to request, reads 0)
   * - 0x08
     - STEP_FULL
     - lane
     - RW
     - 0xE6666666
     - nominal step at full rate, 0.32
   * - 0x0C
     - STEP_REDUCED
     - lane
     - RW
     - 0xE6666666
     - nominal step at reduced rate, 0.32
   * - 0x10
     - GAIN_P_FULL
     - lane
     - RW
     - 0x08AF95
     - [15:0] mantissa mp, [21:16] shift sp
   * - 0x14
     - GAIN_I_FULL
     - lane
     - RW
     - 0x10A60D
     - [15:0] mantissa mi, [21:16] shift si
   * - 0x18
     - GAIN_P_REDUCED
     - lane
     - RW
     - 0x08DB7B
     - as GAIN_P_FULL
   * - 0x1C
     - GAIN_I_REDUCED
     - lane
     - RW
     - 0x0F81BA
     - as GAIN_I_FULL
   * - 0x20
     - BO_DEPTH
     - lane
     - RW
     - 64
     - [6:0] build-out depth in words; bits [31:7] of a write are ignored, and the clamp acts on bits [6:0]: below 4 sets 4 and above 120 sets 120
   * - 0x24
     - LOCK_THRESH
     - lane
     - RW
     - 0x00010000
     - [31:0] lock threshold on abs(E), 16.16 samples
   * - 0x28
     - LOCK_COUNT
     - lane
     - RW
     - 16
     - [15:0] consecutive updates for lock
   * - 0x2C
     - STATUS
     - lane
     - RO, W1C
     - 0
     - [0] lock, [1] running, [2] underflow (sticky, write 1 to clear), [3] build-out pending, [4] frozen, set while a clk_rx reset is seen and cleared by the first update after its release
   * - 0x30
     - FIFO_FILL
     - lane
     - RO
     - 0
     - [7:0] lane-side fill in words
   * - 0x34
     - STEP_EFF
     - lane
     - RO
     - 0xE6666666
     - [31:0] step in use by the NCO
   * - 0x38
     - CORR
     - lane
     - RO
     - 0
     - correction Q, sign-extended
   * - 0x3C
     - ERR_LO
     - lane
     - RO
     - 0
     - E[31:0]
   * - 0x40
     - ERR_HI
     - lane
     - RO
     - 0
     - E[47:32], sign-extended
   * - 0x44
     - INTEG
     - lane
     - RO
     - 0
     - I[79:48]
   * - 0x48
     - UPDATES
     - lane
     - RO
     - 0
     - [15:0] count of snapshots that were not discarded, [31:16] count of reloads
   * - 0x4C
     - NCO_SNAP
     - lane
     - RO
     - 0
     - N of the last update
   * - 0x50
     - RX_SNAP
     - lane
     - RO
     - 0
     - R of the last update
   * - 0x54
     - BO_COUNT
     - lane
     - RO
     - 0
     - [15:0] build-outs taken, [19:16] switch count of the last update
   * - 0x58
     - HOST_STATUS
     - host
     - RO
     - 0
     - [7:0] host-side fill as registered at a clk_host edge, without a word then in the ingress register, [8] the ``host_ready`` loaded at the same edge, which counts that word
   * - 0x5C
     - RX_STATUS
     - rx
     - RO
     - 0
     - [3:0] switch count
   * - 0x60
     - RX_PHASE
     - rx
     - RO
     - 0
     - registered ``rx_phase`` at the time of the read

Crossings
---------

Every bound on a crossing is one period of the faster clock at most, given by a maximum delay without clock latency and no hold check.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Scheme
   * - write pointer, Gray
     - lane
     - two-flop synchronizer per bit
   * - read pointer, as two Gray copies, each stepped one code a cycle at most towards the read pointer, only forward, and added on the clk_host side (section Read pipeline and pointer crossing)
     - clk_host
     - two-flop synchronizer per bit
   * - snapshot request and acknowledge toggles
     - clk_rx, lane
     - two-flop synchronizer
   * - held ``rx_phase`` and switch count
     - lane
     - qualified by the synchronized acknowledge
   * - reference switch toggle
     - lane
     - two-flop synchronizer
   * - register request toggle with held address, data and direction, and the response toggle with held read data
     - between clk_ahb and each of lane, clk_host and clk_rx
     - toggle synchronizer, data qualified by it
   * - rate select
     - clk_dac_a, clk_dac_b
     - the glitch-free mux's own two-flop synchronizers
   * - ``rst_dac_n``
     - lane (asynchronous assertion), clk_host (plain two-flop synchronizer), clk_rx, clk_ahb
     - reset synchronizer
   * - ``rst_host_n``
     - clk_host, lane, clk_ahb
     - reset synchronizer
   * - ``rst_rx_n``
     - clk_rx, lane, clk_ahb
     - reset synchronizer
   * - ``rst_ahb_n``
     - clk_ahb, and the lane, clk_host and clk_rx ends of the register handshakes
     - reset synchronizer

Test
----

Every flop is a scan flop except the glitch-free mux's own flops and the reset synchronizers with asynchronous assertion, which stay off the chains because their clocks or resets are not controlled by ``scan_clk`` in capture. The plain two-flop synchronizer of ``rst_dac_n`` into clk_host is a scan flop pair, and no chain ends on its first stage. Clock gates are the kit's ``ICGx1_ASAP7_75t_R`` behind the wrapper ``clock_gate``, with ``scan_en`` on their test enable. Each lane has eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]``. The top has 40 chains: ``scan_in[7:0]`` are the top's own, and ``scan_in[8+8L+i]`` is chain i of lane L. In the RTL the scan outputs are tied low, and chains are stitched by location after the first global placement. The registers that ECO 3 adds each join the chain of a neighbour in their own domain (section RTL freeze). Every chain holds the flops of one clock domain only, so no shift path crosses domains and no lockup latch is needed. In shift ``scan_clk`` reaches each domain through that domain's test mux and tree, so the domains' insertions differ by up to about 1 ns. The shift constraints give each test mux output a clock of its own and time each port, and each scan port's chain, from the mean arrival of its own domain. The D pins of the scan flops and the enables of the clock gates capture nothing in shift and are not timed there. The lane clock and clk_host have chains of 1,000 to 2,000 flops, and clk_rx and clk_ahb, with about 110 flops each, have one short chain each.

Speed grade g15
---------------

The speed grade g15 is the released block with the full-rate lane clock clk_dac_a at 1.50 GHz (666.67 ps, 48 GSa/s
a lane) in place of 1.35 GHz. Everything else keeps its release 1.3 value: clk_dac_b at 1.08 GHz, clk_host at 1.40
GHz, clk_rx at 1.25 GHz, clk_ahb at 500 MHz, scan_clk at 200 MHz, the three modes, the ports and their budgets, the
register map and every target of this specification. It is the same design: the frozen lane RTL, the top RTL with
the three ECO patches, the latency of 14 lane cycles, the outline, pins, floorplan, power grid, the clock tree's
structure, and the glitch-free mux's cells and wires as ECO 2 left them, on ECO 3's routed top. The released design
keeps building and signing off beside it. This section gives what differs.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3
     - Grade g15
   * - clk_dac_a period
     - 740.74 ps
     - 666.67 ps
   * - setup uncertainty of clk_dac_a
     - 22.22 ps
     - 22.22 ps, the locked least (3.33% of the period); hold 8 ps
   * - data path at SS after uncertainty
     - 718.52 ps
     - 644.45 ps
   * - lane port budgets at full rate (from the mean clock arrival)
     - input 407.4 ps (55% of the period), output 420 ps
     - input 366.67 ps (55% of the period), output 420 ps (300 ps DAC budget and 120 ps of strip buffers)
   * - DAC output delay at full rate
     - 300 ps
     - 300 ps
   * - lane clock insertion, skew
     - at most 650 ps, 120 ps
     - the same
   * - shortest phase at the mux output in the rate-switch test
     - 370.37 ps
     - 333.335 ps, half the grade's period, held as 333.34 ps at the rate-switch runs' 10 fs step (the mux's rise and fall balance does not depend on the period)
   * - crossing bounds
     - one period of the faster clock
     - the same rule: 666.67 ps wherever clk_dac_a is the faster clock, so host to lane is 666.67 ps
   * - nominal full-rate step
     - any
     - at most 0.9332194 (STEP_FULL at most 0xEEE777B3), below
   * - full-rate loop gains
     - table for 1.35 GHz
     - the grade's table, below
   * - largest depth while running, full rate
     - n = 9
     - n = 10, below

Constraints
~~~~~~~~~~~

The grade's constraints are in ``constraints/txrs_top_g15`` and ``constraints/txrs_lane_g15``, one file a mode and
one for the flow. Each sets the grade's period and reads the released file of its mode, whose clock definitions take
it: clk_dac_a is 666.67 ps in every mode that defines it (all three at the top), and the lane's ``clk_lane`` is
666.67 ps in full mode and keeps 925.92 ps and 5,000 ps in reduced and shift. The crossing bounds follow the
periods. The released file bounds host and lane crossings by one period of the faster of the two clocks, which is
clk_host's 714.28 ps in the release and clk_dac_a's 666.67 ps in the grade, so the release's constraints are
unchanged. The grade's design descriptions (``designs/txrs_lane_g15.json``, and the top's written from ECO 3's by
``scripts/grade_design.py``) give clk_dac_a 0.66667 ns, and the sign-off configurations ``txrs_lane_g15`` and
``txrs_top_g15`` add the goal ``period_ns`` at most 0.66667 to the locked limits of their level.

Full-rate step
~~~~~~~~~~~~~~

The host gives 32 samples a lane each clk_host cycle, 44.8 GSa/s. A lane reads 32 s samples each lane cycle, 48 s
GSa/s at 1.5 GHz, so the step in force must stay at or below 1.4 / 1.5 = 0.93333. The loop's largest correction
(Q = 2^19) raises the step in force by 122.07 ppm, so the largest nominal step is S = 0xEEE777B3, 0.9332194, whose
corrected step is 0xEEEEEEEE. The figure 0.93322 is that limit rounded up: its own step word reads 0.63 ppm more
than the host gives at the largest correction. A larger step underflows the FIFO by design in this grade. The reset
step 0.9 and the reduced rate are unchanged. The limit takes clk_host and clk_dac_a at their nominal frequencies,
and any frequency error between the two takes from it.

Gains
~~~~~

The loop is clocked once an interval of 1,024 lane cycles, so a row of the released table gives 1.111 times its
bandwidth at 1.5 GHz, and the released 10 Hz row gives 11.1 Hz. The grade's full-rate rows are designed at 1.5 GHz,
at the reset step 0.9 and damping 4.57, by ``python3 -m model.analysis --grade g15``. The reduced-rate rows are the
release's. The reset values of the gain registers are the release's 1 Hz rows, which give 1.111 Hz at full rate in
the grade, so software writes the grade's row before it closes the loop. The bandwidth is proportional to the
nominal step: at the step limit the 10 Hz row gives 10.37 Hz with 0.087 dB of peaking.

.. include:: gain_table_g15.rst

With the grade's rows and the receiver 100 ppm above or below the nominal step, the bit-exact model locks after
179.8 s of loop time at 1 Hz and 14.9 s at 10 Hz, with no cycle slip and no saturation of E (``make
model-pullin-g15``; run record Speed grade g15 in the reference model).

Largest depth while running
~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 666.67 ps, n = ceil(5 x 714.28 / 666.67) + 4 = ceil(5.357) + 4 = 10 at full rate (9 in the release), and 8 at
reduced rate as before, so the full-rate column of section Phase build-out becomes (``python3 -m model.buildout
--grade g15``):

.. list-table::
   :header-rows: 1

   * - Step s
     - Full rate, g15 (n = 10)
   * - 0.5 to 0.55
     - 120
   * - 0.6
     - 119
   * - 0.75
     - 118
   * - 0.9 (reset value) up to the step limit
     - 116

Step 0.9 lies where 10 s is 9. The reset value 0xE6666666 is 4 / 2^32 below it, so ten cycles carry eight times at
one accumulator phase in 2^30, and any step in force below it, as a negative loop correction makes, does so more
often: a BO_DEPTH of 116 is always taken at step 0.9, and 117 may or may not be. The rows above the step limit (0.99
and the largest step) are bounds only, since the fill there falls to zero. The reduced-rate column is the
release's.

Testbench at the grade
~~~~~~~~~~~~~~~~~~~~~~

The top testbench is locked, and it cannot run unchanged at 666.67 ps: its host stalls 5% of cycles and supplies
1.33 words/ns against 1.35 words/ns of reads at step 0.9, so the FIFO drains and the build-out, loop and workload
runs fail (``make g15-bench-unpatched``). The grade runs a copy made by ``eco/g15/tb.patch`` (``make g15-tb``),
which changes only stimulus and values derived from the clocks: the default clk_dac_a period; the host's stall
share, 0 in place of 5%, since ``bopending`` needs 0.032 words/ns of surplus over its 3,000-cycle wait at step 0.9,
which caps the share at 1.2%; a clk_host start phase and holds of 0 to 15 clk_host cycles before the host starts or
resumes, drawn from the seed, which give the seeds their variety back at no cost in supply; and the full-rate column
of the largest-depth run (116) and its top step, 0.93266, the step limit at the simulator's clocks, which round each
half period to 1 ps. It removes or loosens no check. The copy's derivations, its listed misses and the reader's
findings are in the run record Testbench at speed grade g15 and in the design review, section Speed grade g15. The
grade's sign-off bench and the seed campaign of every directed run use the copy.

The grade's rate-switch runs also use a copy of the switch monitor, made by ``eco/g15/switch_monitor.patch``. The
locked monitor prints its bound before the mux probe has read ``+min_phase_ps``, so at the grade its first line
would give the released 370.37 ps while 333.34 ps is checked, and the switch table refuses that header. The copy
reads the plusarg where the bound is printed. This is neither stimulus nor a clock-derived value, but it changes
only the printed line and no check (design review, section Speed grade g15).

Closure
~~~~~~~

The grade keeps the released layouts and closes them by timing ECOs, in the plan's order (run record Speed grade g15
closure):

1. The released routed lane and ECO 3's routed top, timed at the grade's constraints with no change
   (``make g15-classes-released``), miss setup at SS in full mode only: the lane by 58.5 ps (sign-off), in the
   Farrow multiply-add, tap select and output ports; the top by 60.0 ps by the flow's extraction, in the NCO's
   paths into the banks' take logic, the loop, the DAC outputs across the lane boundary and the bank read
   addresses. Hold at FF and both other modes meet.
2. A timing ECO on each routed database as a scripted stage (``flow/common/timing_eco.tcl``, ``make g15-lane``
   and ``make g15-top``): threshold swaps (flops stay LVT), sizing and buffering on extracted wires, routed
   again round by round, and hold repair. Clock gates, the clock network's cells and nets, registers of other
   flavours than LVT and, at the top, the glitch-free mux's cells and nets are kept out, and the clock tree's
   cells are locked in place. The top takes the grade's lane abstract first, and its six wires that then broke a
   rule against the lane's new obstructions are routed again. Both ECOs meet the grade at sign-off. The top's
   rounds go without their slew and load repair, which cost more slack than it gained there, and time the scan
   outputs with 10 ps more outside than the constraints give (``flow/g15/eco_full.sdc``), so that the flat
   sessions, which read them about 24 ps worse, keep them within the figure of ECO 2's top. ECO 3 places its new
   logic with the global placer and clocks its new registers from leaf buffers of their own (section ECO 3 of the
   flow's notes), so that its new logic neither crowds the FIFO control's channel nor delays the read pointer's
   clock; no RTL is retimed.

Limits
~~~~~~

The grade's limits of use are in the integration notes, section Speed grade g15.

RTL freeze
----------

The RTL described here is frozen at commit 9e47e5c. A later change to it needs a reason from a report, a review or a failing test, named in its commit message.

The frozen RTL in ``rtl/`` stays as release 1.0 built it, and release 1.0 is rebuilt from it unchanged. Release 1.1 changes it by one functional ECO, kept as a patch in ``eco/eco1/`` that the build applies to a copy of the RTL and then to the routed 1.0 top (section ECO 1 of the flow's notes). The reason is the failing bench run ``bopending``: the frozen RTL takes a pending build-out while running only once the fill after the carry's own read is at least BO_DEPTH + 1, one word more than section Phase build-out gives, and with the host stream matched to the reads the fill stays at BO_DEPTH. The patch takes it at BO_DEPTH, running or not, with the read pipeline of section Read pipeline and pointer crossing unchanged. The lanes do not change.

The hand-off's top takes a third functional ECO, kept as a patch in ``eco/eco3/`` on top of those of ECO 1 and ECO 2 and applied to the routed ECO 2 top (section ECO 3 of the flow's notes). Its reasons are the failing bench runs ``ahbcut``, ``rxrate`` and ``rxrate_closed`` and case 9 of the FIFO control's testbench. The slave answers a data phase cut by ``rst_ahb_n`` with ERROR (section Registers), the read pointer crosses to clk_host as two copies (section Read pipeline and pointer crossing), and the target is recomputed in interval cycle 640 also while the lane is frozen (section Update). This specification describes the RTL with all three patches. The lanes do not change.
