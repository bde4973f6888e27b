#!/bin/bash
# Equivalence of a netlist with the RTL
set -euo pipefail

netlist=$1
hints=$2
work=$3
here=$(cd "$(dirname "$0")" && pwd)

# The checker refuses paths through links and inputs in its own folder,
# so it works in the real folder with every input one level below.
rm -rf "$work"
mkdir -p "$work"
work=$(realpath "$work")
mkdir -p "$work/ref" "$work/net" "$work/hints"

echo "eqcheck: reference from $EQ_FILE_LIST"
lib_flags=()
for lib in $EQ_LIBERTY; do
  lib_flags+=(--lib "$lib")
done
gatesyn ref --top "$EQ_TOP" "${lib_flags[@]}" --remove-port scan_out \
  --findings "$work/ref/findings.txt" -o "$work/ref/reference.v" -f "$EQ_FILE_LIST" \
  > "$work/ref/ref.log" 2>&1 || { tail -20 "$work/ref/ref.log"; exit 1; }

echo "eqcheck: netlist $netlist"
python3 "$here/../../scripts/remove_ports.py" "$netlist" "$work/net/netlist.v" --top "$EQ_TOP" --port scan_out
cp -r "$hints"/. "$work/hints/"

# Fill in the job
liberty=$(for lib in $EQ_LIBERTY; do printf "'%s', " "$(realpath "$lib")"; done)
sed -e "s|@TOP@|$EQ_TOP|g" -e "s|@LIBERTY@|${liberty%, }|" \
    -e "s|@THREADS@|$EQ_THREADS|" -e "s|@BUDGET@|$EQ_BUDGET|" \
    "$here/job.yaml.in" > "$work/job.yaml"

echo "eqcheck: proving in $work"
set +e
(cd "$work" && eqcheck --config job.yaml > run.log 2>&1)
status=$?
set -e
tail -5 "$work/run.log"
if [ $status -ne 0 ]; then
  echo "eqcheck: FAIL (exit $status, see $work/run.log)"
  exit 1
fi
echo "eqcheck: PASS"
