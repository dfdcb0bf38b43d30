#!/bin/sh
set -eu
top=$1
rtl=$2
netlist=$3
stages=$4
work=$5

# WORK FOLDER
# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# folder with every input one level below.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/ref" "$work/net" "$work/st" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/ref" "$work/net"

# REFERENCE
lib_words=""
for lib in $SYNTH_LIBS; do
    lib_words="$lib_words --lib $lib"
done
removed_words=""
for port in $EQUIV_REMOVED; do
    removed_words="$removed_words --remove-port $port"
done
TMPDIR=/tmp $SYNTH_TOOL ref --top "$top" $lib_words $removed_words --threads "$THREADS" \
    --findings "$work/ref/findings.txt" -o "$work/ref/ref.v" $rtl > "$work/ref/ref.log" 2>&1 || {
    tail -20 "$work/ref/ref.log"
    exit 1
}
# Findings other than names and warnings (x, undriven, latch and the like) change what the proof means.
grep -v '^wire \|^file \|^module \|^memory \|^box \|^warning ' "$work/ref/findings.txt" || true

# An x of the RTL, such as a read past the end of an array, may be any value in the netlist.
golden_x=free
if grep -q '^x \|^undriven \|^full_case \|^parallel_case ' "$work/ref/findings.txt"; then
    golden_x=dont_care
fi

# NETLIST AND HINTS
python3 tools/eqcheck/drop_ports.py "$netlist" "$work/net/netlist.v" "$top" $EQUIV_REMOVED
cp -RL "$stages" "$work/st"

# JOB
libs=$(for lib in $SYNTH_LIBS; do printf "'%s', " "$lib"; done | sed 's/, $//')
clocks=$(for clock in $EQUIV_CLOCKS; do printf "'%s', " "$clock"; done | sed 's/, $//')
constants=$(for input in $EQUIV_CONSTANTS; do printf "%s: 0, " "$input"; done | sed 's/, $//')
resets=$(for input in $EQUIV_RESETS; do printf "%s: 0, " "$input"; done | sed 's/, $//')
sed -e "s|@TOP@|$top|g" \
    -e "s|@GOLDEN_X@|$golden_x|" \
    -e "s|@LIBS@|$libs|" \
    -e "s|@CLOCKS@|$clocks|" \
    -e "s|@CONSTANTS@|$constants|" \
    -e "s|@RESETS@|$resets|" \
    -e "s|@THREADS@|$THREADS|" \
    -e "s|@BUDGET@|$EQUIV_BUDGET_S|" \
    tools/eqcheck/job.yaml > "$work/job.yaml"

# PROOF
# Only exit 0 is a proof; 1 is a difference and 2 or more is no answer.
cd "$work"
status=0
$EQUIV_TOOL --config job.yaml > run.log 2>&1 || status=$?
tail -15 run.log
echo "eqcheck exit $status"
exit $status
