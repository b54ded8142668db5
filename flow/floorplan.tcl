source flow/load.tcl

read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach lef $env(MACRO_LEFS) { read_lef $lef }
read_verilog $results/1_synth.v
link_design $env(DESIGN)
read_sdc $env(CONSTRAINTS_DIR)/elko_mic_func.sdc
source flow/rc.tcl
set_dont_use $layout_dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $reports/floorplan.rpt w]
proc note {text} {
    puts $text
    puts $::report $text
}

# CELL COUNTS
set all_cells 0
set logic_cells 0
set flops 0
set cell_area 0.0
set scan_area 0.0
set scan_master [[ord::get_db] findMaster $scan_flop]
set scan_flop_area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    incr all_cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp $flop_pattern $name]} {
        incr flops
        set area $scan_flop_area
    }
    set scan_area [expr {$scan_area + $area}]
    if {![regexp {^sg13g2_(buf_|tiehi|tielo)} $name]} { incr logic_cells }
}

note "cells $all_cells, logic cells without buffers and ties $logic_cells, flops $flops"
note [format "standard-cell area %.0f um2, %.0f um2 with every flop as %s" $cell_area $scan_area $scan_flop]

# MACRO SIZES
set hist_master [[ord::get_db] findMaster $hist_macro]
set table_master [[ord::get_db] findMaster $table_macro]
set hist_w [expr {[$hist_master getWidth] / double($dbu)}]
set hist_h [expr {[$hist_master getHeight] / double($dbu)}]
set table_w [expr {[$table_master getWidth] / double($dbu)}]
set table_h [expr {[$table_master getHeight] / double($dbu)}]
set table_block [expr {4 * $table_w + 3 * $table_gap}]

# Macro boxes in core coordinates, {kind index orient x y w h}. The histogram pairs face their channels at the
# north and south of the west zone, and the two table pair-rows are flush with the north and south edges.
proc arrangement {width height} {
    global hist_w hist_h table_w table_h table_gap hist_channel table_channel east_strip table_block hist_west_gap
    set boxes {}
    set x $hist_west_gap
    lappend boxes [list hist 0 R0 $x [expr {$height - $hist_h}] $hist_w $hist_h]
    lappend boxes [list hist 1 MX $x [expr {$height - 2 * $hist_h - $hist_channel}] $hist_w $hist_h]
    lappend boxes [list hist 2 R0 $x [expr {$hist_h + $hist_channel}] $hist_w $hist_h]
    lappend boxes [list hist 3 MX $x 0 $hist_w $hist_h]
    set x0 [expr {$width - $east_strip - $table_block}]
    foreach pair {0 1} {
        if {$pair == 0} {
            set upper [expr {$height - $table_h}]
        } else {
            set upper [expr {$table_h + $table_channel}]
        }
        set lower [expr {$upper - $table_channel - $table_h}]
        for {set lane 0} {$lane < 8} {incr lane} {
            set column [expr {$lane % 4}]
            set x [expr {$x0 + $column * ($table_w + $table_gap)}]
            if {$lane < 4} {
                lappend boxes [list table [expr {8 * $pair + $lane}] R0 $x $upper $table_w $table_h]
            } else {
                lappend boxes [list table [expr {8 * $pair + $lane}] MX $x $lower $table_w $table_h]
            }
        }
    }
    return $boxes
}

# Union of the macros and their halos inside the core, widened to whole rows and sites as row cutting does.
proc blocked_area {width height} {
    global macro_halo row_height track_pitch_x
    set rects {}
    set xs [list 0 $width]
    set ys [list 0 $height]
    foreach box [arrangement $width $height] {
        lassign $box kind index orient x y w h
        set x1 [expr {max(0.0, floor(($x - $macro_halo) / $track_pitch_x) * $track_pitch_x)}]
        if {$kind eq "hist"} { set x1 0.0 }
        set y1 [expr {max(0.0, floor(($y - $macro_halo) / $row_height) * $row_height)}]
        set x2 [expr {min($width, ceil(($x + $w + $macro_halo) / $track_pitch_x) * $track_pitch_x)}]
        set y2 [expr {min($height, ceil(($y + $h + $macro_halo) / $row_height) * $row_height)}]
        lappend rects [list $x1 $y1 $x2 $y2]
        lappend xs $x1 $x2
        lappend ys $y1 $y2
    }
    set xs [lsort -real -unique $xs]
    set ys [lsort -real -unique $ys]
    set area 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set xa [lindex $xs $i]
        set xb [lindex $xs [expr {$i + 1}]]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set ya [lindex $ys $j]
            set yb [lindex $ys [expr {$j + 1}]]
            foreach rect $rects {
                lassign $rect x1 y1 x2 y2
                if {$xa >= $x1 && $xb <= $x2 && $ya >= $y1 && $yb <= $y2} {
                    set area [expr {$area + ($xb - $xa) * ($yb - $ya)}]
                    break
                }
            }
        }
    }
    return $area
}

