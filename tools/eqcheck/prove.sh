#!/bin/bash
# eqcheck proof of a layout netlist against the RTL
set -euo pipefail

top=$1
netlist=$(realpath "$2")
stages=$(realpath "$3")
work=$(realpath -m "$4")
here=$(dirname "$(realpath "$0")")
root=$(pwd)

# fresh folder on the real path
# eqcheck refuses a path through a link and inputs in its own folder, so the inputs go one folder below.
rm -rf "$work"
mkdir -p "$work/in"
echo "prove: $top, $netlist, in $work"

# reference from the RTL, without the scan outputs
options=(--top "$top" -o "$work/in/reference.v" --findings "$work/in/findings.txt")
for lib in $EQUIV_LIBS; do options+=(--lib "$lib"); done
for dir in ${EQUIV_INCLUDE:-}; do options+=(-I "$dir"); done
for define in ${EQUIV_DEFINES:-}; do options+=(-D "$define"); done
for port in ${EQUIV_REMOVE_PORTS:-}; do options+=(--remove-port "$port"); done
$SYNTH ref "${options[@]}" $EQUIV_RTL
echo "prove: reference findings:"
cat "$work/in/findings.txt" || true

# netlist copy without the scan outputs
cp "$netlist" "$work/in/netlist.v"
for port in ${EQUIV_REMOVE_PORTS:-}; do
  sed -i -E \
    -e "s/^( +)${port},\$/\\1/" \
    -e "s/^( +)${port}\\);\$/\\1);/" \
    -e "s/^ *output (\\[[0-9]+:[0-9]+\\] )?${port};/ wire \\1${port};/" \
    "$work/in/netlist.v"
  if grep -q -E "^ *output (\\[[0-9:]+\\] )?${port};" "$work/in/netlist.v"; then
    echo "prove: FAIL the port $port is still in the netlist copy"
    exit 1
  fi
done
cp -r "$stages" "$work/in/stages"

# job from the template
libs=$(for lib in $EQUIV_LIBS; do printf "'%s', " "$lib"; done)
sed -e "s|@TOP@|$top|g" -e "s|@LIBS@|${libs%, }|" -e "s|@THREADS@|$EQUIV_THREADS|" \
  -e "s|@BUDGET@|$EQUIV_BUDGET_S|" "$here/strip.yaml" > "$work/job.yaml"

# prove; only exit 0 is a pass
cd "$work"
set +e
$EQUIV --config job.yaml
status=$?
set -e
cd "$root"
if [ $status -eq 0 ]; then
  echo "prove: PASS $top netlist equals the RTL"
else
  echo "prove: FAIL $top, exit $status (1 not equal, 2 no answer, 3 to 5 refused or not run)"
fi
exit $status
