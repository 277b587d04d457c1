#!/usr/bin/env bash
# Equivalence of a netlist against the RTL
set -euo pipefail

if [ $# -ne 5 ]; then
  echo "usage: $0 LEVEL RTL_LIST NETLIST HINTS_DIR WORK_DIR" >&2
  exit 2
fi
level=$1
rtl_list=$2
netlist=$3
hints=$4
work=$5

synth=${SYNTH:-gatesyn}
eqcheck=${EQCHECK:-eqcheck}
for tool in "$synth" "$eqcheck" python3; do
  command -v "$tool" > /dev/null || { echo "equiv: $tool not found" >&2; exit 2; }
done
for input in "$rtl_list" "$netlist" "$hints/hints.lec"; do
  [ -s "$input" ] || { echo "equiv: $input missing or empty" >&2; exit 2; }
done
lib_dir=${LIB_DIR:-${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}/lib/NLDM}

# Level settings
case $level in
  vis_tile)
    clocks="['clk']"
    constants="{scan_en: 0}"
    boxes=()
    control_rule=""
    ;;
  vis_cluster)
    clocks="['clk', 'scan_clk']"
    constants="{scan_en: 0, test_mode: 0}"
    boxes=(--blackbox vis_tile)
    control_rule="control_rule: off"
    ;;
  *)
    echo "equiv: unknown level $level" >&2
    exit 2
    ;;
esac

# Work in the real folder, with the inputs one folder below
# eqcheck refuses paths through symbolic links and inputs in its own folder.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
cp -r "$(realpath "$hints")" "$work/in/hints"

# Read every threshold, since the layout's repair may bring in SLVT
libraries=()
for group in INVBUF SIMPLE AO OA; do
  for threshold in LVT RVT SLVT; do
    libraries+=("$lib_dir"/asap7sc7p5t_${group}_${threshold}_SS_nldm_*.lib.gz)
  done
done
# The flops and latches of every threshold too: the spare flops are RVT
for threshold in LVT RVT SLVT; do
  libraries+=("$lib_dir"/asap7sc7p5t_SEQ_${threshold}_SS_nldm_*.lib)
done
for library in "${libraries[@]}"; do
  [ -f "$library" ] || { echo "equiv: $library missing" >&2; exit 2; }
done

# Write the reference without the scan outputs
echo "equiv: reference of $level"
mapfile -t sources < <(grep -v '^\s*\(#\|$\)' "$rtl_list")
lib_args=()
for library in "${libraries[@]}"; do lib_args+=(--lib "$library"); done
"$synth" ref --top "$level" "${lib_args[@]}" "${boxes[@]}" --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${sources[@]}" \
  > "$work/ref.log" 2>&1 || { tail -n 20 "$work/ref.log"; exit 2; }
touch "$work/in/ref.v.boxes"

# Take the scan outputs off a copy of the netlist
python3 - "$netlist" "$work/in/net.v" "$level" <<'PYTHON'
import re
import sys

source, target, top = sys.argv[1:4]
text = open(source).read()
header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
if header is None:
    sys.exit(f"equiv: module {top} not found in {source}")
ports = [port.strip() for port in header.group(1).split(",")]
if "scan_out" not in ports:
    sys.exit(f"equiv: {top} has no scan_out port")
ports.remove("scan_out")
text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
text, count = re.subn(r"^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out\s*;", r"\1wire\2 scan_out;", text, count=1, flags=re.M)
if count != 1:
    sys.exit(f"equiv: no scan_out declaration in {source}")
open(target, "w").write(text)
PYTHON

# Loosen the rule on x only where the reference has x
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings"; then
  golden_x=dont_care
  echo "equiv: the reference holds x, so golden_x is dont_care:"
  grep -E '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings" | head -n 10
fi

# Write the job
quoted=$(printf "'%s', " "${libraries[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${quoted%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: $clocks
constants: $constants
hints: ['in/hints']
budget_wall_s: ${EQUIV_BUDGET_S:-3600}
threads: ${THREADS:-4}
report_json: 'report.json'
log_file: 'eqcheck.log'
$control_rule
JOB

# Prove
echo "equiv: proving $netlist against the RTL of $level"
status=0
(cd "$work" && "$eqcheck" --config job.yaml) > "$work/run.log" 2>&1 || status=$?
tail -n 15 "$work/run.log"
if [ $status -ne 0 ]; then
  echo "equiv: FAIL, the checker ended with $status (0 is the only pass)"
  exit 1
fi
echo "equiv: PASS"