# OUTLINE
# The rows (core less macros and halos) must hold the scan netlist at the target utilization. The outline
# keeps the die aspect unless the centre zone would fall below its minimum, in which case the width stays
# at that minimum and the height alone gives the rows, so the engine band and the window zone shrink.
set row_need [expr {$scan_area / $target_utilization}]
set row_height [expr {[$scan_master getHeight] / double($dbu)}]
set min_width [expr {$hist_west_gap + $hist_w + $centre_min + $table_block + $east_strip}]
proc width_for {height} {
    global die_aspect core_margin_x core_margin_y min_width
    return [expr {max($min_width, $die_aspect * ($height + 2 * $core_margin_y) - 2 * $core_margin_x)}]
}
proc rows_for {height} {
    set width [width_for $height]
    return [expr {$width * $height - [blocked_area $width $height]}]
}
set low 100.0
set high 10000.0
for {set step 0} {$step < 60} {incr step} {
    set middle [expr {($low + $high) / 2}]
    if {[rows_for $middle] < $row_need} { set low $middle } else { set high $middle }
}
set core_h [expr {ceil($high / $row_height) * $row_height}]
set core_w [expr {ceil([width_for $core_h] / $track_pitch_x) * $track_pitch_x}]
if {[llength $frozen_core] == 2} {
    note [format "solved core %.2f x %.2f um, frozen core %.2f x %.2f um" $core_w $core_h {*}$frozen_core]
    lassign $frozen_core core_w core_h
}
set blocked [blocked_area $core_w $core_h]
set rows_area [expr {$core_w * $core_h - $blocked}]
set centre [expr {$core_w - $hist_west_gap - $hist_w - $table_block - $east_strip}]
set engine_band [expr {$core_h - 4 * $table_h - 2 * $table_channel}]
set window_zone [expr {$core_h - 4 * $hist_h - 2 * $hist_channel}]
set die_w [expr {$core_w + 2 * $core_margin_x}]
set die_h [expr {$core_h + 2 * $core_margin_y}]

note [format "rows needed %.0f um2 = %.0f / %.2f" $row_need $scan_area $target_utilization]
note [format "core %.2f x %.2f um, macros and halos %.0f um2, rows %.0f um2, utilization %.1f%%" \
    $core_w $core_h $blocked $rows_area [expr {100 * $scan_area / $rows_area}]]
note [format "die %.2f x %.2f um (%.2f mm2), aspect %.2f" $die_w $die_h [expr {$die_w * $die_h / 1e6}] \
    [expr {$die_w / $die_h}]]
note [format "zones: centre %.1f um wide (min %.0f), engine band %.1f um (min %.0f), window zone %.1f um (min %.0f)" \
    $centre $centre_min $engine_band $engine_band_min $window_zone $window_min]
if {$engine_band < $engine_band_min || $window_zone < $window_min} {
    close $report
    error "the macros do not fit at [expr {100 * $target_utilization}]% utilization: cells too few for this arrangement"
}

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_w $die_h] \
    -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_w}] [expr {$core_margin_y + $core_h}]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# MACROS
proc snap {value pitch} {
    return [expr {round($value / $pitch) * $pitch}]
}
proc snap_down {value pitch} {
    return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}
