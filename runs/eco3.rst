ECO 3 on the routed ECO 2 top
=============================

ECO 3 mends three faults of the top RTL of releases 1.1 to 1.3.1 and judges the top with the FIFO macros' check
derate, which the constraints had named but not set. It starts from ECO 2's routed database (``make eco2``,
sha256 b7bd7399f92a46e1, byte for byte that of releases 1.3 and 1.3.1). All runs below are of 25 December 2026 in
one build folder, on eight threads unless named.

Faults and tests
----------------

Each fault has a run of the testbench that fails on the ECO 2 RTL and passes on the ECO 3 RTL, with seeds 1 to 3
at 740.74 ps (``tb/README.rst``) and seeds 1 to 8 for the unit bench.

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Test, on the ECO 2 RTL
   * - a data phase cut by ``rst_ahb_n`` answered OKAY after the release
     - ``ahb_slave``: the flag of a missed data phase was loaded in reset only with HREADY high
     - ``ahbcut``: 36 failures a seed, every cut write and read answered OKAY
   * - the host side counts a re-seat's skipped words as held for k / (1 - s) lane cycles
     - ``fifo_ctrl``: one crossing copy, stepped one word a cycle towards a pointer that moves s words a cycle
     - unit case 9: 94 words still counted 119 lane cycles after a re-seat of 103, and no take at BO_DEPTH 100
   * - a CTRL.rate or STEP write during a receive reset does not reach STEP_EFF
     - ``loop_filter``: the interval-cycle-640 recompute was gated by the freeze
     - ``rxrate`` and ``rxrate_closed``: STEP_EFF 0xE6666666 at every strobe, 4 failures each

The macro derate: with only ``-cell_delay`` set, the macros' 50 ps setup and hold times on ``wen_in`` were timed
at 50 ps. The sign-off modes now add ``-cell_check`` 1.10 early and late, so they are timed at 55 ps.

Crossing structure
------------------

The second copy of the read pointer went through four forms before the layout was kept. Each was laid out by the
ECO stage and timed by the flow's extraction at the grade's constraints (``make
build/g15/classes/top_released.txt``, class loop and build-out, full mode, SS), because the 666.67 ps of speed
grade g15 binds where the release's 740.74 ps does not:

.. list-table::
   :header-rows: 1

   * - Form
     - Worst path of the class
     - Slack (ps)
   * - gap = read pointer - (copy + skip copy), both steps from the gap
     - ``crossing_pointer[4]`` to ``skip_gray[0]``
     - -91.33
   * - sum and sum + 1 in registers, compares, increment after the select
     - ``read_pointer[2]`` to ``crossing_sum_plus_one[7]``
     - -110.81
   * - as above, every sum increment formed from the registers
     - ``crossing_sum_plus_one[2]`` to ``skip_gray[4]``
     - -128.73
   * - as above, the copies' increments formed beside the compares too
     - ``crossing_sum_plus_one[7]`` to ``skip_gray[5]``
     - -93.85
   * - the same, with the sum registers on the clock leaf of the Gray codes (kept)
     - ``read_pointer[1]`` to ``u_bank0.take_armed`` (ECO 1's logic)
     - -69.31

Synthesis maps every form for the release's period, and its increments still come out as ripple chains behind
the compares. The largest single cause was the clock leaf: a new register takes the leaf of a neighbour, and the
sum registers first took that of ``crossing_pointer``, whose arrival at SS is 70 ps later than that of the Gray
codes that they feed (515 against 445 ps). ``ECO3_ANCHORS`` now names the Gray codes' leaf for them. The worst
path left is ECO 1's take logic, slowed by the new loads on the read pointer.

Three more forms were tried after the slew repair below and dropped. XOR steps for the copies and their codes
let synthesis merge ``crossing_pointer[7]`` into ``crossing_gray[7]``, or map a copy as an enable flop under
another name, so the routed top kept a register that the new netlist lacks and the equivalence ran out of its
500 s budget (INCONCLUSIVE). Kept increments of the sum gave flat setup of -26.80 ps in the release's full mode.

Sign-off and slew
-----------------

The first sign-off run of the kept form failed two checks:

* ``design``: ``bench/runs: 15 runs (at most 12)``. The three new runs left the sign-off bench for CI and the
  seed campaigns.
* ``electrical``: five pins over the 320 ps slew limit in every mode at SS, worst ``eco3_5/A1`` at 0.4945 ns.
  One INVx1 of ``scan_mode`` that synthesis shares between the AHB slave's and the FIFO control's cones drove
  loads 130 um apart. The flow's constraints hold ``scan_mode`` constant and repair leaves such a net alone, and
  the placement estimates showed no violation.

Holding every new wire to 60 um took the flat setup of the full mode at SS from +4.76 to -13.86 ps, so only the
nets that gates of the test ports alone drive are held to 60 um now, with every other net kept (one net, four
buffers). The ECO stage repeats byte for byte: two runs from the same inputs gave the same functional and final
databases (final sha256 be05846f4f6ae2c1 before this last change).

Placed again
------------

The first layout of ECO 3 (commit 8104ef0: functional database 0d955689e3334fe0, final database
b7d08225d05ddb95, final DEF d33732887dab086e) signed off at 1.35 GHz, but the speed grade's top on it missed setup
by 40.4 ps at sign-off where it had met on ECO 2's top (``runs/g15_closure.rst``, section On ECO 3's top). In the
evening of 25 December the ECO was laid out again on the same start, RTL, plan and repair, with three changes in
``flow/txrs_top/eco3.tcl`` and ``eco3.mk`` (commit 19d1116):

