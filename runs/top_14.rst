top_14: the routed top after the shift and crossing fixes, and its whole sign-off runs
=====================================================================================

Layout: ``make top-route`` from the floorplan on, with the tree builder making no gate copies, the M5 straps at
2.7 um, the lane abstract with closed cut layers in its pin bands, and the ECO stage, which removed 3,178 of
3,399 hold buffers on the DAC outputs and buffered 7 inputs. Final report: setup +24.2 ps, hold met, 0 router
faults, 20 tracks of global-route overflow (one on each of 20 gcell edges, mostly M2) that the detailed router
resolved.

Sign-off: ``signoff run signoff/txrs_top.toml -j 8 --record --out build/signoff/txrs_top``, three times on this
layout family. The second run, on the layout above, gave:

.. code-block:: text

   PASS  crossings    11 of 11 items passed, 338 s
   PASS  electrical   19 of 19 items passed, 319 s
   PASS  slack        63 of 63 items passed, 324 s
   PASS  lvs          7 of 7 items passed, 551 s
   PASS  ir           2 of 2 items passed, 863 s
   PASS  clocks       42 of 42 items passed, 1134 s
   PASS  sdc          34 of 34 items passed, 1137 s
   PASS  mutants      2 of 2 items passed, 1696 s
   PASS  drc          3 of 3 items passed, 1750 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail txrs_lane: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL txrs_top (not signed off): 28 passed; failed: levels

``levels`` failed because the lane's GDS had been merged anew in this session and no lane run had judged it
yet. After lane_07, ``--only levels`` passed. The third run, on the same layout, was stopped after ``ir``
failed there:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 869 s
           fail drop/VSS: 2.0153 % (at most 2), 14.1 mV at u_bank2.u_ram1.u_macro (213.436, 227.04)

Figures of the second run: setup slack +29.7 ps and hold slack +7.1 ps (worst over modes and corners), 21,414
cells after synthesis, 48,042 timed endpoints, 42 exceptions over 27,515 endpoints, 216.4 mW.

Static drop
-----------

The first whole run on this layout family read 3.07% of VSS drop at the north band with the first bump map,
whose VSS sites sat half a pitch off VDD in both directions and had one row fewer. Runs of ``--only ir`` on the
same layout, with the bump maps of ``flow/txrs_top/README.rst``, read 2.06% and then 1.95% (VDD 1.64%). The
whole runs then read 1.95% and 2.02% on one layout, so the figure moves by about 0.07 points from run to run,
with the activity that the sign-off command simulates. The cells beside the worst macro read 7.3 mV against the
macro's 14.1 mV, so the drop lies mostly in the macros' own M5 straps, which run top_15 widens. Wider M8 and M9
straps (2.0 um at the same pitch) were tried first and broke the wide-metal spacing of those layers (233
router faults), so they stay at 1.6 um.

Shift mode
----------

The first run's shift misses (hold at 420 D pins by up to 854 ps, scan_out hold by 805 ps) were fixed in the
constraints (scan flop D pins and clock-gate enables untimed in shift, one clock per test mux output) and by a
tree without gate copies, which had left 230 ps of skew inside the bus domain in shift. Flat timing of this
layout (``make flat``) reads shift hold -16.2 ps at FF at one scan input, listed in ``signoff/pending``.

Checked on this layout besides the command: flat timing and clock report, scan flush of 40 chains, the
four-state reset check of the netlist, the routed layout and cell checks, the shift exception proof, and the
equivalence of the routed netlist with the RTL (7 s, see ``tools/``). The rate-switch netlist simulation gave 368 ps
as the shortest mux output phase (listed).
