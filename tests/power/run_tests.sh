#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
scripts=$here/../../scripts
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
failures=0

# Exit status 0 is PASS, 1 is FAIL and 2 is an input the check cannot judge.
expect() {
    local wanted=$1 label=$2
    shift 2
    "$@" > "$scratch/$label.log" 2>&1
    local status=$?
    if [ "$status" -eq "$wanted" ]; then
        echo "ok      $label (exit $status)"
    else
        echo "WRONG   $label: exit $status, expected $wanted"
        sed 's/^/        /' "$scratch/$label.log"
        failures=$((failures + 1))
    fi
}

density() {
    python3 "$scripts/current_density.py" "$@" --layout "$here/layout.def" --lef "$here/block.lef"
}

taps() {
    python3 "$scripts/tap_currents.py" "$here/$1" "$scratch/$1.csv" --layout "$here/layout.def"
}

# CURRENT DENSITY
expect 0 density_good density "$here/good"
expect 1 density_strap_over density "$here/dense"
expect 1 density_pin_over density "$here/dense_pin"
expect 1 density_via_over density "$here/thin_via"
expect 2 density_no_shape density "$here/unheld"
expect 2 density_no_via density "$here/no_via"
expect 0 density_light_alone density "$here/light"
expect 1 density_light_at_larger_power density "$here/good" "$here/light"
expect 0 density_cell_bridge density "$here/cell_bridge"
expect 1 density_cell_bridge_rail_over density "$here/cell_bridge_over"
expect 1 density_cell_own_over density "$here/cell_own_over"
expect 2 density_cell_no_power density "$here/cell_no_power"

# TAP CURRENTS
expect 0 taps_good taps good
expect 1 taps_unbalanced taps unbalanced
expect 2 taps_no_sources taps nosources

if ! grep -q '^VDD,S1,south,96.000,104.000,10.000,33.3$' "$scratch/good.csv" 2>/dev/null; then
    echo "WRONG   taps_good: the table lacks the south tap's row"
    failures=$((failures + 1))
fi

if [ "$failures" -ne 0 ]; then
    echo "$failures power script tests went wrong"
    exit 1
fi
echo "all power script tests gave the expected verdict"
