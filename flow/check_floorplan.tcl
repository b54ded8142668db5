source flow/settings.tcl
set def $env(DEF)

read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach lef $env(MACRO_LEFS) { read_lef $lef }
read_liberty $env(CELL_LIB_SLOW)
foreach lib $env(MACRO_LIBS_SLOW) { read_liberty $lib }
read_def $def
read_sdc $env(CONSTRAINTS_DIR)/$env(DESIGN)_func.sdc

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0
proc fail {text} {
    puts "FAIL $text"
    incr ::failures
}
proc um {value} {
    return [expr {$value / double($::dbu)}]
}

# OUTLINE
if {[llength $frozen_core]} {
    lassign $frozen_core frozen_w frozen_h
    set core_w [um [$core dx]]
    set core_h [um [$core dy]]
    if {abs($core_w - $frozen_w) > 0.01 || abs($core_h - $frozen_h) > 0.01} {
        fail [format "core %.2f x %.2f um is not the frozen outline of %.2f x %.2f um" $core_w $core_h $frozen_w $frozen_h]
    }
    puts [format "core %.2f x %.2f um, the frozen outline" $core_w $core_h]
}

# UTILIZATION
# The outline is sized for the netlist as the scan swap leaves it, which the scan stage's DEF beside the
# placed one holds. Placement then adds and removes buffers, so its own figure is only reported.
proc cell_area {master_name} {
    global area_of
    if {![info exists area_of($master_name)]} {
        set master [[ord::get_db] findMaster $master_name]
        set area_of($master_name) 0.0
        if {$master ne "NULL" && ![$master isBlock] && ![$master isFiller]} {
            set area_of($master_name) [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        }
    }
    return $area_of($master_name)
}
set site [[lindex [$block getRows] 0] getSite]
set site_area [expr {[um [$site getWidth]] * [um [$site getHeight]]}]
set scan_cells 0.0
set scan_rows 0.0
set in_components 0
set channel [open [file join [file dirname $def] 3_1_scan.def]]
while {[gets $channel line] >= 0} {
    if {[regexp {^ROW \S+ \S+ \S+ \S+ \S+ DO (\d+) BY (\d+)} $line -> columns rows]} {
        set scan_rows [expr {$scan_rows + $columns * $rows * $site_area}]
    } elseif {[string match "COMPONENTS *" $line]} {
        set in_components 1
    } elseif {[string match "END COMPONENTS*" $line]} {
        break
    } elseif {$in_components && [regexp {^\s*- \S+ (\S+)} $line -> master_name]} {
        set scan_cells [expr {$scan_cells + [cell_area $master_name]}]
    }
}
close $channel
set utilization [expr {100 * $scan_cells / $scan_rows}]

set placed_cells 0.0
foreach inst [$block getInsts] { set placed_cells [expr {$placed_cells + [cell_area [[$inst getMaster] getName]]}] }
set placed_rows 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set placed_rows [expr {$placed_rows + [um [$box getDX]] * [um [$box getDY]]}]
}
puts [format "utilization of the rows %.1f%% after the scan swap, %.1f%% placed" $utilization \
    [expr {100 * $placed_cells / $placed_rows}]]
# The outline is frozen, so a smaller netlist can leave the rows emptier than the target. That miss is
# reported but does not fail the run while signoff/pending lists it under floorplan_utilization, and a row
# left there once the target is met fails.
set utilization_listed 0
if {[file exists signoff/pending]} {
    set channel [open signoff/pending]
    set utilization_listed [regexp -line {^floorplan_utilization\s} [read $channel]]
    close $channel
}
if {abs($utilization - 100 * $target_utilization) > 2.0} {
    set message [format "utilization %.1f%% after the scan swap is not within 2 points of %.0f%%" $utilization \
        [expr {100 * $target_utilization}]]
    if {$utilization_listed} {
        puts "LISTED $message, open in signoff/pending"
    } else {
        fail $message
    }
} elseif {$utilization_listed} {
    fail [format "utilization %.1f%% is within 2 points of %.0f%%, but signoff/pending still lists floorplan_utilization" \
        $utilization [expr {100 * $target_utilization}]]
}

