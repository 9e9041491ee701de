#!/bin/bash
# Every level from a clean build to GDS (the two partitions side by side), then the
# sign-off command on each level and the project's own checks; keeps going after a
# failure and closes with a count
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/signoff_all
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "pass  $name"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name"
    tail -5 "$log_dir/$name.log" | sed 's/^/      /'
  fi
}

step layout make -j 2 final-bpr_slice final-bpr_lease abstracts final-bpr_top

# One whole sign-off at a time; each prints its verdict as its last line
for level in bpr_slice bpr_lease bpr_top; do
  step "signoff_$level" signoff run "signoff/$level.toml"
  tail -1 "$log_dir/signoff_$level.log"
done

step checks make checks CHECK_STAGE=final
step channels make check-channels TOP_PLACED_DEF=build/bpr_top/final.def

echo
[ $failed -eq 0 ] || echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
