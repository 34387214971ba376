#!/usr/bin/env bash
# ============================================================================
# equiv.sh : eqcheck of a netlist against the RTL
# ============================================================================
#
# Inputs come from tools/tools.mk (run_equiv) as EQUIV_* variables.

set -euo pipefail

level=$EQUIV_LEVEL
threads=${EQUIV_THREADS:-4}

# eqcheck refuses paths through links and inputs in its own folder, so it
# works in the real folder with its inputs one folder below.
mkdir -p "$EQUIV_WORK"
work=$(realpath "$EQUIV_WORK")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# ----------------------------------------------------------------------------
# Reference from the RTL
# ----------------------------------------------------------------------------

lib_args=()
lib_list=""
for lib in $EQUIV_LIBS; do
  lib_args+=(--lib "$(realpath "$lib")")
  lib_list+="'$(realpath "$lib")', "
done

box_args=()
for box in $EQUIV_BLACKBOXES; do
  box_args+=(--blackbox "$box")
done

# scan outputs are tied in the RTL and stitched in layout
"$SYNTH" ref --top "$level" "${lib_args[@]}" "${box_args[@]}" \
  --remove-port scan_out \
  --findings "$work/in/ref.findings" \
  -o "$work/in/ref.v" $EQUIV_FILES > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; exit 1; }

# ----------------------------------------------------------------------------
# Candidate without its scan outputs
# ----------------------------------------------------------------------------

perl -0pe '
  s/(\bmodule\s+\Q'"$level"'\E\s*\()([^;]*?)\)\s*;/
    my ($head, $ports) = ($1, $2);
    $ports =~ s{\s*,\s*scan_out\b}{}; $ports =~ s{\bscan_out\s*,\s*}{};
    "$head$ports);"/es;
  s/^(\s*)output(\s+(?:\[[^\]]*\]\s*)?scan_out\s*;)/$1wire$2/m;
' "$EQUIV_NETLIST" > "$work/in/net.v"

if [ -d "$EQUIV_STAGES" ]; then
  cp -r "$EQUIV_STAGES" "$work/in/stages"
fi

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

clocks=""
for clock in $EQUIV_CLOCKS; do
  clocks+="'$clock', "
done
control_rule=""
if [ "$(echo $EQUIV_CLOCKS | wc -w)" -gt 1 ]; then
  control_rule="control_rule: off"
fi
resets=""
for reset in $EQUIV_RESETS; do
  resets+="$reset: 0, "
done

# an x of the RTL (a read past an end, say) may take any value in the netlist
golden_x=free
if grep -q -E '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
  golden_x=dont_care
fi

hints=""
if [ -d "$work/in/stages" ]; then
  hints="hints: ['in/stages']"
fi

cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [${clocks%, }]
reset: {${resets%, }}
reset_cycles: 4
constants: {scan_en: 0, test_mode: 0}
$control_rule
$hints
threads: $threads
budget_wall_s: 1800
report_json: report.json
log_file: eqcheck.log
EOF

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

cd "$work"
status=0
"$EQUIV" --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
case $status in
  0) echo "EQUIVALENCE PASS $level" ;;
  1) echo "EQUIVALENCE FAIL $level: not equivalent" ;;
  2) echo "EQUIVALENCE FAIL $level: no answer" ;;
  *) echo "EQUIVALENCE FAIL $level: exit $status" ;;
esac
exit $status
