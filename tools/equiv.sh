#!/bin/bash
# usage: equiv.sh TOP "RTL FILES" NETLIST STAGES_DIR WORK_DIR "CLOCKS" "BLACK BOXES" "REMOVED OUTPUTS"
set -euo pipefail
top=$1
rtl_files=$2
netlist=$3
stages=$4
work=$5
clocks=$6
blackboxes=$7
removed=$8

root=$(pwd)
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/out"
mkdir -p "$work/in"

# LIBRARIES
libs=$(tclsh <<'TCL'
set ::env(FLOW_HOME) $::env(FLOW_HOME)
source flow/common/platform.tcl
puts [join [corner_libs SS] " "]
TCL
)
if [ -n "${EQUIV_EXTRA_LIBS:-}" ]; then
  libs="$libs $EQUIV_EXTRA_LIBS"
fi
lib_options=""
for lib in $libs; do
  lib_options="$lib_options --lib $lib"
done

# REFERENCE
# The scan outputs are taken off both sides, since the RTL ties them low and the layout drives them from the chains.
ref_options=""
for box in $blackboxes; do
  ref_options="$ref_options --blackbox $box"
done
for port in $removed; do
  ref_options="$ref_options --remove-port $port"
done
gatesyn ref --top "$top" $lib_options $ref_options --findings "$work/in/findings.txt" \
  -o "$work/in/ref.v" $rtl_files > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

python3 - "$root/$netlist" "$work/in/net.v" $removed <<'PY'
import re
import sys

source, target, *removed = sys.argv[1:]
text = open(source).read()
for port in removed:
    text = re.sub(r"^\s*output\s+(\[[^\]]*\]\s*)?%s\s*;\s*\n" % re.escape(port), "", text, flags=re.M)
    text = re.sub(r"^\s*assign\s+%s(\[\d+\])?\s*=.*;\s*\n" % re.escape(port), "", text, flags=re.M)
    text = re.sub(r",\s*%s(?=\s*[,)])" % re.escape(port), "", text, count=1)
    text = re.sub(r"\(\s*%s\s*,\s*" % re.escape(port), "(", text, count=1)
open(target, "w").write(text)
PY
cp -r "$root/$stages" "$work/in/stages"

# JOB
quoted_libs=$(for lib in $libs; do printf "'%s', " "$lib"; done)
quoted_clocks=$(for clock in $clocks; do printf "'%s', " "$clock"; done)
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted_libs%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [${quoted_clocks%, }]
hints: ['in/stages']
constants: {scan_en: 0}
budget_wall_s: ${EQUIV_BUDGET_S:-1500}
threads: ${THREADS:-4}
report_json: 'out/report.json'
log_file: 'out/equiv.log'
YAML
if [ "$(echo $clocks | wc -w)" -gt 1 ]; then
  echo "control_rule: off" >> "$work/job.yaml"
fi

# CHECK
# Only exit 0 is a pass; 2 means no answer, which can hide a real difference.
mkdir -p "$work/out"
cd "$work"
set +e
eqcheck --config job.yaml > equiv.out 2>&1
status=$?
set -e
tail -5 equiv.out
echo "equivalence: exit $status"
exit $status
