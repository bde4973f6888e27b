#!/bin/bash
# Equivalence of two netlists, register by register
set -euo pipefail

golden=$1
revised=$2
work=$3
here=$(cd "$(dirname "$0")" && pwd)

# The checker refuses paths through links and inputs in its own folder.
# Scan outputs are left out, since only the layout has chains, and scan_en is held low.
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")
python3 "$here/../../scripts/remove_ports.py" "$golden" "$work/in/old.v" --top "$EQ_TOP" --port scan_out
python3 "$here/../../scripts/remove_ports.py" "$revised" "$work/in/new.v" --top "$EQ_TOP" --port scan_out

liberty=$(for lib in $EQ_LIBERTY; do printf "'%s', " "$(realpath "$lib")"; done)
sed -e "s|@TOP@|$EQ_TOP|g" -e "s|@LIBERTY@|${liberty%, }|" -e "s|@THREADS@|$EQ_THREADS|" \
    -e "s|@BUDGET@|$EQ_BUDGET|" "$here/changes.yaml.in" > "$work/job.yaml"

echo "eqcheck: proving $revised equal to $golden register by register"
set +e
(cd "$work" && eqcheck --config job.yaml > run.log 2>&1)
status=$?
set -e

# Exit 0 is a proof. A difference fails with exit 1, and no answer with exit 2, so that a mutant
# check can tell them apart.
grep -h "Verdict" "$work/run.log" | sed 's/^.*\] //' | cut -c1-300 || true
if [ $status -eq 1 ] && grep -q "Verdict: NOT-EQUIVALENT" "$work/run.log"; then
  echo "eqcheck: FAIL the netlists differ (see $work/run.log)"
  exit 1
fi
if [ $status -ne 0 ]; then
  echo "eqcheck: FAIL not proved equal (exit $status, see $work/run.log)"
  exit 2
fi
echo "eqcheck: PASS the netlists are equal, register by register"
