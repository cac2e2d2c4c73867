#!/usr/bin/env bash
# each step is run, its result counted, and a failed step fails the whole run
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
log_dir=build/ci
mkdir -p "$log_dir"

step() {
  local name=$1
  shift
  local started=$SECONDS
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - started)) s), last lines of $log_dir/$name.log:"
    tail -n 15 "$log_dir/$name.log" | sed 's/^/    /'
  fi
}


# reference model and ownership table
step model_fp32 python3 model/test_fp32.py
step model_block python3 model/test_model.py
step ownership python3 model/ownership.py --check model/ownership_table.json

# specification checks, benches and mutants at every level
for level in scatter_tile point_engine bushlark_scu; do
  step "function_$level" signoff run "signoff/$level.toml" --only lock,design,bench,coverage,mutants --out "build/signoff/ci_$level"
done

# the same for the final revision, whose tile is the base's
for level in point_engine bushlark_scu; do
  step "function_${level}_final" signoff run "signoff/${level}_final.toml" --only lock,design,bench,coverage,mutants \
    --out "build/signoff/ci_${level}_final"
done

# ECO 1: make patches a copy of the sources, and its top gets the same function checks
step eco_sources make eco-sources
step function_bushlark_scu_eco1 signoff run signoff/bushlark_scu_eco1.toml --only lock,design,bench,coverage,mutants \
  --out build/signoff/ci_bushlark_scu_eco1

# the point engine and the tile through placement, with the flow's own checks, then each placed netlist
# against its RTL
step flow_point_engine make place checks LEVEL=point_engine
step equivalence_point_engine make equivalence LEVEL=point_engine
step flow_scatter_tile make place checks LEVEL=scatter_tile
step equivalence_scatter_tile make equivalence LEVEL=scatter_tile

# constraints and taps of every level before routing
step synth_bushlark_scu make synth LEVEL=bushlark_scu
step early_scatter_tile signoff run signoff/scatter_tile.toml --early build/scatter_tile/base/place/place.def --out build/signoff/ci_early_scatter_tile
step early_point_engine signoff run signoff/point_engine.toml --early build/point_engine/base/place/place.def --out build/signoff/ci_early_point_engine
step early_bushlark_scu signoff run signoff/bushlark_scu.toml --early build/bushlark_scu/base/synth/netlist.v --out build/signoff/ci_early_bushlark_scu

echo "$passed passed, $failed failed"
test "$failed" -eq 0
