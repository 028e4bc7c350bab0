make signoff from a clean checkout, 26 December 2026
=====================================================

Run: ``git clone`` of commit da563ea into a fresh folder with an empty ``build``, then ``make signoff`` (11:42:28
to 14:25:59 UTC, 9,811 s; sign-off runs at ``-j 8``, two side by side). It rebuilt every layout from the RTL,
ran the sign-off command with ``--record`` on all seven configurations in ``signoff/``, then the project's own
reports. The clone lies outside the project's workspace, so the command's ``lock`` check had nothing to compare
(N/A in every verdict below); ``signoff lock`` in the workspace at the same commit gave ``LOCK PASS``.

Layouts
-------

The first phase built the chain in order in 11 minutes (the grade's top DEF at 11:53). Every routed database
came out byte for byte as recorded before (sha256, first 16 digits):

.. list-table::
   :header-rows: 1

   * - Layout
     - Final database
   * - lane
     - f5f9ad1b9c7ff7ed (release 1.0)
   * - 1.0 top after its hold ECO
     - 322072eee7c21466 (release 1.0)
   * - ECO 1
     - e3b03f91e910c1ae (release 1.1)
   * - ECO 2
     - b7bd7399f92a46e1 (release 1.3)
   * - ECO 3
     - 22716876050f145d (final DEF c3551dd2eb7c94b0, ``runs/eco3.rst``)
   * - grade's lane
     - b61607c87df0e2e7 (release 1.4)
   * - grade's top
     - eab4406c5df69ff1 (not recorded before)

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS txrs_lane_g15: 27 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS txrs_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS txrs_top_eco1: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   SIGNOFF PASS txrs_top_eco2: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   SIGNOFF OPEN txrs_top_g15 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: lock, antenna, rebuilt, faults, record
   SIGNOFF PASS txrs_top_eco3: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   SIGNOFF PASS txrs_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

``--record`` wrote every figure of ``runs/signoff.csv`` again unchanged. The grade's top is open only on the listed
``resets`` miss of the locked testbench (``signoff/pending``, rows ``txrs_top_g15:*``).

.. list-table:: Sign-off figures (worst over modes and corners)
   :header-rows: 1

   * - Configuration
     - Setup (ps)
     - Hold (ps)
     - Power (mW)
     - IR drop
   * - ``txrs_lane``
     - +15.6
     - +9.2
     - 76.2
     - 0.68%
   * - ``txrs_lane_g15``
     - +9.5
     - +8.6
     - 91.0
     - 0.76%
   * - ``txrs_top`` (1.0)
     - +28.6
     - +2.2
     - 519.4
     - 1.76%
   * - ``txrs_top_eco1``
     - +27.2
     - +2.2
     - 519.4
     - 1.76%
   * - ``txrs_top_eco2``
     - +27.2
     - +2.2
     - 519.4
     - 1.76%
   * - ``txrs_top_eco3``
     - +24.0
     - +2.3
     - 519.6
     - 1.76%
   * - ``txrs_top_g15``
     - +3.3
     - +2.9
     - 589.0
     - 1.89%

Top power and IR drop are estimates: the FIFO macro has a typical view only. The 1.0 top, ECO 1 and ECO 2 are
judged with the constraints as they stand, whose sign-off modes carry the FIFO macros' check derate; their
layouts are built without it, as they were laid out.

Own reports
-----------

The reports phase ran ``lane-scripts`` and ``eco3-scripts`` to the end and passed them: the lane's and ECO 3's
layout and cell checks (SLVT 8.0% of the lane's cells and 10.5% of ECO 3's top, against the specification's 28%),
the shift-mode exception proofs, the lane's scan flush (8 chains), ECO 3's equivalence, flat timing (setup +11.55
ps, full mode at SS; hold +3.02 ps at FF), scan flush (40 chains), four-state runs, the rate-switch runs at SS and
FF with seeds 1 to 3 (``SWITCH PASS`` each) and the latency (14 lane cycles in every lane, against the
specification's 16). In ``g15-scripts`` the layout and cell checks (SLVT 27.4% of the grade's lane, 10.9% of its
top) and both equivalence proofs passed, and ``g15-flat`` failed:

.. code-block:: text

   FAIL flat.full_ss.setup: worst slack -19.44 ps          (TNS -21.31 ps)
     full ss setup -19.44 ps: u_loop.u_datapath.step_target[5]$_DFF_P_ -> scan_out[2]
   PASS every other mode and corner, setup and hold (hold +3.31 ps at FF)

That failure stopped the phase there, so the grade's gate, switch, latency, power, mux and seed runs did not run,
and ``make signoff`` exited 2.

Commit 8262324 runs each phase with ``-k`` and lists the grade's two known misses in ``signoff/pending``:
``flat.txrs_top_g15.full_ss.setup`` (the figure above) and ``ir.txrs_top_g15.full_tt.VDD`` (the grade's own
power run, 2.01% against its 2% share, estimate; 1.89% by the sign-off command, which passes). The reports phase
then ran again in the same build at that commit (section Reports at 8262324). That commit changes none of the
layouts, configurations or inputs of the sign-off runs above.

Reports at 8262324
------------------

``make -k lane-scripts eco3-scripts g15-scripts``, the reports phase of ``make signoff`` at that commit, in the
same build (14:28:22 UTC, 3,124 s), exited 0:

.. code-block:: text

   lane-scripts   PASS  layout, cells (SLVT 8.0%), shift exceptions, scan flush (8 chains)
   eco3-scripts   PASS  layout (utilization 32.8%, open as listed), cells (SLVT 10.5%), equivalence, flat
                        (setup +11.55 ps at SS, hold +3.02 ps at FF), scan flush (40 chains), four-state,
                        rate switch SS and FF with seeds 1 to 3, latency 14 lane cycles
   g15-checks     PASS  layout (utilization 33.4%, open as listed), cells (SLVT 27.4% lane, 10.9% top)
   g15-equiv      PASS  both levels EQUIVALENT
   g15-flat       OPEN flat.txrs_top_g15.full_ss.setup: worst slack -19.44 ps   (every other item PASS)
   g15-gate       PASS  scan flush and four-state on the grade's netlists
   g15-switch     PASS  SS and FF with seeds 1 to 3
   g15-latency    PASS  14 lane cycles in every lane, both rates
   g15-power      OPEN ir.txrs_top_g15.full_tt.VDD: IR txrs_top full tt VDD 14.06 mV 2.01% of 0.70 V, share 2%: MISS
                  POWER MISSES PASS: 1 misses, 1 on the pending list
   g15-mux        table written: clk_dac_a to the mux output 44.57 ps rising and falling at SS, 23.74 ps at FF
   bench-seeds-g15  SEEDS PASS: 235 passed, 15 failed (the listed failures), 250 runs
   g15 classes    lane_eco 0 endpoints; top_eco 1 endpoint, full SS setup -1.86 ps at u_bank0.take_armed
                  (the flow's extraction; the grade's hand-off read-back miss)

With the sign-off phases above, whose inputs that commit leaves as they were, every phase of ``make signoff``
has now passed or stands on a listed miss. One uninterrupted ``make signoff`` of commit 8262324 or later from a
clean checkout has not been run.

CI: ``.ci/run`` from a fresh clone of commit 6285ab1 with an empty HOME exited 0 after 1,487 s and rebuilt ECO 3
byte for byte (22716876050f145d).
