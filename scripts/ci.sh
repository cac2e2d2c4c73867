#!/usr/bin/env bash
# each step is run, its result counted, and a failed step fails the whole run
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
rm -rf "$log_dir"
mkdir -p "$log_dir"
started_all=$SECONDS
listing=0

# A step writes its exit status and its start and end times to NAME.result. A step that needs another
# one's result runs only if that one passed, and is otherwise counted as failed.
step() {
  local name=$1
  shift
  local needed=
  if [ "$1" = --after ]; then
    needed=$2
    shift 2
  fi
  if [ "$listing" -eq 1 ]; then
    steps+=("$name")
    return 0
  fi
  local started=$((SECONDS - started_all))
  if [ -n "$needed" ] && [ "$(cut -d' ' -f1 "$log_dir/$needed.result" 2>/dev/null)" != 0 ]; then
    echo "not run, because $needed did not pass" > "$log_dir/$name.log"
    echo "skipped $started $started" > "$log_dir/$name.result"
    echo "FAIL $name (not run, because $needed did not pass)"
    return 0
  fi
  local status=0
  "$@" > "$log_dir/$name.log" 2>&1 || status=$?
  local ended=$((SECONDS - started_all))
  echo "$status $started $ended" > "$log_dir/$name.result"
  if [ "$status" -eq 0 ]; then
    echo "PASS $name ($((ended - started)) s)"
  else
    echo "FAIL $name ($((ended - started)) s, exit $status)"
  fi
}

function_checks() {
  signoff run -j "$1" "signoff/$2.toml" --only lock,design,bench,coverage,mutants --out "build/signoff/ci_$2"
}

early() {
  signoff run -j "$1" "signoff/$2.toml" --early "$3" --out "build/signoff/ci_early_$2"
}

# lanes
# Lanes run side by side, and the steps of a lane in series. Every step's cores are pinned: three each for
# the top's five function checks, which take most of the time, and two for each of the other lanes. That
# asks for 23 cores of the machine's 15 while every lane runs, and the short lanes end in the first half of
# the run. The equivalence checker keeps its own four threads for its minute or two.

top_base_lane() {
  step function_bushlark_scu function_checks 3 bushlark_scu
}

top_final_lane() {
  step function_bushlark_scu_final function_checks 3 bushlark_scu_final
}

top_eco1_lane() {
  step function_bushlark_scu_eco1 --after eco_sources function_checks 3 bushlark_scu_eco1
}

# ECO 2's bench cannot reach the counter's maximum, so its proof and the bench wrapper that loads the counter
# on the RTL run beside the sign-off command's checks
top_eco2_lane() {
  step function_bushlark_scu_eco2 --after eco2_sources function_checks 3 bushlark_scu_eco2
  step eco2_formal --after eco2_sources make eco2-formal
  step eco2_saturation_rtl --after eco2_sources make eco2-saturation ECO2_VIEWS=rtl
}

# The low-power revision changes the partitions' RTL, so its tile and point engine are checked beside its top,
# with ECO 2's proof and bench wrapper on its copy of the RTL.
top_lp_lane() {
  step function_bushlark_scu_lp --after lp_sources function_checks 3 bushlark_scu_lp
  step lp_formal --after lp_sources make eco2-formal REVISION=lp
  step lp_saturation_rtl --after lp_sources make eco2-saturation REVISION=lp ECO2_VIEWS=rtl
}

partition_lp_lane() {
  step function_scatter_tile_lp --after lp_sources function_checks 2 scatter_tile_lp
  step function_point_engine_lp --after lp_sources function_checks 2 point_engine_lp
}

point_engine_lane() {
  step function_point_engine function_checks 2 point_engine
  step function_point_engine_final function_checks 2 point_engine_final
}