set placed 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq $hist_macro && [regexp $hist_pattern $name -> index]} {
        set kind hist
    } elseif {$master eq $table_macro && [regexp $table_pattern $name -> index]} {
        set kind table
    } else {
        if {[[$inst getMaster] isBlock]} { error "macro $name matches no zone" }
        continue
    }
    set box [lsearch -inline -index 1 [lsearch -all -inline -index 0 [arrangement $core_w $core_h] $kind] $index]
    lassign $box kind index orient x y
    set x [snap_down [expr {$x + $core_margin_x}] $track_pitch_x]
    set y [snap_down [expr {$y + $core_margin_y}] $track_pitch_y]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    note [format "%-40s %s at %.2f %.2f to %.2f %.2f" $name $orient [expr {[$box xMin] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    incr placed
}
if {$placed != 20} { error "placed $placed macros, expected 20" }
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# The strip between the core edge and the histogram macros is left to the routes that pass their west ends.
set gap_edge [expr {round(($core_margin_x + $hist_west_gap - $macro_halo) * $dbu) + 1}]
foreach row [$block getRows] {
    if {[[$row getBBox] xMax] <= $gap_edge} { odb::dbRow_destroy $row }
}

# The east strip beside the inner macro rows carries the costs from each channel's east mouth down to the
# FIFO. A soft blockage keeps the FIFO out of it, and repair buffers may still go there.
set strip_x1 [expr {$core_margin_x + $core_w - $east_strip + $macro_halo}]
set strip_x2 [expr {$core_margin_x + $core_w}]
foreach {y1 y2} [list [expr {$core_h - 2 * $table_h - $table_channel}] [expr {$core_h - $table_h - $table_channel}] \
        [expr {$table_h + $table_channel}] [expr {2 * $table_h + $table_channel}]] {
    create_blockage -soft -region [list $strip_x1 [expr {$core_margin_y + $y1}] $strip_x2 [expr {$core_margin_y + $y2}]]
}

set rows_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set rows_area [expr {$rows_area + [$box getDX] * [$box getDY] / double($dbu * $dbu)}]
}
note [format "rows after cutting %.0f um2, utilization %.1f%% after the scan swap" $rows_area \
    [expr {100 * $scan_area / $rows_area}]]

# PINS
# Spread names evenly along one edge, from the given start, in die coordinates.
proc pins_along {names edge start pitch} {
    global die_w die_h edge_pin_layer south_pin_layer
    set position $start
    foreach name $names {
        switch $edge {
            west  { place_pin -pin_name $name -layer $edge_pin_layer -location [list 0.3 $position] -pin_size {0.6 0.3} }
            east  { place_pin -pin_name $name -layer $edge_pin_layer -location [list [expr {$die_w - 0.3}] $position] -pin_size {0.6 0.3} }
            south { place_pin -pin_name $name -layer $south_pin_layer -location [list $position 0.3] -pin_size {0.3 0.6} }
        }
        set position [expr {$position + $pitch}]
    }
}
proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
    return $bits
}

# Pixel pins beside the window, between the histogram pairs, top to bottom.
set pixel_pins [concat [lreverse [bus pix_data 128]] {pix_last pix_first pix_ready pix_valid}]
set west_low [expr {$core_margin_y + 2 * $hist_h + $hist_channel + $macro_halo}]
set west_span [expr {$window_zone - 2 * $macro_halo}]
set pitch [expr {max(2 * $track_pitch_y, floor($west_span / [llength $pixel_pins] / $track_pitch_y) * $track_pitch_y)}]
set pitch [expr {min($pitch, 4 * $track_pitch_y)}]
set start [expr {$west_low + ($west_span - $pitch * [llength $pixel_pins]) / 2}]
pins_along $pixel_pins west $start $pitch

# Cost pins at the middle of the east strip, lanes 8 to 15 below lanes 0 to 7.
set cost_pins [concat [lrange [bus cost_data 192] 96 end] [lreverse [bus cost_start 8]] \
    [lreverse [bus cost_beat 2]] {cost_last cost_first cost_ready cost_valid} [lreverse [bus cost_data 96]]]
set east_span [expr {$engine_band - 2 * $macro_halo}]
set pitch [expr {max(2 * $track_pitch_y, floor($east_span / [llength $cost_pins] / $track_pitch_y) * $track_pitch_y)}]
set pitch [expr {min($pitch, 4 * $track_pitch_y)}]
set start [expr {$core_margin_y + $core_h / 2 - $pitch * [llength $cost_pins] / 2}]
pins_along $cost_pins east $start $pitch

# South pins along the centre zone, clk and rst_n in its middle.
set ring_pins [concat {ring_clk ring_rst_n ring_in_valid} [bus ring_in_data 8] {ring_out_valid} [bus ring_out_data 8]]
set test_pins [concat {jtag_tck jtag_trst_n jtag_tms jtag_tdi jtag_tdo scan_mode scan_en} [bus scan_in 8] [bus scan_out 8]]
set south_count [expr {[llength $ring_pins] + [llength $test_pins] + 2}]
set pitch [expr {min($south_pin_pitch, floor(0.9 * $centre / $south_count / $track_pitch_x) * $track_pitch_x)}]
set centre_middle [snap [expr {$core_margin_x + $hist_west_gap + $hist_w + $centre / 2}] $track_pitch_x]
pins_along [list rst_n clk] south [expr {$centre_middle - $pitch / 2}] $pitch
pins_along [lreverse $ring_pins] south [expr {$centre_middle - $pitch * ([llength $ring_pins] + 0.5)}] $pitch
pins_along $test_pins south [expr {$centre_middle + 1.5 * $pitch}] $pitch

set_routing_layers -signal [join $signal_layers -]

close $report
write_db $results/2_1_floorplan.odb
