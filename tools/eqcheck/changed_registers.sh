#!/bin/bash
# Registers whose next state differs between two netlists
set -euo pipefail

old=$1
new=$2
work=$3
list=$4
here=$(cd "$(dirname "$0")" && pwd)

# The checker refuses paths through links and inputs in its own folder.
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")
cp "$old" "$work/in/old.v"
cp "$new" "$work/in/new.v"

liberty=$(for lib in $EQ_LIBERTY; do printf "'%s', " "$(realpath "$lib")"; done)
sed -e "s|@TOP@|$EQ_TOP|g" -e "s|@LIBERTY@|${liberty%, }|" -e "s|@THREADS@|$EQ_THREADS|" \
    -e "s|@BUDGET@|$EQ_BUDGET|" "$here/changes.yaml.in" > "$work/job.yaml"

echo "eqcheck: comparing $(basename "$old") with $(basename "$new") register by register"
set +e
(cd "$work" && eqcheck --config job.yaml > run.log 2>&1)
status=$?
set -e

# Exit 1 is the expected answer, with every differing point listed. Anything else is no answer.
if [ $status -eq 0 ]; then
  echo "eqcheck: FAIL the netlists are equal, so nothing changed"
  exit 1
fi
if [ $status -ne 1 ]; then
  tail -5 "$work/run.log"
  echo "eqcheck: FAIL no answer (exit $status, see $work/run.log)"
  exit 1
fi
python3 "$here/changed_registers.py" "$work/report.json" "$list"
