#!/bin/bash
# Equivalence of a placed netlist with the RTL
set -euo pipefail

netlist=$1
libs="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
# memories of the configuration: MACRO_MASTERS, else those of the released layouts
macros=${MACRO_MASTERS:-RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist \
  RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
for macro in $macros; do
  libs="$libs $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib"
done

# The checker refuses paths through links and inputs beside its job, so it works in the real
# folder behind build/ with its inputs one level down.
work=$(realpath -m "$EQUIVALENCE_DIR")
rm -rf "$work"
mkdir -p "$work/in"

# reference from the RTL, without the scan outputs that the flow will drive
echo "eqcheck: writing the reference"
gatesyn ref --top edec $(for lib in $libs; do echo --lib $lib; done) --remove-port scan_out \
  -o "$work/in/ref.v" $RTL_FILES > "$work/ref.log" 2>&1

# copy of the netlist with the scan outputs turned into wires
echo "eqcheck: copying $netlist without scan_out"
python3 - "$netlist" "$work/in/netlist.v" <<'PY'
import re
import sys
text = open(sys.argv[1]).read()
head, body = text.split(");", 1)
head = re.sub(r"\s*scan_out\s*,", "", head)
head = re.sub(r",\s*scan_out\b", "", head)
body = re.sub(r"\boutput(\s*\[7:0\]\s*)scan_out\s*;", r"wire\1scan_out;", body, count=1)
open(sys.argv[2], "w").write(head + ");" + body)
PY

# job: several clocks, scan held off, clock gates as enables, hints from synthesis
cp -r "$SYNTH_DIR/hints" "$work/in/hints"
lib_list=$(for lib in $libs; do printf "'%s', " "$lib"; done)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: 'edec'
verilog_design2_top: 'edec'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'fab_clk']
control_rule: off
constants: {scan_en: 0}
clock_gates: as_enables
hints: ['in/hints']
threads: 2
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

echo "eqcheck: proving $netlist against the RTL in $work"
cd "$work"
eqcheck --config job.yaml
