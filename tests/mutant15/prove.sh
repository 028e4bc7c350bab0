#!/usr/bin/env bash
# run from the project's root, exits 0 only when both contract tasks pass and any_reset finds its trace
set -euo pipefail

out=${1:-build/mutant15}
here=tests/mutant15
mutation=${2:-$here/valid_shifted_reset.patch}
lane_files="txrs_pkg.sv clock_gate.sv lane_window.sv lane_tap_select.sv lane_coefficients.sv lane_mac.sv farrow_interp.sv lane_round.sv txrs_lane.sv"

rm -rf "$out"
mkdir -p "$out/rtl" "$out/mutant" "$out/$here"
for file in $lane_files; do
  cp "rtl/$file" "$out/rtl/"
done
cp "$here/miter.sv" "$here/clock_gate_cell.v" "$out/$here/"

# mutated copy under its own module names
cp rtl/lane_tap_select.sv rtl/txrs_lane.sv "$out/mutant/"
patch --quiet --directory "$out/mutant" -p2 < "$mutation"
sed -i 's/^module lane_tap_select$/module lane_tap_select_m15/' "$out/mutant/lane_tap_select.sv"
sed -i 's/^module txrs_lane$/module txrs_lane_m15/; s/^  lane_tap_select u_tap_select/  lane_tap_select_m15 u_tap_select/' "$out/mutant/txrs_lane.sv"
grep -q '^module lane_tap_select_m15$' "$out/mutant/lane_tap_select.sv"
grep -q '^  lane_tap_select_m15 u_tap_select' "$out/mutant/txrs_lane.sv"

cp "$here/miter.sby" "$out/miter.sby"
status=0
(cd "$out" && TMPDIR=/tmp timeout 1800 sby -f -j 3 miter.sby) || status=$?

verdict=1
for task in contract_pdr contract_bmc any_reset; do
  line=$(cat "$out/miter_$task/status" 2>/dev/null || echo "MISSING")
  echo "mutant15 $task: $line"
done
if grep -q '^PASS' "$out/miter_contract_pdr/status" &&
   grep -q '^PASS' "$out/miter_contract_bmc/status" &&
   grep -q '^FAIL' "$out/miter_any_reset/status"; then
  verdict=0
fi
if [ "$status" -ne 0 ] || [ "$verdict" -ne 0 ]; then
  echo "mutant15 proof: FAIL"
  exit 1
fi
echo "mutant15 proof: PASS"