# MACROS
set hist_master [[ord::get_db] findMaster $hist_macro]
set table_master [[ord::get_db] findMaster $table_macro]
set hist_h [um [$hist_master getHeight]]
set table_h [um [$table_master getHeight]]
set table_block [expr {4 * [um [$table_master getWidth]] + 3 * $table_gap}]
set core_x1 [um [$core xMin]]
set core_x2 [um [$core xMax]]
set core_y1 [um [$core yMin]]
set core_y2 [um [$core yMax]]
set pair_rows [expr {2 * $table_h + $table_channel}]
set hist_pairs [expr {2 * $hist_h + $hist_channel}]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    set x1 [um [$box xMin]]
    set y1 [um [$box yMin]]
    set x2 [um [$box xMax]]
    set y2 [um [$box yMax]]
    set orient [$inst getOrient]
    lappend macros $inst
    if {[$box xMin] % 5 || [$box yMin] % 5} { fail "$name is off the manufacturing grid" }
    if {$orient ni {R0 MX}} { fail "$name has orientation $orient" }
    if {[regexp $hist_pattern $name -> index]} {
        set north [expr {$index < 2}]
        set facing [expr {$index % 2 ? "MX" : "R0"}]
        set in_zone [expr {$x1 >= $core_x1 - 0.01 && $x2 <= $core_x1 + $hist_west_gap + [um [$hist_master getWidth]] + 0.5}]
        if {$north} {
            set in_zone [expr {$in_zone && $y1 >= $core_y2 - $hist_pairs - 0.5 && $y2 <= $core_y2 + 0.01}]
        } else {
            set in_zone [expr {$in_zone && $y1 >= $core_y1 - 0.01 && $y2 <= $core_y1 + $hist_pairs + 0.5}]
        }
    } elseif {[regexp $table_pattern $name -> index]} {
        set north [expr {$index < 8}]
        set facing [expr {$index % 8 < 4 ? "R0" : "MX"}]
        set west [expr {$core_x2 - $east_strip - $table_block}]
        set in_zone [expr {$x1 >= $west - 0.5 && $x2 <= $core_x2 - $east_strip + 0.5}]
        if {$north} {
            set in_zone [expr {$in_zone && $y1 >= $core_y2 - $pair_rows - 0.5 && $y2 <= $core_y2 + 0.01}]
        } else {
            set in_zone [expr {$in_zone && $y1 >= $core_y1 - 0.01 && $y2 <= $core_y1 + $pair_rows + 0.5}]
        }
    } else {
        fail "$name is a macro of no zone"
        continue
    }
    if {!$in_zone} { fail [format "%s at %.2f %.2f lies outside its zone" $name $x1 $y1] }
    if {$orient ne $facing} { fail "$name is $orient, so its pins do not face its channel" }
}
if {[llength $macros] != 20} { fail "[llength $macros] macros, expected 20" }

# Halos: no standard cell within macro_halo of a macro.
set halo [expr {round($macro_halo * $dbu) - 1}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
            [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            fail "[$inst getName] lies within the halo of [$macro getName]"
        }
    }
}

# PINS
set top_signal [$tech findLayer [lindex $signal_layers end]]
if {[$top_signal getRoutingLevel] > [[$tech findLayer Metal5] getRoutingLevel]} {
    fail "signal routing reaches [lindex $signal_layers end]"
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        set north 0
        set south 0
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "TopMetal2"} { fail "$name has a landing on [[$box getTechLayer] getName]" }
                if {[$box yMax] == [$die yMax]} { incr north }
                if {[$box yMin] == [$die yMin]} { incr south }
            }
        }
        if {$north != 3 || $south != 2} { fail "$name has $north landings on the north edge and $south on the south" }
        continue
    }
    if {[string match pix_* $name]} {
        set side west
    } elseif {[string match cost_* $name]} {
        set side east
    } else {
        set side south
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > [$top_signal getRoutingLevel]} { fail "$name is on [$layer getName]" }
            switch $side {
                west  { set on_edge [expr {[$box xMin] == [$die xMin]}] }
                east  { set on_edge [expr {[$box xMax] == [$die xMax]}] }
                south { set on_edge [expr {[$box yMin] == [$die yMin]}] }
            }
            if {!$on_edge} { fail "$name is not on the $side edge" }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {[[$shape getTechLayer] getRoutingLevel] > [$top_signal getRoutingLevel]} {
            fail "[$net getName] is routed on [[$shape getTechLayer] getName]"
            break
        }
    }
}

