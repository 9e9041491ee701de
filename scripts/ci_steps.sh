#!/bin/bash
# Runs each CI step, keeps going after a failure, and closes with a count
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "pass  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s)"
    tail -25 "$log_dir/$name.log" | sed 's/^/      /'
  fi
}

# A sign-off verdict of PARTIAL or OPEN exits 0; FAIL and ERROR do not
signoff_only() {
  local level=$1 only=$2
  signoff run "signoff/$level.toml" --only "$only" -j 12 --out "$log_dir/signoff_$level"
}

# The log of an early sign-off that ran in the background, and its exit status
early_result() {
  cat "$log_dir/early_$1.run"
  test "$(cat "$log_dir/early_$1.status" 2>/dev/null)" = 0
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

step bench_top signoff_only bpr_top lock,design,bench,coverage,mutants
step bench_slice signoff_only bpr_slice lock,design,bench,coverage,mutants
step bench_lease signoff_only bpr_lease lock,design,bench,coverage,mutants

# Stepping B runs its bench, coverage and mutants on the patched copy of the sources.
# Its top draws the same mutants as the base's top, whose RTL it shares apart from the
# slice, so the slice's configuration carries the stepping-B mutants.
step stepping_b_sources make stepping-b-sources
step bench_slice_b signoff_only bpr_slice_b lock,design,bench,coverage,mutants
step bench_top_b signoff_only bpr_top_b lock,design,bench,coverage

step place_slice make ci-place
step equiv_slice make equiv
step targets_slice make check-targets-bpr_slice CHECK_STAGE=4_global_place
step slvt_slice make check-slvt-bpr_slice CHECK_STAGE=4_global_place
step xcheck make check-xcheck
step check_cases make check-cases

step synth_lease make synth-bpr_lease
step synth_top make synth-bpr_top
step synth_slice_b make synth-bpr_slice_b
step synth_top_b make synth-bpr_top_b

# The early sign-offs of both grades are independent of each other and run side by side.
early_jobs=()
for early in "slice build/bpr_slice/4_global_place.def" "lease build/bpr_lease/synth/bpr_lease.v" \
    "top build/bpr_top/synth/bpr_top.v" "slice_b build/bpr_slice_b/synth/bpr_slice.v" \
    "top_b build/bpr_top_b/synth/bpr_top.v" "slice_ghz build/bpr_slice/4_global_place.def" \
    "lease_ghz build/bpr_lease/synth/bpr_lease.v" "top_ghz build/bpr_top/synth/bpr_top.v" \
    "slice_b_ghz build/bpr_slice_b/synth/bpr_slice.v" "top_b_ghz build/bpr_top_b/synth/bpr_top.v"; do
  read -r name database <<< "$early"
  ( signoff_early "bpr_$name" "$database" > "$log_dir/early_$name.run" 2>&1; echo $? > "$log_dir/early_$name.status" ) &
  early_jobs+=("$name")
done
wait
for name in "${early_jobs[@]}"; do
  step "early_$name" early_result "$name"
done

echo
[ $failed -eq 0 ] || echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
