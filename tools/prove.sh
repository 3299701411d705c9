#!/bin/bash
# ----------------------------------------------------------------------
# prove.sh    proves a layout netlist equal to the RTL
# ----------------------------------------------------------------------

# Usage: prove.sh NETLIST, with PROVE_TOP, PROVE_RTL, PROVE_LIB,
# PROVE_REMOVE, PROVE_HOLD, PROVE_DIR and PROVE_THREADS set by make.
# eqcheck refuses paths through links and inputs in its working folder,
# so it runs in the real folder with its inputs one folder below.

set -euo pipefail

netlist=$(realpath "$1")
root=$(pwd)
mkdir -p "$PROVE_DIR"
work=$(realpath "$PROVE_DIR")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

lib_flags=()
lib_list=()
for file in $PROVE_LIB; do
    lib_flags+=(--lib "$file")
    lib_list+=("'$file'")
done
remove_flags=()
for port in $PROVE_REMOVE; do
    remove_flags+=(--remove-port "$port")
done

# Reference from the RTL, without the ports that only the layout drives
gatesyn ref --top "$PROVE_TOP" "${lib_flags[@]}" "${remove_flags[@]}" \
    --findings "$work/findings.txt" -o "$work/in/ref.v" $PROVE_RTL > "$work/ref.log" 2>&1

# Candidate: the netlist with those ports turned into plain wires
python3 - "$netlist" "$work/in/net.v" $PROVE_REMOVE <<'PYTHON'
import re, sys
source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(source).read()
head_end = text.index(';')
head, body = text[:head_end], text[head_end:]
for port in ports:
    head = re.sub(r',\s*\\?%s\b' % re.escape(port), '', head)
    head = re.sub(r'\(\s*\\?%s\s*,' % re.escape(port), '(', head)
    body, count = re.subn(r'\boutput(\s*\[[^\]]*\])?\s+%s\s*;' % re.escape(port), r'wire\1 %s;' % port, body)
    if count != 1:
        sys.exit('prove: output %s not found in %s' % (port, source))
open(target, 'w').write(head + body)
PYTHON

# Job
constants=$(echo "$PROVE_HOLD" | sed -e 's/=/: /g' -e 's/ \+\([a-z]\)/, \1/g')
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$PROVE_TOP'
verilog_design2_top: '$PROVE_TOP'
liberty_files: [$(IFS=,; echo "${lib_list[*]}")]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {$constants}
report_json: report.json
log_file: eqcheck.log
threads: $PROVE_THREADS
budget_wall_s: 900
JOB

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
cd "$root"
tail -n 5 "$work/run.log"
if [ "$status" -ne 0 ]; then
    echo "prove: eqcheck ended with $status, see $work/run.log"
    exit 1
fi