# SCAN CHAINS
proc flops_of {option clock} {
    set names {}
    foreach cell [all_registers -cells -edge_triggered $option [get_clocks $clock]] {
        if {[string match sg13g2_sdfrbp_* [get_property $cell ref_name]]} { dict set names [get_full_name $cell] 1 }
    }
    return $names
}
set edge_of {}
foreach {option clock} {-rise_clock clk -rise_clock ring_clk -fall_clock jtag_tck -rise_clock jtag_tck} {
    foreach name [dict keys [flops_of $option $clock]] { dict set edge_of $name "$clock$option" }
}

# Loads of a net, seen through the buffers and inverter pairs that layout inserted. A load behind an odd
# number of inverters would take the complement, so it counts as no load.
proc sinks {net {inverted 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $master -> kind]} {
            set output [[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
            if {$output ne "NULL"} { lappend found {*}[sinks $output [expr {$inverted ^ ($kind eq "inv")}]] }
        } elseif {!$inverted} {
            lappend found $iterm
        }
    }
    if {!$inverted} {
        foreach bterm [$net getBTerms] { lappend found $bterm }
    }
    return $found
}

set scan_enable_loads {}
foreach sink [sinks [[$block findBTerm scan_en] getNet]] { dict set scan_enable_loads $sink 1 }
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    if {![dict exists $scan_enable_loads [$inst findITerm SCE]]} { fail "clock gate [$inst getName] has its test enable off scan_en" }
}
set stitched {}
set chain_count [expr {$core_chains + 2}]
set expected_clock [concat [lrepeat $core_chains clk] ring_clk jtag_tck]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set order {}
    set reached_out 0
    while {1} {
        set next ""
        foreach sink [sinks $net] {
            if {[string match *dbBTerm* $sink]} {
                if {[$sink getName] eq "scan_out\[$chain\]"} { set reached_out 1 }
            } elseif {[[$sink getMTerm] getName] eq "SCD"} {
                if {$next ne ""} { fail "chain $chain forks at [$net getName]" }
                set next [$sink getInst]
            }
        }
        if {$next eq "" || [llength $order] > 100000} break
        set name [$next getName]
        if {[dict exists $stitched $name]} { fail "$name is stitched twice"; break }
        dict set stitched $name $chain
        lappend order $name
        if {![dict exists $scan_enable_loads [$next findITerm SCE]]} { fail "$name has its scan enable off scan_en" }
        set net [[$next findITerm Q] getNet]
        if {$net eq "NULL"} break
    }
    if {!$reached_out} { fail "chain $chain does not reach scan_out\[$chain\]" }
    if {![llength $order]} { fail "chain $chain is empty"; continue }

    # One clock a chain, and falling-edge flops only at the head of the test clock's chain.
    set clock [lindex $expected_clock $chain]
    set seen_rise 0
    foreach name $order {
        set stem [regsub -all {\\} $name {}]
        set edge [expr {[dict exists $edge_of $stem] ? [dict get $edge_of $stem] : "none"}]
        if {$edge eq "$clock-rise_clock"} {
            set seen_rise 1
        } elseif {$edge eq "jtag_tck-fall_clock" && $clock eq "jtag_tck" && !$seen_rise} {
        } else {
            fail "chain $chain on $clock holds $name ($edge)"
        }
    }

    # Synchronizer stages adjacent, and no chain ending on a first stage.
    for {set position 0} {$position < [llength $order]} {incr position} {
        set stem [regsub {\$.*$} [lindex $order $position] {}]
        foreach pair $sync_pairs {
            lassign $pair first second
            if {![string match "*$first" $stem]} continue
            set after [regsub {\$.*$} [lindex $order [expr {$position + 1}]] {}]
            if {$after ne "[string range $stem 0 end-[string length $first]]$second"} {
                fail "chain $chain: [lindex $order $position] is not followed by its second stage"
            }
        }
    }
    puts "chain $chain on $clock: [llength $order] flops"
}
set scan_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp $flop_pattern $master]} continue
    if {[string match sg13g2_sdfrbp_* $master]} {
        incr scan_flops
    } else {
        fail "[$inst getName] was not swapped"
    }
}
if {[dict size $stitched] != $scan_flops} { fail "[dict size $stitched] of $scan_flops scan flops are in a chain" }

if {$failures} {
    puts "floorplan check: $failures failures"
    exit 1
}
puts "floorplan check: passed"