* the 319 new cells are spread by the global placer (``global_placement -incremental -routability_driven -density
  0.6 -pad_left 1 -pad_right 1``) with every other cell locked, where they had been legalized straight from the
  registers that they feed into the FIFO control's channel and across ``u_bank3.u_ram3``;
* the new registers take their clock from copies of their neighbours' leaf buffers on the same parent nets
  (``eco3_clkbuf_0`` and ``_1``), where 32 of them had doubled leaf 54's sinks and wire and delayed the read
  pointer's clock by 12.4 ps at SS;
* a new load on a register output that repair has buffered joins that buffer tree, where the new cones had
  loaded the read pointer's weak QN.

Each variant was run as the ECO's script on eight threads (15 to 17 s each) and timed on its routed database
with the flow's extraction, full mode at SS:

.. list-table::
   :header-rows: 1

   * - Variant
     - Setup, 1.35 GHz
     - Grade's constraints, worst / total
     - ECO's global route
     - Read pointer's clock
   * - first layout
     - +1.9 ps
     - -72.2 / -6,617 ps
     - 157 tracks over, then 30 gcell edges over the adjusted capacity
     - 506.5 ps
   * - global placer
     - +13.5 ps
     - -60.5 / -6,312 ps
     - one gcell edge over the adjusted capacity
     - 508.3 ps
   * - and own leaves
     - +12.3 ps
     - -61.8 / -6,163 ps
     - not logged
     - 496.6 ps
   * - and buffer trees (kept)
     - +14.1 ps
     - -60.0 / -6,084 ps
     - none over
     - 496.9 ps
   * - ECO 2's top, for comparison
     - +16.6 ps
     - -57.4 / -5,934 ps
     -
     - 494.1 ps

