source flow/load.tcl
read_db $results/3_1_scan.odb
read_sdc $env(CONSTRAINTS_DIR)/elko_mic_func.sdc
source flow/rc.tcl
set_dont_use $layout_dont_use
set_routing_layers -signal [join $signal_layers -]

# GLOBAL PLACEMENT
# AND-OR cells make up the multiplexers of the window, the selectors and the engine's marginal taps, and
# pack four inputs into little width. A site of room on each side keeps their pins reachable.
set_placement_padding -masters $mux_cells -left 1 -right 1
source flow/regions.tcl
global_placement -timing_driven -density $place_density -random_seed $place_seed
release_regions

# PORT BUFFERS
# Every switching port gets a cell of its own next to its pin. The regions are released first, because a
# region would keep these buffers away from the pins in its zone.
buffer_ports

# buffer_ports skips inputs held by case analysis in these constraints. The scan enable and scan mode get
# their buffers here, so that hold repair can delay a branch of the enable tree instead of meeting a
# flop that hangs on the port's own net.
foreach name {scan_en scan_mode} {
    insert_buffer -buffer_cell $case_port_buffer -net [get_nets $name] -buffer_name ${name}_port
}

# Timing repair in later stages removes a port's buffer where it sees no gain (jtag_trst_n lost its own in
# the tree stage), so the net between each switching port and its buffer is left alone from here on.
foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {[$net getSigType] eq "SIGNAL" && [$port getName] ni $clock_ports} { $net setDoNotTouch 1 }
}

# REPAIR
# The scan enable reaches every flop and clock gate, so its tree comes from the fanout repair here.
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

# Later timing repair moved port buffers up to 600 um towards their loads, which left long port nets that
# the chip drives and that the timing model lumps into the pin capacitance. They are fixed at their pins.
foreach port [[ord::get_db_block] getBTerms] {
    if {[$port getName] in $clock_ports || [[$port getNet] getSigType] ne "SIGNAL"} { continue }
    foreach pin [[$port getNet] getITerms] { [$pin getInst] setPlacementStatus FIRM }
}

estimate_parasitics -placement
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max -digits 3
report_tns -digits 3

write_db $results/3_place.odb
write_def $results/3_place.def
