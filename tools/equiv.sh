#!/bin/bash
# Usage: equiv.sh NETLIST WORDS FOLDER
set -euo pipefail
netlist=$1
words=$2
mkdir -p "$3"

# eqcheck refuses a path through a link and inputs in its working folder, so it runs in the real folder with
# its inputs one folder below.
work=$(realpath "$3")
rm -rf "$work/in"
mkdir -p "$work/in"

# REFERENCE AND CANDIDATE
# The reference is the RTL as synthesis read it, in word-level cells, with its registers under the names of
# the netlist. The RTL ties the scan outputs low and the flow drives them from the chains, so both lose them.
python3 tools/remove_port.py "$words" "$work/in/words.v" scan_out
python3 tools/remove_port.py "$netlist" "$work/in/netlist.v" scan_out

# JOB
# Registers are paired one to one. Three clocks, so the control rule is off and glitches and crossings stay
# unchecked. The scan enable is held at 0, as in function.
liberty=$(printf "'%s', " $CELL_LIB_SLOW $MACRO_LIBS_SLOW)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/words.v']
  - ['in/netlist.v']
verilog_design1_top: '$DESIGN'
verilog_design2_top: '$DESIGN'
liberty_files: [${liberty%, }]
mode: strict
registers: paired
coarse_cells: words
clock: ['clk', 'ring_clk', 'jtag_tck']
control_rule: off
constants: {scan_en: 0}
threads: 8
budget_wall_s: 900
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

# Only exit 0 is a proof: 2 is no answer, which a real fault can also give.
cd "$work"
eqcheck --config job.yaml