The kept ECO added 330 cells (267 gates of the new cones, 48 registers, 2 leaf buffers and 13 from the new
logic's repair) and removed 80, with 0 start cells moved and 0 router violations. A fresh global route of each
placement with every signal wire dropped (``make eco3-congestion``) reads 296 tracks past 115% of the comfortable
fill on the first layout, 250 on the kept one and 281 on ECO 2's top. The earlier report of 30 overflowing gcell
edges came from the markers that the first layout's own incremental route had stored; that report's global route
had routed nothing over the stored wires.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - ECO 2 top (release 1.3)
     - ECO 3, first layout
     - ECO 3, placed again (kept)
   * - cells added / removed / start cells moved
     - 0 / 0 / 3 (mux)
     - 505, of them 48 registers and 199 from the new logic's repair (189 buffers) / 81 / 0
     - 330, of them 48 registers, 2 leaf buffers and 13 from the new logic's repair / 80 / 0
   * - routed netlist against the patched RTL
     - EQUIVALENT
     - EQUIVALENT
     - EQUIVALENT
   * - router violations
     - 0
     - 0
     - 0
   * - flat setup, full and reduced at SS (own extraction)
     - +11.55 / +70.75 ps
     - +1.87 / +13.16 ps
     - +11.55 / +42.82 ps (the full mode's worst path inside lane 1)
   * - flat hold at FF
     - +3.00 ps
     - +3.18 ps
     - +3.02 ps
   * - lane clock skew / insertion at SS, clk_host skew
     - 50.8 / 539.8 ps, 17.2 ps
     - 51.0 / 539.9 ps, 16.7 ps
     - 51.1 / 540.0 ps, 17.2 ps
   * - scan chains
     - 40 chains, 6,981 scan flops
     - 40 chains, 6,997 scan flops, SCAN FLUSH PASS; four-state PASS
     - 40 chains, SCAN FLUSH PASS; four-state PASS
   * - SLVT share, utilization
     - 10.4%, 32.6%
     - 10.6%, 32.9%
     - 10.5%, 32.8%
   * - seed campaign (``make bench-seeds-eco3``)
     - 220 passed (ECO 1 RTL)
     - SEEDS PASS: 250 passed, 0 failed
     - not run again (the RTL is unchanged)
   * - FIFO control unit bench, broken copies
     - 8 seeds, 24 copies
     - 8 seeds passed, 27 of 27 copies fail as expected
     - not run again (the RTL is unchanged)

Sign-off verdict and figures: section Sign-off below.

Sign-off
--------

Placed again
~~~~~~~~~~~~

``make signoff`` at commit ffa2621 on ECO 3 placed again (final database sha256 22716876050f145d, final DEF
c3551dd2eb7c94b0), each configuration on eight threads, two side by side:

.. code-block:: text

   SIGNOFF PASS txrs_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   PASS  frozen       7 of 7 items passed, 141 s
           note: clock_tree: frozen.except allows 50 changes
           note: placement: frozen.except allows 80 changes
   PASS  slack        63 of 63 items passed, 245 s
   PASS  mutants      2 of 2 items passed, 2138 s
   PASS  drc          3 of 3 items passed, 2029 s
   SIGNOFF PASS txrs_top_eco3: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off command)
     - ECO 2 top (release 1.3)
     - ECO 3, first layout
     - ECO 3, placed again
   * - setup, full / reduced / shift at SS
     - +27.2 / +73.5 / +294.6 ps
     - +12.8 / +30.4 / +294.1 ps
     - +24.0 / +53.1 / +294.1 ps
   * - hold, worst (FF)
     - +2.2 ps
     - +2.6 ps
     - +2.3 ps (``host_data[367]`` to ``u_host.write_data[367]``)
   * - power, top with lanes and macros (estimate)
     - 519.4 mW
     - 519.7 mW
     - 519.6 mW
   * - IR drop, full mode (estimate)
     - 1.76%
     - 1.76%
     - 1.76%
   * - cells after synthesis
     - 21,647
     - 20,825
     - 20,825
   * - coverage, lines / branches; mutants, all / control
     - passed, figures not recorded
     - 97.4% / 96.8%; 100% / 95.0%, passed
     - 97.4% / 96.8%; 100% / 95.0%, passed

The worst hold is an input port's: the port budgets follow the mean clock arrival of clk_host, and with the new
registers off their neighbours' leaves that mean, and so the host data ports' input delay, moved by a fraction
of a picosecond (Results above: clk_host's skew is back at ECO 2's 17.2 ps).

Own reports on it, in the same ``make signoff``: ``make eco3-checks`` (layout, cells, shift-mode exceptions:
PASS, utilization 32.8% OPEN as listed, SLVT 10.5%), ``make eco3-equiv`` (EQUIVALENT), ``make eco3-flat`` (every
mode and corner met, figures above), ``make eco3-gate`` (SCAN FLUSH PASS on 40 chains, the longest of 1,543
flops, FOURSTATE PASS on the synthesized and routed netlists), ``make eco3-switch`` (SWITCH PASS at SS and FF with
seeds 1 to 3: every phase at the mux output 370.37 ps, arcs 44.57 / 44.57 ps at SS and 23.74 / 23.74 ps at FF,
aligned output 0 lane cycles after each of the 20 switches, as on the first layout) and ``make eco3-latency`` (14
lane cycles in every lane, both rates). The RTL is unchanged, so the seed campaign, the FIFO control's unit bench
and its broken copies were not run again; CI ran the unit bench, its broken copies and the seed-1 runs.

Release bars: ``signoff run signoff/txrs_top_eco3.toml --release -j 8 --out build/signoff/txrs_top_eco3_release``
on the same build gave ``SIGNOFF PASS txrs_top_eco3: 31 passed; not applicable: antenna, rebuilt, faults``
(29 min 19 s, beside other runs).

Hand-off: ``make handoff-eco3`` wrote every view of ECO 3's top and its lanes into ``build/eco3/handoff`` and read
each back, ``HANDOFF PASS: 0 failures``, with ``switch_test.rst: PASS at SS (shortest high 370.37 ps, low 370.37
ps, 0 lane cycles) and PASS at FF``.

CI: ``.ci/run`` from a fresh clone of commit ffa2621 with an empty HOME exited 0 after 2,058 s (beside the
sign-off runs). It rebuilt ECO 3 to the same final database (22716876050f145d, final DEF c3551dd2eb7c94b0),
proved it EQUIVALENT and passed its checks, the sign-off bench, the FIFO control's bench and broken copies and
the seed-1 runs. Fresh clones of commits b63d960 and 2647a5c, with the records of these runs, passed CI again in 1,479 s
and 1,382 s and rebuilt the same database.

Pictures: ``runs/txrs_top_eco3_routed.png`` (the whole top, ``make build/eco3/reports/routed.png``), and the
north band east of the middle gap on M1 to M7 (``make build/eco3/reports/fifo.png``) of the kept layout
(``runs/txrs_top_eco3_fifo.png``) and of the first (``runs/txrs_top_eco3_first_fifo.png``, from the first
layout's DEF written again from its routed database of commit 8104ef0, sha256 d33732887dab086e as recorded).

First layout
~~~~~~~~~~~~

``make signoff-lane`` and ``make signoff-eco3`` on ECO 3's first layout (final DEF sha256 d33732887dab086e, database
b7d08225d05ddb95, rebuilt byte for byte by a later sequential ``make eco3``), on eight threads:

.. code-block:: text

   SIGNOFF PASS txrs_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   PASS  frozen       7 of 7 items passed, 107 s
           note: clock_tree: frozen.except allows 48 changes
           note: placement: frozen.except allows 81 changes
   PASS  electrical   19 of 19 items passed, 278 s
   PASS  slack        63 of 63 items passed, 280 s
           note: paths that touch fakeregfile_128x64 are estimates: the timing views are typical only
   PASS  mutants      2 of 2 items passed, 2033 s
   PASS  drc          3 of 3 items passed, 2173 s
   SIGNOFF PASS txrs_top_eco3: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off command)
     - ECO 2 top (release 1.3)
     - ECO 3 top
   * - setup, full / reduced / shift at SS
     - +27.2 / +73.5 / +294.6 ps
     - +12.8 / +30.4 / +294.1 ps
   * - hold, worst (FF)
     - +2.2 ps
     - +2.6 ps
   * - power, top with lanes and macros (estimate)
     - 519.4 mW
     - 519.7 mW
   * - IR drop, full mode (estimate)
     - 1.76%
     - 1.76%
   * - cells after synthesis
     - 21,647
     - 20,825
   * - coverage, lines / branches; mutants, all / control
     - passed, figures not recorded
     - 97.4% / 96.8%; 100% / 95.0%, passed

