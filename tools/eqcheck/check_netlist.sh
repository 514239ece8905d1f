#!/usr/bin/env bash
# One equivalence run of a netlist against the RTL reference
# Usage: [NETLIST_TOP=CELL] check_netlist.sh NETLIST WORK_DIR REFERENCE_DIR HINTS_DIR TOP LIBERTY...
# Exits with the checker's status: 0 equivalent, 1 not, 2 no answer, 3 to 5
# refused or failed to run.
set -u
netlist=$1
work=$2
reference=$3
hints=$4
top=$5
shift 5
template=$(dirname "$0")/netlist_vs_rtl.yaml.in
name=$(basename "$netlist" .v)

if [ ! -f "$netlist" ] || [ ! -f "$reference/ref.v" ] || [ ! -d "$hints" ]; then
  echo "FAIL $name: missing $netlist, $reference/ref.v or $hints"
  exit 5
fi

# The checker refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the resolved folder with its inputs in in/.
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")
cp "$reference/ref.v" "$reference/ref.v.boxes" "$work/in/" || exit 5
python3 scripts/verify_drop_port.py "$netlist" "$work/in/net.v" --port scan_out || exit 5

# A netlist under an outline's own cell name (NETLIST_TOP) is compared as
# the RTL top that it holds.
if [ -n "${NETLIST_TOP:-}" ] && [ "$NETLIST_TOP" != "$top" ]; then
  sed -i -E "s/^module $NETLIST_TOP[[:space:]]*\(/module $top (/" "$work/in/net.v" || exit 5
  grep -Eq "^module $top[[:space:]]*\(" "$work/in/net.v" || { echo "FAIL $name: no module $NETLIST_TOP in $netlist"; exit 5; }
fi

liberty=""
for lib in "$@"; do
  liberty="$liberty'$(realpath "$lib")', "
done
sed -e "s|@TOP@|$top|" -e "s|@LIBERTY@|${liberty%, }|" -e "s|@HINTS@|$(realpath "$hints")|" \
  "$template" > "$work/job.yaml" || exit 5

start=$(date +%s)
(cd "$work" && "${EQUIV_TOOL:-eqcheck}" --config job.yaml > eqcheck.out 2>&1)
status=$?
seconds=$(( $(date +%s) - start ))

verdict=$(grep -o 'Verdict: [A-Z-]* (exit [0-9])' "$work/eqcheck.out" | tail -n 1)
if [ $status -eq 0 ]; then
  echo "PASS $name: ${verdict:-no verdict}, $seconds s"
else
  echo "FAIL $name: ${verdict:-no verdict, exit $status}, $seconds s, see $work/eqcheck.out"
  grep 'diagnosis: ' "$work/eqcheck.out" | sed 's/.*diagnosis: /  /' | cut -c1-300 | head -n 6
fi
exit $status
