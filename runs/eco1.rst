ECO 1 on the routed 1.0 top
===========================

ECO 1 makes the FIFO control take a pending build-out at a lane-side fill of BO_DEPTH while running, and swaps two cells of the glitch-free mux. It was built up in trials eco1_01 to eco1_10 on the routed database of release 1.0 (``eco/6_final.odb``, run top_32), each a run of ``make eco1`` from the same start, and judged by ``signoff run`` on the ECO configuration in run eco1_s1. The figures of the release are in the record of release 1.1.

Take logic
----------

The patched RTL gives the take bit of the control and its copy in each bank a new next state. Their common D net (``net9923``, driven by an ``INVx4`` that the 1.0 flow had restructured) feeds a routed tree of six buffers to banks 0 to 2 and two D pins directly. The cone copied from the patched synthesis has 57 cells and reads 44 register and port pins.

Trial eco1_01 placed each new cell at the mean of the pins that it meets and repaired nothing. The take bits of banks 0 and 1 missed setup by 200.9 ps on placement estimates, where the start had +49.7 ps on the same estimates. The copied subtractor came as synthesis mapped it, an LVT full adder drove 6 fF with a 214 ps slew, and the comparison inputs from ``cfg_bo_depth`` drew cells up to 80 um west of the control:

.. code-block:: text

   u_fifo.write_pointer_lane[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)     592.0
   eco1_23/SN (FAx1_ASAP7_75t_L)                             173.8  967.8
   eco1_55/Y (OA331x2_ASAP7_75t_SL)                                1217.2
   rebuffer19163/Y (BUFx12f_ASAP7_75t_SL)                          1364.7
   u_bank0.take_armed$_DFF_P_/D                                    1370.0   slack -200.9

Trials eco1_02 to eco1_05 repaired the new cells with every start cell dont-touch. In eco1_02 the repair also buffered 390 start nets, which dont-touch on cells alone allows, and the start nets were then held too. With logic rebuilding (``-remap``) eco1_05 reached +7.0 ps, but ``signoff run --only frozen,equiv,slack`` on that layout found five start cells moved by one site each (``hold35130``, ``rebuffer4984``, ``rebuffer8033``, ``remap19175``, ``_5651_``), beside the new cells. The script locked start cells only around its own legalization, not during the repair. From eco1_06 on every start cell is locked before the repair, and the script reports after each step how many start cells moved (none since). Held so, the repair reached only -66.1 ps on estimates, the flow's final report read -40.99 ps at two endpoints after routing, and three pins of new cells on ``scan_mode`` had a 934 ps slew: the cone met the port's own net at the die edge, and an input under case analysis gets no buffer from repair.

Trial eco1_09 started the new cells where the removed gates had stood, which the 1.0 flow had placed for this logic's timing, and met each port on the net of its buffer tree nearest that place. On estimates the take bits then had +12.6 ps (bank 0) to +170.5 ps (the control), and the flow's final report after routing had no setup, hold, slew, capacitance or fanout violation. Trial eco1_10 added the mux swap below and left the take logic as in eco1_09.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Take bits, worst setup on estimates (ps)
     - Start cells moved
     - After routing
   * - eco1_01
     - cone copied, no repair
     - -200.9
     - 0
     - not judged
   * - eco1_02
     - repair with start cells dont-touch
     - -38.5
     - not counted
     - 840 nets touched, rejected
   * - eco1_05
     - start nets dont-touch too, logic rebuilt
     - +7.0
     - 5
     - frozen placement fails
   * - eco1_06
     - start cells locked before the repair
     - -66.1
     - 0
     - -40.99 ps, 3 slew violations
   * - eco1_09
     - new cells at the removed gates, ports on their buffer trees
     - +12.6
     - 0
     - clean

Glitch-free mux
---------------

Summed from the SDF of the 1.0 top, clk_dac_a reached the mux output after 39.13 ps rising and 38.81 ps falling at SS, a high phase of 370.05 ps, and the 1.0 monitor had printed it as 371 ps because it rounded every phase up. ECO 1 swaps ``u_inv_a`` to ``INVx2_ASAP7_75t_SL`` and ``u_nand`` to ``NAND2xp5_ASAP7_75t_L`` in place (``ECO1_SWAPS``). The ECO's switch runs take a copy of the monitor that measures at the run's 10 fs step and holds every phase to half a clk_dac_a period:

.. code-block:: text

   mux output              370.36 ps     370.38 ps           370.36 ps          20  39.61 to 39.61 ps 52.57 to 52.57 ps   (SS)
   SWITCH MONITOR mux output steady running: 42062 phases, shortest high 370.34 ps at 23.355 ns, shortest low 370.40 ps   (FF)

Both runs fail by 0.01 ps at SS and 0.03 ps at FF, which stays listed (``switch.txrs_top_eco1.phase``). With a source of even duty one phase is short by the difference of the rising and falling delays, so the bound holds only for equal delays, to a hundredth of a picosecond at both corners. Aligned output resumed 0 lane cycles after each of the 20 switches, and no pulse was shorter elsewhere.

Paths beside the change
-----------------------

``make eco1-paths`` times the take bits and the sixteen macros' read enables on both routed tops with their SPEF, a mode and corner a session (worst slack in ps):

.. list-table::
   :header-rows: 1

   * - Path, mode, corner
     - Release 1.0
     - ECO 1
   * - take bits, setup, full, SS
     - +65.38
     - +17.19
   * - take bits, hold, full, FF
     - +54.60
     - +51.64
   * - read enables, setup, full, SS
     - +199.63
     - +187.59
   * - read enables, hold, full, FF
     - +26.03
     - +26.03
   * - take bits, setup, reduced, SS
     - +245.01
     - +196.82
   * - read enables, setup, reduced, SS
     - +379.26
     - +367.22

The read enables' logic is unchanged. They lose 12 ps of setup because the carry copy of bank 0 now also drives a pin of the new cone.

Sign-off run eco1_s1
--------------------

Run eco1_s1 (``signoff run signoff/txrs_top_eco1.toml``, eco1_10's layout) passed every check but one: ``frozen`` failed on the clock tree, whose two swapped mux cells had changed master. They were added to the frozen start's exceptions with the removed gates, and ``signoff run --only frozen`` then passed. The remaining checks are those of the release run.