Own reports on the first layout: ``make eco3-checks`` (layout, cells, shift-mode exceptions: PASS, utilization
32.9% OPEN as listed), ``make eco3-equiv`` (EQUIVALENT), ``make eco3-flat`` (every mode and corner met, figures
above), ``make eco3-gate`` (SCAN FLUSH PASS on 40 chains, FOURSTATE PASS on the synthesized and routed netlists),
``make eco3-switch`` (SWITCH PASS at SS and FF with seeds 1 to 3: every phase at the mux output 370.37 ps, arcs
44.57 / 44.57 ps at SS and 23.74 / 23.74 ps at FF, aligned output 0 lane cycles after each of the 20 switches),
``make eco3-latency`` (14 lane cycles in every lane, both rates), ``make fifo-unit`` and ``fifo-unit-broken``
(8 seeds passed; 27 of 27 broken copies failing as expected) and ``make bench-seeds-eco3`` (250 passed, 0 failed).

Release bars: ``signoff run signoff/txrs_top_eco3.toml --release -j 8`` on the same build gave ``SIGNOFF PASS
txrs_top_eco3: 31 passed; not applicable: antenna, rebuilt, faults`` (1,901 s).

Hand-off: ``make handoff-eco3`` wrote every view of ECO 3's top and its lanes into ``build/eco3/handoff`` and read
each back, ``HANDOFF PASS: 0 failures``, with ``switch_test.rst: PASS at SS (shortest high 370.37 ps, low 370.37
ps, 0 lane cycles) and PASS at FF``.

Reproduction: CI from a fresh clone first stopped at ECO 2 (``u_clocks.u_lane_mux.u_gate_b.u_icg was legalized to
317.52 1.35 MX, not 317.520 1.62 R0``). The top's layout flow and the 1.0 top's hold ECO read the full mode's
constraints, and with the check derate in them the clean build's global placement diverged (3_3_place_gp), where
this build's 1.0 top dated from before the derate. Both now run with ``TXRS_MACRO_CHECK_DERATE=0``, and a fresh
clone of commit 9242b2c then rebuilt the 1.0 top (063fbec6d1553492, after its hold ECO 322072eee7c21466), ECO 1
(e3b03f91e910c1ae), ECO 2 (b7bd7399f92a46e1) and ECO 3 (b7d08225d05ddb95, final DEF d33732887dab086e) byte for
byte, with the same frozen start.

CI: ``.ci/run`` from a fresh clone of commit 9242b2c with an empty HOME exited 0 after 1,463 s. It built ECO 3 to
the same database (b7d08225d05ddb95), proved it EQUIVALENT, passed its checks, the sign-off bench of the ECO 3
configuration, the FIFO control's bench and broken copies, bocarry with its six broken copies and the old model,
and the seed-1 runs switchpend, bomax, ahbcut, rxrate and rxrate_closed.

Not run on ECO 3: power and IR drop by mode with the project's own runs (``make power``, ``make power-zero``), and
a release run from a clean checkout.
