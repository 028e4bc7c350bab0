#!/bin/bash
# Release run: every step of a release, from a clean checkout of one commit with an empty build folder.
#
#   scripts/release_run.sh COMMIT SOURCE BUILD LOGS
#
# SOURCE is a new folder for the checkout, BUILD an empty folder (linked as SOURCE/build) and LOGS a folder for
# each step's log and for times.txt, which gets one line as each step starts and one as it ends, with its wall
# time in seconds and its exit status. CI runs first, from a second clone with an empty HOME, beside the model
# runs and make -k signoff; after the sign-off the hand-off and the release runs of the three configurations
# that a release carries go side by side. A failing step is recorded and the rest still run; the script exits 1
# if any step failed. FLOW_HOME must be set, and the sign-off command must be on PATH.
set -u
[ $# -eq 4 ] || { echo "usage: $0 COMMIT SOURCE BUILD LOGS" >&2; exit 2; }
commit=$1 src=$2 build=$3 logs=$4
repo=$(git -C "$(dirname "$0")/.." rev-parse --show-toplevel) || exit 2
[ -n "${FLOW_HOME:-}" ] || { echo "FLOW_HOME is not set" >&2; exit 2; }
command -v signoff >/dev/null || { echo "the sign-off command is not on PATH" >&2; exit 2; }
[ ! -e "$src" ] || { echo "$src exists; the checkout must be new" >&2; exit 2; }
mkdir -p "$build" "$logs" || exit 2
[ -z "$(ls -A "$build")" ] || { echo "$build is not empty" >&2; exit 2; }
times=$logs/times.txt

# step NAME COMMAND...: run in SOURCE, log to LOGS/NAME.log, record start, wall time and exit status
step() {
  local name=$1; shift
  local t0; t0=$(date +%s)
  echo "$name start $(date -u +%FT%T)" >> "$times"
  ( cd "$src" && "$@" ) > "$logs/$name.log" 2>&1
  local rc=$?
  echo "$name end $(date -u +%FT%T) wall $(( $(date +%s) - t0 )) s exit $rc" >> "$times"
  return $rc
}

git clone -q --no-hardlinks "$repo" "$src" && git -C "$src" checkout -q "$commit" || exit 2
ln -s "$build" "$src/build" || exit 2
echo "release run of $(git -C "$src" rev-parse HEAD) in $src, build $build" >> "$times"

# CI from a fresh clone of the same commit, with an empty HOME and only PATH from this shell
ci() {
  local clone home
  clone=$(mktemp -d /tmp/txrs-ci.XXXXXX) home=$(mktemp -d /tmp/txrs-home.XXXXXX)
  git clone -q --no-hardlinks "$repo" "$clone/src" && git -C "$clone/src" checkout -q "$commit" || return 2
  env -i PATH="$PATH" HOME="$home" FLOW_HOME="$FLOW_HOME" "$clone/src/.ci/run"
}
( step ci ci ) &
ci_pid=$!
( s=0; step model-test make model-test || s=1; step model-pullin make model-pullin || s=1
  step model-pullin-g15 make model-pullin-g15 || s=1; exit $s ) &
model_pid=$!

status=0
step signoff make -k signoff || status=1

# the hand-off and the three release runs side by side, four threads each
step handoff make -k handoff &
h=$!
step release-eco3 signoff run signoff/txrs_top_eco3.toml --release -j 4 --out build/release/txrs_top_eco3 &
r1=$!
step release-lane-g15 signoff run signoff/txrs_lane_g15.toml --release -j 4 --out build/release/txrs_lane_g15 &
r2=$!
step release-top-g15 signoff run signoff/txrs_top_g15.toml --release -j 4 --out build/release/txrs_top_g15 &
r3=$!
for pid in $h $r1 $r2 $r3 $ci_pid $model_pid; do
  wait "$pid" || status=1
done
echo "done $(date -u +%FT%T) exit $status" >> "$times"
exit $status
