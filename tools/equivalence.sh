#!/bin/bash
# Proves a netlist equal to the RTL of design.json: tools/equivalence.sh OUT_DIR STAGES NETLIST
# HEADER_LAGS in the environment overrides the RTL's value, as in synthesis, and DESIGN_JSON names
# another design file (release 1.1's patched RTL).
set -euo pipefail

out=$1
stages=$2
netlist=$3
rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "${DESIGN_JSON:-design.json}")
parameters=()
if [ -n "${HEADER_LAGS:-}" ]; then
  parameters=(-G "HEADER_LAGS=$HEADER_LAGS")
fi

# eqcheck refuses paths through a link and inputs beside its job, so it runs in the real folder with the inputs one below.
mkdir -p "$out"
work=$(realpath "$out")
rm -rf "$work/in" "$work/report.json" "$work/eq.log" "$work"/eqcheck.work.*
mkdir -p "$work/in"

# The SRAMs' own views make them boxes that are compared at their pins, in the reference, the netlist and the stages alike.
libs=()
for vt in LVT RVT SLVT; do
  for lib in $(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib* | sort); do
    libs+=("$lib")
  done
done
libs+=("$FLOW_HOME"/platforms/asap7/lib/NLDM/fakeram_256x64.lib "$FLOW_HOME"/platforms/asap7/lib/NLDM/fakeram7_64x256.lib)

# Reference
gatesyn ref --top cygnus_demod "${parameters[@]}" --threads 4 \
  $(printf -- '--lib %s ' "${libs[@]}") \
  --remove-port scan_out \
  -o "$work/in/ref.v" --findings "$work/in/ref.findings" \
  $rtl

# No x of the RTL passes as a free value in the proof, so where the RTL has one is printed to help read a failure.
grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings" || true

# Candidate
# The stitched chains drive the scan outputs, which the RTL ties low, so they leave the netlist too.
# RENAME_MAP names a file of "INSTANCE REGISTER" lines: a spare flip-flop that an ECO took for a new
# register gets the RTL's name in the copy, since the proof pairs registers by name.
python3 - "$netlist" "$work/in/net.v" "${RENAME_MAP:-}" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
if sys.argv[3]:
    for line in open(sys.argv[3]):
        if not line.strip() or line.startswith("#"):
            continue
        instance, register = line.split()[:2]
        text, count = re.subn(r"(\n\s*\S+\s+)" + re.escape(instance) + r"(\s+\()", lambda m: m.group(1) + "\\" + register + " " + m.group(2), text)
        if count != 1:
            sys.exit("rename: %d instances %s in %s" % (count, instance, sys.argv[1]))
head, body = text.split(");", 1)
head = re.sub(r",\s*scan_out\b", "", head)
body, count = re.subn(r"\boutput\s+\[15:0\]\s+scan_out\s*;", "wire [15:0] scan_out;", body, count=1)
if count != 1:
    sys.exit("no scan_out output in " + sys.argv[1])
open(sys.argv[2], "w").write(head + ");" + body)
EOF
cp -r "$stages" "$work/in/stages"

# Job
# With five clocks the rule against new pulses on clocks and crossings can't hold, so it is off, and crossings are left to sign-off's crossing check.
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'cygnus_demod'
verilog_design2_top: 'cygnus_demod'
liberty_files:
$(printf "  - '%s'\n" "${libs[@]}")
mode: replace
golden_x: free
coarse_cells: true
clock: [core_clk, fwd_clk_i, fwd_clk_q, reg_clk, scan_clk]
constants: {scan_en: 0}
control_rule: off
hints: ['in/stages']
threads: 4
budget_wall_s: 3600
report_json: report.json
log_file: eq.log
EOF

# Only exit 0 is a proof. 1 is a difference, and 2 is no answer, which counts as a failure too.
cd "$work"
eqcheck --config job.yaml
