--- a/tb/switch/switch_monitor.sv
+++ b/tb/switch/switch_monitor.sv
@@ -18,7 +18,8 @@
   input wire probe
 );
 
-  real min_phase_ps = 370.0;
+  // half a clk_dac_a period, the requirements' bound on every phase at the mux output
+  real min_phase_ps = 370.37;
   real handover_ps;
 
   realtime last_edge = -1.0;
@@ -92,13 +93,14 @@
   always @(posedge txrs_tb.clk_dac_a) port_rise[0] = $realtime;
   always @(posedge txrs_tb.clk_dac_b) port_rise[1] = $realtime;
 
+  // to the 10 fs step of the run; the cast rounds by itself, so an added half would round every phase up
   function automatic real picoseconds(realtime span);
-    return real'(longint'(span * 1.0e3 + 0.5));
+    return real'(longint'(span * 1.0e5)) / 100.0;
   endfunction
 
   function automatic string figure(real width_ps);
     if (width_ps >= 1.0e9) return "none";
-    return $sformatf("%0.0f ps", width_ps);
+    return $sformatf("%0.2f ps", width_ps);
   endfunction
 
   // index 1 of the shortest phases is high, index 0 low
@@ -212,7 +214,7 @@
         if (LIMITED && width_ps < min_phase_ps) begin
           short_phases++;
           if (short_phases <= 4)
-            txrs_tb.fail($sformatf("%s %s for %0.0f ps from %0.3f ns, shorter than %0.0f ps", NAME,
+            txrs_tb.fail($sformatf("%s %s for %0.2f ps from %0.3f ns, shorter than %0.2f ps", NAME,
                                    last_level ? "high" : "low", width_ps, last_edge, min_phase_ps));
         end
       end
@@ -229,7 +231,7 @@
 
   function automatic string span(real low_ps, real high_ps);
     if (low_ps > high_ps) return "none";
-    return $sformatf("%0.0f to %0.0f ps", low_ps, high_ps);
+    return $sformatf("%0.2f to %0.2f ps", low_ps, high_ps);
   endfunction
 
   // enough phases, the hand-overs made, every pulse of the mux output and no other, nothing unknown
@@ -237,7 +239,7 @@
     int found;
     close_handover();
     drop_oldest(0);
-    $display("SWITCH MONITOR %s: %0d high and %0d low phases, %0d hand-overs, shortest high %0.0f ps at %0.3f ns, shortest low %0.0f ps at %0.3f ns, shortest beside a hand-over %0.0f ps, %0d too short, %0d unknown, from clk_dac_a %s, from clk_dac_b %s",
+    $display("SWITCH MONITOR %s: %0d high and %0d low phases, %0d hand-overs, shortest high %0.2f ps at %0.3f ns, shortest low %0.2f ps at %0.3f ns, shortest beside a hand-over %0.2f ps, %0d too short, %0d unknown, from clk_dac_a %s, from clk_dac_b %s",
              NAME, high_phases, low_phases, handovers, shortest_high_ps, shortest_high_at, shortest_low_ps,
              shortest_low_at, shortest_beside_ps, short_phases, unknown_values, span(delay_min_ps[0], delay_max_ps[0]),
              span(delay_min_ps[1], delay_max_ps[1]));
--- a/tb/switch/switch_report.py
+++ b/tb/switch/switch_report.py
@@ -12,8 +12,8 @@
 
 PROBES = ["mux output"] + [f"u_lane{index}/clk_lane" for index in range(4)]
 MONITOR = re.compile(r"^SWITCH MONITOR (.+?): (\d+) high and (\d+) low phases, (\d+) hand-overs, "
-                     r"shortest high (\d+) ps at ([\d.]+) ns, shortest low (\d+) ps at ([\d.]+) ns, "
-                     r"shortest beside a hand-over (\d+) ps, (\d+) too short, (\d+) unknown, from clk_dac_a (.+?), from clk_dac_b (.+)$", re.M)
+                     r"shortest high ([\d.]+) ps at ([\d.]+) ns, shortest low ([\d.]+) ps at ([\d.]+) ns, "
+                     r"shortest beside a hand-over ([\d.]+) ps, (\d+) too short, (\d+) unknown, from clk_dac_a (.+?), from clk_dac_b (.+)$", re.M)
 SWITCH = re.compile(r"^  switch (\d+) to (clk_dac_\w): written at ([\d.]+) ns, lane cycle (\d+), stretch (\d+) ps, "
                     r"(-?\d+) lane cycles lost, aligned from (\d+) lane cycles on$", re.M)
 HANDOVER = re.compile(r"^  mux output hand-over \d+ at [\d.]+ ns: high \d+ ps, low (\d+) ps$", re.M)
@@ -126,10 +126,11 @@
         "FIFO macros: behavioural model, timed at their pins from their typical-only timing model.",
         "Annotation: " + (", ".join(f"{name} {done} of {total}" for name, (done, total) in counts.items())
                           if counts else "not read") + ".",
-        f"Rule: no phase at the mux output shorter than 370 ps, and aligned output of all lanes within "
+        f"Rule: no phase at the mux output shorter than half a clk_dac_a period (370.37 ps), and aligned output of all lanes within "
         f"{args.limit} lane cycles of each switch.",
         "",
-        "Phases are whole picoseconds of simulated time. The delays run from the rising edge at the DAC clock pin.",
+        "Phases and delays are in picoseconds at the 10 fs step of the run. The delays run from the rising edge at the DAC "
+        "clock pin.",
         "",
         f"{'Probe':<18} {'Shortest high':>14} {'Shortest low':>13} {'Beside a hand-over':>19} {'Hand-overs':>11}  "
         f"{'From clk_dac_a':<15} {'From clk_dac_b':<15}",
--- a/tb/switch/switch_table.py
+++ b/tb/switch/switch_table.py
@@ -19,13 +19,13 @@
 SWITCH = re.compile(r"  switch (\d+) to (clk_dac_[ab]): written at ([\d.]+) ns, lane cycle (\d+), stretch (\d+) ps, "
                     r"(-?\d+) lane cycles lost, aligned from (\d+) lane cycles on")
 HANDOVER = re.compile(r"  mux output hand-over (\d+) at ([\d.]+) ns: high (\d+) ps, low (\d+) ps")
-NEAR = re.compile(r"  mux output near hand-over (\d+) at ([\d.]+) ns: shortest high (\d+) ps, shortest low (\d+) ps "
+NEAR = re.compile(r"  mux output near hand-over (\d+) at ([\d.]+) ns: shortest high ([\d.]+) ps, shortest low ([\d.]+) ps "
                   r"in (\d+) phases before and (\d+) after, hand-over low (\d+) ps")
 SUMMARY = re.compile(r"SWITCH MONITOR mux output: (\d+) high and (\d+) low phases, (\d+) hand-overs, .*")
-STEADY = re.compile(r"SWITCH MONITOR mux output steady running: (\d+) phases, shortest high (\d+) ps at ([\d.]+) ns, "
-                    r"shortest low (\d+) ps at ([\d.]+) ns")
+STEADY = re.compile(r"SWITCH MONITOR mux output steady running: (\d+) phases, shortest high ([\d.]+) ps at ([\d.]+) ns, "
+                    r"shortest low ([\d.]+) ps at ([\d.]+) ns")
 NEAR_SUMMARY = re.compile(r"SWITCH MONITOR mux output near hand-overs: (\d+) phases within (\d+) cycles, "
-                          r"shortest high (\d+) ps, shortest low (\d+) ps")
+                          r"shortest high ([\d.]+) ps, shortest low ([\d.]+) ps")
 FIGURE = re.compile(r"FIGURE (\w+) (-?\d+)")
 EXIT = re.compile(r"exit (\d+)")
 
@@ -156,7 +156,7 @@
             run.fault(f"hand-over {index}: {around[4]} phases before and {around[5]} after, "
                       f"{2 * window} expected on each side")
         rows.append({"index": index, "direction": direction, "written": switch[2], "handover": handover[1],
-                     "high": int(around[2]), "low": int(around[3]), "aligned": int(switch[6])})
+                     "high": float(around[2]), "low": float(around[3]), "aligned": int(switch[6])})
 
     # every phase at the mux output is steady, near a hand-over or a hand-over
     phases = int(summary[0]) + int(summary[1])
