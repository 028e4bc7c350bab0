lane_06: whole sign-off of the routed lane
==========================================

Run: ``signoff run signoff/txrs_lane.toml -j 4 --record --out build/signoff/txrs_lane`` on the lane rebuilt from a
clean build folder by ``make lane-route`` (synthesis, floorplan, placement, clock tree, routing and GDS in about
four minutes on 8 threads), with ``build/txrs_lane/final.def`` and ``final.gds`` copied from ``6_final``.

Verdict: ``SIGNOFF PASS txrs_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals,
faults, record``. The figures of this run are the ``txrs_lane`` rows of ``runs/signoff.csv``.

Excerpt of the run's summary (check, result, items, time into the run):

.. code-block:: text

   PASS  placement    4 of 4 items passed, 23 s
   PASS  structure    7 of 7 items passed, 37 s
   PASS  grid         7 of 7 items passed, 44 s
   PASS  lvs          7 of 7 items passed, 127 s
   PASS  equiv        5 of 5 items passed, 145 s
   PASS  electrical   19 of 19 items passed, 726 s
   PASS  slack        45 of 45 items passed, 727 s
   PASS  corners      14 of 14 items passed, 727 s
   PASS  routing      6 of 6 items passed, 761 s
   PASS  bench        4 of 4 items passed, 761 s
   PASS  power        3 of 3 items passed, 852 s
   PASS  crossings    4 of 4 items passed, 884 s
   PASS  coverage     3 of 3 items passed, 913 s
   PASS  ir           2 of 2 items passed, 973 s
   PASS  gatesim      2 of 2 items passed, 1002 s
   PASS  drc          3 of 3 items passed, 1389 s
   PASS  rtl          6 of 6 items passed, 1464 s
   PASS  mutants      2 of 2 items passed, 1500 s
   PASS  clocks       15 of 15 items passed, 1608 s
   PASS  sdc          29 of 29 items passed, 1609 s

Figures: setup slack +12.0 ps, hold slack +8.7 ps (worst over modes and corners), 55,597 cells after synthesis,
74,853 timed endpoints, 77.5 mW, cell area 10,028 um2 on a 14,118 um2 core.

Notes that the run printed and that limit what it shows: the DRC deck ran on 36 of the die's 160 windows; the rtl
check compared with scan_en at 0 and left the scan outputs out, with 2,906 of 37,474 compare points resting on
random cycles; IR drop is static with ideal supplies on the lane's M6 pins; five mutants survive in the lane
(``lane_tap_select.sv`` and ``lane_window.sv``), above both bars.
