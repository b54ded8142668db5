#!/bin/bash
# Proves a netlist of the flow equal to the RTL: equiv.sh NETLIST STAGES FOLDER
set -euo pipefail
netlist=$1
stages=$2
mkdir -p "$3"

# eqcheck refuses a path through a link and inputs in its working folder, so it runs in the real folder with
# its inputs one folder below.
work=$(realpath "$3")
rm -rf "$work/in"
mkdir -p "$work/in"

# REFERENCE AND CANDIDATE
# The RTL ties the scan outputs low and the flow drives them from the chains, so both lose those ports.
libs=(--lib "$CELL_LIB_SLOW")
for lib in $MACRO_LIBS_SLOW; do libs+=(--lib "$lib"); done
gatesyn ref --top "$DESIGN" "${libs[@]}" --remove-port scan_out --findings "$work/in/ref.findings" \
    -o "$work/in/ref.v" $RTL_FILES
python3 tools/remove_port.py "$netlist" "$work/in/net.v" scan_out
cp -r "$stages" "$work/in/stages"

# JOB
# Three clocks, so the control rule is off and glitches and crossings stay unchecked. The reference holds x
# where cost_out reads past its last FIFO entry, so an x of the reference may take any value.
liberty=$(printf "'%s', " $CELL_LIB_SLOW $MACRO_LIBS_SLOW)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN'
verilog_design2_top: '$DESIGN'
liberty_files: [${liberty%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk', 'ring_clk', 'jtag_tck']
control_rule: off
constants: {scan_en: 0}
reset: {rst_n: 0, ring_rst_n: 0, jtag_trst_n: 0}
reset_cycles: 4
hints: ['in/stages']
threads: 8
budget_wall_s: 1500
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

# Only exit 0 is a proof: 2 is no answer, which a real fault can also give.
cd "$work"
eqcheck --config job.yaml
