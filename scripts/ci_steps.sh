#!/bin/bash
# Runs each CI step, keeps going after a failure, and closes with a count.
# The bench sign-offs run in three lanes in the background while the slice is
# placed and the other levels are synthesized; the early sign-offs follow the
# builds. Every result is printed in a fixed order at the end of its group.
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
rm -f "$log_dir"/*.status "$log_dir"/*.time "$log_dir"/lane_c_synth.done
passed=0
failed=0
failures=()

# Threads of each bench sign-off; three run at a time
BENCH_JOBS=${BENCH_JOBS:-4}

# Runs one step into its log, and keeps its exit status and its time
run_step() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" > "$log_dir/$name.log" 2>&1
  echo $? > "$log_dir/$name.status"
  echo $((SECONDS - start)) > "$log_dir/$name.time"
}

# Prints the result of a step that has run; a step without a status failed
report() {
  local name=$1
  local status time
  status=$(cat "$log_dir/$name.status" 2>/dev/null || echo missing)
  time=$(cat "$log_dir/$name.time" 2>/dev/null || echo "?")
  if [ "$status" = 0 ]; then
    passed=$((passed + 1))
    echo "pass  $name ($time s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($time s, status $status)"
    tail -25 "$log_dir/$name.log" 2>/dev/null | sed 's/^/      /'
  fi
}

step() {
  run_step "$@"
  report "$1"
}

# A sign-off verdict of PARTIAL or OPEN exits 0; FAIL and ERROR do not
signoff_only() {
  local level=$1 only=$2
  signoff run "signoff/$level.toml" --only "$only" -j "$BENCH_JOBS" --out "$log_dir/signoff_$level"
}

signoff_early() {
  local level=$1 database=$2
  signoff run "signoff/$level.toml" --early "$database" --out "$log_dir/early_$level"
}

step docs python3 -m docutils --halt=warning doc/specification.rst /dev/null
step docs_interface python3 -m docutils --halt=warning doc/interface.rst /dev/null
step docs_review python3 -m docutils --halt=warning doc/design_review.rst /dev/null
step docs_integration python3 -m docutils --halt=warning doc/integration.rst /dev/null
step ring_bench make ring-bench
step stepping_b_sources make stepping-b-sources

# Three lanes run in the background, one bench sign-off at a time each:
#   A: the base's top, then the bench of both revisions at the 1.0 GHz grade's core
#      period (0.996 ns), once stepping B's sources are in place.
#   B: the base's slice and lease partition.
#   C: stepping B's synthesis, then its bench sign-offs. Stepping B runs its bench,
#      coverage and mutants on the patched copy of the sources, which only this lane
#      writes while it runs. Its top draws the same mutants as the base's top, whose
#      RTL it shares apart from the slice, so the slice's configuration carries the
#      stepping-B mutants.
(
  run_step synth_slice_b make synth-bpr_slice_b
  run_step synth_top_b make synth-bpr_top_b
  touch "$log_dir/lane_c_synth.done"
  run_step bench_slice_b signoff_only bpr_slice_b lock,design,bench,coverage,mutants
  run_step bench_top_b signoff_only bpr_top_b lock,design,bench,coverage
) &
lane_c=$!
(
  run_step bench_slice signoff_only bpr_slice lock,design,bench,coverage,mutants
  run_step bench_lease signoff_only bpr_lease lock,design,bench,coverage,mutants
) &
lane_b=$!
(
  run_step bench_top signoff_only bpr_top lock,design,bench,coverage,mutants
  run_step bench_slice_ghz signoff_only bpr_slice_ghz lock,design,bench,coverage
  while [ ! -e "$log_dir/lane_c_synth.done" ] && kill -0 "$lane_c" 2>/dev/null; do
    sleep 5
  done
  run_step bench_slice_b_ghz signoff_only bpr_slice_b_ghz lock,design,bench
) &
lane_a=$!

step place_slice make ci-place
step equiv_slice make equiv
step targets_slice make check-targets-bpr_slice CHECK_STAGE=4_global_place
step slvt_slice make check-slvt-bpr_slice CHECK_STAGE=4_global_place
step xcheck make check-xcheck
step check_cases make check-cases
step synth_lease make synth-bpr_lease
step synth_top make synth-bpr_top

# The early sign-offs of both grades need stepping B's netlists from lane C.
while [ ! -e "$log_dir/lane_c_synth.done" ] && kill -0 "$lane_c" 2>/dev/null; do
  sleep 5
done
report synth_slice_b
report synth_top_b

# The early sign-offs of both grades are independent of each other and run side by side.
early_jobs=()
early_pids=()
for early in "slice build/bpr_slice/4_global_place.def" "lease build/bpr_lease/synth/bpr_lease.v" \
    "top build/bpr_top/synth/bpr_top.v" "slice_b build/bpr_slice_b/synth/bpr_slice.v" \
    "top_b build/bpr_top_b/synth/bpr_top.v" "slice_ghz build/bpr_slice/4_global_place.def" \
    "lease_ghz build/bpr_lease/synth/bpr_lease.v" "top_ghz build/bpr_top/synth/bpr_top.v" \
    "slice_b_ghz build/bpr_slice_b/synth/bpr_slice.v" "top_b_ghz build/bpr_top_b/synth/bpr_top.v"; do
  read -r name database <<< "$early"
  run_step "early_$name" signoff_early "bpr_$name" "$database" &
  early_pids+=($!)
  early_jobs+=("$name")
done
wait "${early_pids[@]}"
for name in "${early_jobs[@]}"; do
  report "early_$name"
done

wait "$lane_a" "$lane_b" "$lane_c"
for name in bench_top bench_slice_ghz bench_slice_b_ghz bench_slice bench_lease bench_slice_b bench_top_b; do
  report "$name"
done

echo
[ $failed -eq 0 ] || echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
