#!/bin/bash
# proof of ECO 2's saturating OBS_COUNT on the patched copy of the RTL
cd "$(dirname "$0")/.." || exit 1

# ECO2_SOURCES and ECO2_FORMAL_OUT name another patched copy and its output folder, as for the low-power revision.
sources=${ECO2_SOURCES:-build/eco2/src}
out=${ECO2_FORMAL_OUT:-build/eco2/formal}
sby_file=$out/obs_count.sby
prefix=$out/obs_count
log=$out/sby.log

fail() {
  echo "FORMAL FAIL $*"
  exit 1
}

command -v sby > /dev/null || fail "no sby on the path"
test -f $sources/rtl.applied || fail "no $sources/rtl.applied (make eco-sources for its revision)"

# the proof's files from the copy named
mkdir -p $out
sed "s|^build/eco2/src/|$PWD/$sources/|; s|^tests/formal/|$PWD/tests/formal/|" tests/formal/obs_count.sby > $sby_file
grep -q "^$PWD/$sources/rtl/top/obs_input.sv\$" $sby_file || fail "$sby_file does not read $sources"

tasks=$(sby --dumptasks $sby_file 2> /dev/null)
test -n "$tasks" || fail "no task in $sby_file"

rm -rf $prefix ${prefix}_*
start=$SECONDS
timeout 1200 sby -f --prefix $prefix $sby_file > $log 2>&1
status=$?
seconds=$((SECONDS - start))

# each task's verdict from its own status file, since sby's exit code alone does not name the task
failed=()
for task in $tasks; do
  verdict=$(awk 'NR == 1 {print $1}' ${prefix}_$task/status 2> /dev/null)
  if [ "$verdict" != PASS ]; then
    asserts=$(grep -h -o -E '(Assert failed in|Unreached cover statement at) [^:]*: \S*' ${prefix}_$task/logfile.txt 2> /dev/null |
      sed 's/.*: //' | sort -u | paste -sd, -)
    failed+=("$task:${verdict:-no verdict}${asserts:+ ($asserts)}")
  fi
done

if [ ${#failed[@]} -gt 0 ] || [ $status -ne 0 ]; then
  fail "${failed[*]:-sby exit $status} after ${seconds} s, see $log"
fi
echo "FORMAL PASS"
