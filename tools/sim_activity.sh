#!/bin/bash
set -u
threads=$1
top=$2
seed=$3
list=$4
scope=$5
from=$6
end=$7
saif=$8
shift 8

# A toggle at FROM is left out and one at END is counted.
status=$saif.status
rm -f "$saif" "$status"
poppy sim --threads "$threads" --build-threads "$threads" --top "$top" --seed "$seed" -f "$list" "$@" \
  --activity "$saif" --activity-scope "$scope" --activity-from "$from" -timeout "$end" \
  --status "$status" --status-ended
code=$?

# Only the timeout may end the run: an error or a $finish before END leaves another status.
if [ "$(tail -1 "$status" 2>/dev/null)" != "timeout $end" ]; then
  echo "activity: the run did not stop at $end, exit $code, status: $(tr '\n' ' ' < "$status" 2>/dev/null)"
  exit 1
fi
if [ ! -s "$saif" ]; then
  echo "activity: no activity in $saif"
  exit 1
fi
echo "activity: $scope from $from to $end in $saif"
