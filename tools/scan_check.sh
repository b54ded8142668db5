#!/usr/bin/env bash
set -u
netlist=$1
chain_list=$2
work=$3
seed=${SCAN_SEED:-1}
mkdir -p "$work"
rm -f "$work/lengths.hex"

# CHAIN TRACE
python3 tests/scan/trace_chains.py "$netlist" "$chain_list" "$work/lengths.hex" > "$work/trace.log" 2>&1
traced=$?
cat "$work/trace.log"

# SHIFT SIMULATION
# A chain that the trace finds cut is still shifted, with the length that reaches its scan output.
/usr/bin/time -f "%e s wall, %M kB peak" -o "$work/shift.time" \
    poppy sim --threads "$CHECK_THREADS" --build-threads "$CHECK_THREADS" -nospecify --timescale 1ns/1ps \
    --top scan_shift_tb --seed "$seed" tests/scan/scan_shift_tb.sv "$netlist" $MACRO_MODELS \
    $(printf -- '-v %s ' $CELL_MODELS) +lengths="$work/lengths.hex" +seed="$seed" > "$work/shift.log" 2>&1
simulated=$?
grep -E "^chain [0-9]|^ *[0-9]+ +[0-9]+ +[0-9]+ +[0-9]+$|^chain  length|scan shift|ERROR|rror:" "$work/shift.log" | head -60
echo "shift simulation: $(tail -1 "$work/shift.time")"

exit $((traced || simulated))