# the point engine and the tile through placement, with the flow's own checks, then each placed netlist
# against its RTL and its constraints and taps, and the low-power tile through placement, which starts from the
# base tile's final layout
# The tiles' utilization misses its target, which signoff/pending lists; their checks pass the step with that miss
# alone (scripts/listed_checks.sh).
layout_lane() {
  step flow_point_engine make place checks LEVEL=point_engine THREADS=2
  step equivalence_point_engine --after flow_point_engine make equivalence LEVEL=point_engine THREADS=2
  step early_point_engine --after flow_point_engine early 2 point_engine build/point_engine/base/place/place.def
  step flow_scatter_tile make place LEVEL=scatter_tile THREADS=2
  step checks_scatter_tile --after flow_scatter_tile scripts/listed_checks.sh scatter_tile base THREADS=2
  step equivalence_scatter_tile --after flow_scatter_tile make equivalence LEVEL=scatter_tile THREADS=2
  step early_scatter_tile --after flow_scatter_tile early 2 scatter_tile build/scatter_tile/base/place/place.def
  step flow_scatter_tile_lp --after lp_sources make place LEVEL=scatter_tile REVISION=lp THREADS=2
  step checks_scatter_tile_lp --after flow_scatter_tile_lp scripts/listed_checks.sh scatter_tile lp THREADS=2
}

# The base top and every level of the 1.0 GHz grade are judged early on their synthesized netlists. The
# grade's levels are not placed here because a placement of the grade starts from the base revision's
# final layout.
netlist_lane() {
  step model_fp32 env OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 python3 model/test_fp32.py
  step model_block env OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 python3 model/test_model.py
  step ownership python3 model/ownership.py --check model/ownership_table.json
  step function_scatter_tile function_checks 2 scatter_tile
  step synth_bushlark_scu make synth LEVEL=bushlark_scu THREADS=2
  step early_bushlark_scu --after synth_bushlark_scu early 2 bushlark_scu build/bushlark_scu/base/synth/netlist.v
  for level in scatter_tile point_engine bushlark_scu; do
    step "synth_${level}_1ghz" --after eco_sources make synth LEVEL=$level REVISION=1ghz THREADS=2
    step "early_${level}_1ghz" --after "synth_${level}_1ghz" early 2 "${level}_1ghz" "build/$level/1ghz/synth/netlist.v"
  done
}

lanes=(netlist_lane top_base_lane top_final_lane top_eco1_lane top_eco2_lane top_lp_lane partition_lp_lane point_engine_lane
  layout_lane)

# every step is listed before any runs, so that one whose lane dies is still counted
steps=(eco_sources eco2_sources lp_sources)
listing=1
for lane in "${lanes[@]}"; do
  "$lane"
done
listing=0

# The function checks of ECO 1, ECO 2 and the low-power revision and the grade's synthesis read the patched copies
# of the sources, which are made once before the lanes start so that no two steps patch them at the same time.
step eco_sources make eco-sources
step eco2_sources make eco-sources REVISION=eco2
step lp_sources make eco-sources REVISION=lp

lane_ids=()
for lane in "${lanes[@]}"; do
  "$lane" &
  lane_ids+=($!)
done
for id in "${lane_ids[@]}"; do
  wait "$id"
done

# summary
passed=0
failed=0
echo
printf '%-32s %-6s %8s %8s\n' step result seconds start
for name in "${steps[@]}"; do
  result=none
  started=0
  ended=0
  if [ -f "$log_dir/$name.result" ]; then
    read -r result started ended < "$log_dir/$name.result"
  fi
  if [ "$result" = 0 ]; then
    passed=$((passed + 1))
    printf '%-32s %-6s %8s %8s\n' "$name" PASS $((ended - started)) "$started"
  elif [ "$result" = none ]; then
    failed=$((failed + 1))
    printf '%-32s %-6s %8s %8s\n' "$name" FAIL - -
  else
    failed=$((failed + 1))
    printf '%-32s %-6s %8s %8s\n' "$name" FAIL $((ended - started)) "$started"
  fi
done

for name in "${steps[@]}"; do
  result=none
  if [ -f "$log_dir/$name.result" ]; then
    read -r result _ < "$log_dir/$name.result"
  fi
  case $result in
    0) continue ;;
    none) reason="no result" ;;
    skipped) reason="not run" ;;
    *) reason="exit $result" ;;
  esac
  echo
  echo "FAIL $name ($reason), last lines of $log_dir/$name.log:"
  tail -n 15 "$log_dir/$name.log" 2>/dev/null | sed 's/^/    /'
done

echo
echo "$passed passed, $failed failed in $((SECONDS - started_all)) s"
test "$failed" -eq 0
