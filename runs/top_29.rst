lane_12, top_29 and top_30: the first release run, its routing fault, and the fix
================================================================================

Run: ``make -k signoff`` in a clean clone of commit 8406bac with an empty build folder (lane_12 and top_29),
started 22 December 2026 at 00:28 and stopped after the top's verdict, before the project's own reports.

The lane: ``SIGNOFF PASS txrs_lane: 27 passed``, setup +15.6 ps (full, SS), hold +9.2 ps (FF), IR drop
0.68%, 68.14% placed and 70.12% routed, die 14,901 um2 (goal at most 14,950). Its layout equals lane_10's.

The top, the same layout as top_28: 28 checks passed, among them slack (63 items; setup +21.2 ps, hold
+4.1 ps), IR, DRC, LVS, clocks, crossings, mutants and the die-area goal (92,266 um2, at most 92,500). One
failed:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 1001 s
         fail rules/Lef58EolKeepOut/M5: 5977 in .../routing/violations.txt: _3013_ and inst:u_lane0 at
         48.192 199.866 um, _3013_ and inst:u_lane0 at 48.192 199.878 um, ... and 5974 more
   SIGNOFF FAIL txrs_top (not signed off): 28 passed; failed: routing

Diagnosis: the markers lie at the lanes' north pins, 0.2 um inside the lane edge. The abstract of top_19 on
had no opening behind the pins, so each of the top's wires ended at a pin against the lane's own wire behind
it, which the abstract holds as a blockage, and the end-of-line keep-out of M5 reaches into that blockage.
The router did not count these (0 faults); the sign-off's routing rules do. The 0.1 um opening of top_15 had
passed that check, but with it the router reported the top's wire over the lane's V4 cut under the opening
as a short (top_16, top_17).

Fix (commit 8fb4edf): the opening is back, and the lane's V4 cuts under the openings of the north edge are
no longer blockages. They join the pin to the lane's wire behind it, on the pin's own net, and with M4
closed across the north band the top has no V4 near them.

top_30, the top rebuilt with that abstract in a clone of commit 8fb4edf (``make top-route``): 0 router
faults, 1 track of overflow after the last global route, setup, hold and electrical rules met at the final
report, and ``signoff run signoff/txrs_top.toml --only routing``: ``PASS routing 6 of 6 items passed``.
The release run was then made again from a clean clone (record release).
