#!/usr/bin/env bash
# make checks on a placed level, where a failing check passes the step only if it is a miss listed in signoff/pending
# usage: scripts/listed_checks.sh LEVEL REVISION [MAKE OPTIONS]
set -uo pipefail
level=$1
revision=$2
shift 2

# level:check:pending row
listed="scatter_tile:utilization:utilization_tiles"

output=$(make checks LEVEL="$level" REVISION="$revision" "$@" 2>&1)
status=$?
echo "$output"
if [ "$status" -eq 0 ]; then
  exit 0
fi

failures=$(echo "$output" | sed -n 's/^FAIL \([a-z_ ]*\):.*/\1/p')
if [ -z "$failures" ]; then
  echo "listed checks: make checks failed with no FAIL line of a check"
  exit 1
fi
result=0
while read -r failure; do
  check=${failure// /_}
  row=
  for entry in $listed; do
    IFS=: read -r entry_level entry_check entry_row <<< "$entry"
    if [ "$entry_level" = "$level" ] && [ "$entry_check" = "$check" ]; then
      row=$entry_row
    fi
  done
  if [ -n "$row" ] && grep -q "^$row " signoff/pending; then
    echo "listed miss: $check of $level, signoff/pending row $row"
  else
    echo "unlisted failure: $check of $level"
    result=1
  fi
done <<< "$failures"
exit $result
