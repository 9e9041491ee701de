#!/bin/bash
# Both revisions from a clean build to GDS, the sign-off command on each level and the
# project's own checks; keeps going after a failure and closes with a count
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
  local start=$SECONDS
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "pass  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s)"
    tail -5 "$log_dir/$name.log" | sed 's/^/      /'
  fi
}

# Layout
# The base's partitions side by side, then the top. Stepping B starts from the base's
# routed slice and top, with the patched sources.
step layout make -j 2 final-bpr_slice final-bpr_lease abstracts final-bpr_top
step stepping_b_sources make stepping-b-sources
step layout_stepping_b make final-bpr_slice_b abstracts-bpr_slice_b final-bpr_top_b synth-bpr_top_b

# One whole sign-off at a time; each prints its verdict as its last line
# SIGNOFF_RECORD=1 also writes the figures of the runs into runs/signoff.csv.
# The partitions of each revision come before their top, whose levels check reads them.
for level in bpr_slice bpr_lease bpr_top bpr_slice_ghz bpr_lease_ghz bpr_top_ghz \
    bpr_slice_b bpr_top_b bpr_slice_b_ghz bpr_top_b_ghz; do
  step "signoff_$level" signoff run "signoff/$level.toml" ${SIGNOFF_RECORD:+--record}
  tail -1 "$log_dir/signoff_$level.log"
done

# Own checks of each revision
step checks make checks CHECK_STAGE=final
step channels make check-channels TOP_PLACED_DEF=build/bpr_top/final.def
step checks_stepping_b make checks-b

# Stacked IR drop at each partition's place, at both grades
for grade in "" _ghz; do
  step "stacked_drop$grade" python3 scripts/stacked_drop.py --top-ir "build/signoff/bpr_top$grade/ir" \
    --def build/bpr_top/final.def --lef build/bpr_slice/abstract/bpr_slice.lef build/bpr_lease/abstract/bpr_lease.lef \
    --partition u_lease "build/signoff/bpr_lease$grade/ir" \
    --partition u_slice0 "build/signoff/bpr_slice$grade/ir" --partition u_slice1 "build/signoff/bpr_slice$grade/ir" \
    --partition u_slice2 "build/signoff/bpr_slice$grade/ir" --partition u_slice3 "build/signoff/bpr_slice$grade/ir" \
    --limit-mv 18.9
done

# Views for chip integration, with the port margins and SRAM headroom of both grades
step handoff make handoff
step port_margins make port-margins
step port_margins_ghz make port-margins-ghz
step sram_headroom make sram-headroom
step sram_headroom_ghz make sram-headroom-ghz

echo
[ $failed -eq 0 ] || echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
