#!/usr/bin/env bash
# OBS_COUNT at its maximum on one view of ECO 2, as in scripts/eco2_saturation.sh rtl|synth|final
# SIMULATE holds the simulator's command up to its file list (tools/tools.mk). The ECO2_ variables replace the
# sources, the revisions of the netlists, the top's netlist and the output folder, for a trial on other views.
set -u

view=${1:-}
sources=${ECO2_SOURCES:-build/eco2/src}
top_revision=${ECO2_TOP_REVISION:-eco2}
partition_revision=${ECO2_PARTITION_REVISION:-1ghz}
out=${ECO2_SATURATION_OUT:-build/eco2/saturation}/$view
cells=build/netsim/cells

fail() {
  echo "$view: saturation check failed, $1"
  exit 1
}

case $view in
  rtl|synth|final) ;;
  *) echo "usage: scripts/eco2_saturation.sh rtl|synth|final"; exit 1 ;;
esac
test -n "${SIMULATE:-}" || fail "no SIMULATE command"
rm -rf "$out"
mkdir -p "$out"

# design files and the loads of the counter
if [ "$view" = rtl ]; then
  design=("$sources/rtl/pkg/scu_pkg.sv" "$sources/rtl/revision/final/scu_revision_pkg.sv")
  for folder in common point_engine scatter_tile top; do
    design+=($(ls "$sources/rtl/$folder"/*.sv 2>/dev/null | sort))
  done
  design+=(models/ICGx1_ASAP7_75t_L.v models/fakeram_256x64.v models/fakeram7_64x256.v)
  deposit=(--rtl)
else
  stage=$([ "$view" = synth ] && echo synth/netlist.v || echo final/final.v)
  top_netlist=${ECO2_TOP_NETLIST:-build/bushlark_scu/$top_revision/$stage}
  design=("$cells/cells.v" "$cells/physical.v" models/ICGx1_ASAP7_75t_L.v "$cells/ICGx1_ASAP7_75t_R.v"
    models/fakeram_256x64.v models/fakeram7_64x256.v "$cells/cells_slvt.v" "$cells/physical_slvt.v"
    "build/scatter_tile/$partition_revision/$stage" "build/point_engine/$partition_revision/$stage" "$top_netlist")
  deposit=(--netlist "$top_netlist" --model "$cells/cells.v" --model "$cells/cells_slvt.v")
fi
design+=("$sources/tb/bushlark_scu_tb.sv" tests/eco2/saturation_tb.sv)
for file in "${design[@]}"; do
  test -f "$file" || fail "no file $file"
done
python3 scripts/eco2_deposit.py "${deposit[@]}" --out "$out/obs_count_deposit.svh" || fail "no loads of OBS_COUNT"
{ printf '+incdir+%s\n' "$out"; printf '%s\n' "${design[@]}"; echo +test=eco2_saturation; } > "$out/files.f"

# the run
start=$SECONDS
code=0
timeout 600 $SIMULATE "$out/files.f" > "$out/run.log" 2>&1 || code=$?
seconds=$((SECONDS - start))
grep -E '^(error|BENCH|SATURATION|[0-9]+ loads)' "$out/run.log" | head -20 | sed "s/^/$view: /"
verdict=$(tail -n 1 "$out/run.log")
echo "$view: exit $code after $seconds s ($out/run.log)"
[ $code -eq 0 ] && [ "$verdict" = "SATURATION PASS" ] || fail "the log ends with '$verdict'"
