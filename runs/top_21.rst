top_21 to top_27: the band's east-west capacity, and overflow after global routing
==================================================================================

Runs: copies of the build folder under ``build/exp/`` with the lane of lane_10 and the top's RTL with the new
glitch-free mux, one setting changed each, 8 threads, judged at global route and, where it got there, at the
flow's final report. Three runs (called top_24 here) had a top hook passed on make's command line, which also
reached the lane's flow and changed the lane; their overflow figures are not comparable and are not used.

top_21: rows below the macros traded for routing channel (outline attempt 3)
----------------------------------------------------------------------------

``TXRS_BAND_MARGIN=4.7 TXRS_ROUTE_CHANNEL=8.37``: 2.43 um of the band's rows below the macros become routing
channel, the die unchanged (371.844 x 248.130 um). Placed utilization 27.9% of 18,177 um2 (26.3% of 18,940 in
top_16). The first global route left 6 tracks; the repair after it found 72,645 long wires, inserted 138,491
buffers (+18% area) and detailed placement failed (DPL-0036). With the routing channel at 8.37 um the
nets from the lanes' north pins to the band all cross the channel, and the repair took nearly every one of
them for a long wire. Dropped.

Where the overflow lies
-----------------------

In every run the overflow left after global routing is horizontal, in the band and the routing channel beside
bank 1 (x 80 to 130 um, y 200 to 248 um) and bank 2 (x 200 to 240 um). Over the macros M6 is the only
horizontal layer; the phase bus from the NCO in the middle gap to lanes 0 and 3 crosses banks 1 and 2 in the
rows below the macros, the routing channel and M6 over the macros. The tightest areas named by the router were
over bank 1's macros, such as (103.7, 233.7) um at 129% of what detailed routing can fill (top_16), and over
lane 1 at (123.1, 155.0) um, 144% (top_23), where the lane's grown abstract closed 40% of M6.

After the first route the flow repairs twice. The first repair buffered, besides slew and load, nets into and
over the lanes for sharper edges against crosstalk (RSZ-9972: 3,750 to 4,200 nets, 5,000 to 7,300 buffers);
the second put about 5,500 hold buffers into the band. The incremental routes after each repair then left
the overflow, or raised it past what the router accepts (GRT-0232).

.. list-table::
   :header-rows: 1

   * - Run
     - Change against top_19
     - First route
     - After the repairs
   * - top_22
     - abstract without the pin opening and with M4 open at the north edge
     - 185 tracks
     - 15,575, stopped (GRT-0232)
   * - top_23
     - the same with M4 closed at the north edge
     - 74
     - 4,349, stopped
   * - top_24
     - M6 straps of the FIFO macros' grid at 5.4 um instead of 2.7 um; a second full route after the repairs;
       the repairs timed without coupling (``set_signoff_aim -placed``)
     - 16 to 326
     - 16 to 39,049; the second full route came back to 32, and the crosstalk buffering did not change
   * - top_25
     - as top_23, with M6 drawn exactly over the whole lane in the abstract (13% of M6 closed instead of 40%)
     - 1
     - 2 after the first repair, 214 after the hold repair; setup -99.20 ps at the final report (long wires
       of the ingress registers with hold buffers), 19 slew faults
   * - top_26
     - as top_23, with no hold margin in the flow's repairs
     - 65
     - 65
   * - top_27
     - as top_25, with no hold margin in the flow's repairs
     - 4
     - 4; 0 router faults, setup and hold met at the final report, 8 slew faults

The exact M6 over the lanes is the change with a cause behind it that moved the figure: the lane uses 6% of
its M6 tracks, and the first route's overflow fell from 74 to 1 and 4 tracks (top_25, top_27). top_27's
setting is kept. Its 4 tracks lie at bank 1's end of the routing channel (x 103.7 and 114.6 um, y 198.9 to
210.9 um) and at bank 2 (222.3, 222.3) um, 1 track each, and the detailed router cleared them with no fault.
No attempt brought the last global route to zero; the overflow stays open in the pending list.

The 8 slew faults of top_27 are the lanes' ``dac_data[27]`` pins, 332 to 341 ps against the view's 320 ps: the
lane drives each DAC pin through up to 150 um of its own wire from an output buffer placed by the lane's
logic, so its view gives 175 to 255 ps at the smallest load, and repair had hung a ``BUFx12f`` on the pin. The
ECO stage now makes every buffer larger than ``BUFx4f`` on a lane output a ``BUFx4f``.