@@ -164,25 +164,25 @@
         run.fault(f"{steady[0]} steady and {near_summary[0]} near phases and {summary[2]} hand-overs "
                   f"do not make the {phases} phases at the mux output")
     if rows and (min(row["high"] for row in rows), min(row["low"] for row in rows)) != \
-            (int(near_summary[2]), int(near_summary[3])):
+            (float(near_summary[2]), float(near_summary[3])):
         run.fault("the shortest phases near the hand-overs disagree with the monitor's summary")
 
     # the specification's rule
     for row in rows:
         for level in ("high", "low"):
             if row[level] < args.limit_ps:
-                run.fault(f"switch {row['index']}: {level} phase of {row[level]} ps near the hand-over, "
+                run.fault(f"switch {row['index']}: {level} phase of {row[level]:g} ps near the hand-over, "
                           f"limit {args.limit_ps} ps")
         if row["aligned"] > args.limit_cycles:
             run.fault(f"switch {row['index']}: aligned output after {row['aligned']} lane cycles, "
                       f"limit {args.limit_cycles}")
     for level, value in (("high", steady[1]), ("low", steady[3])):
-        if int(value) < args.limit_ps:
+        if float(value) < args.limit_ps:
             run.fault(f"steady {level} phase of {value} ps, limit {args.limit_ps} ps")
     if run.faults:
         return None
     run.provenance["Bench"] = "Bench: " + run.matches[BENCH][0][0]
-    return {"rows": rows, "steady": (int(steady[1]), int(steady[3])), "window": window,
+    return {"rows": rows, "steady": (float(steady[1]), float(steady[3])), "window": window,
             "steady_phases": int(steady[0]), "near_phases": int(near_summary[0]),
             "gaps": [int(row[3]) for row in run.matches[HANDOVER]]}
 
@@ -265,7 +265,7 @@
     parser.add_argument("--ff", required=True, type=Path, help="run folder of the FF corner")
     parser.add_argument("--output", required=True, type=Path)
     parser.add_argument("--switches", type=int, default=20)
-    parser.add_argument("--limit-ps", type=int, default=370, help="shortest phase the specification allows")
+    parser.add_argument("--limit-ps", type=float, default=370.37, help="shortest phase allowed, half a clk_dac_a period")
     parser.add_argument("--limit-cycles", type=int, default=200, help="lane cycles to aligned output")
     args = parser.parse_args()
 
