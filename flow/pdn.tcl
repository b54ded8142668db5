source flow/load.tcl
read_db $results/2_1_floorplan.odb

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_w [expr {[$die dx] / double($dbu)}]
set die_h [expr {[$die dy] / double($dbu)}]
set core_x [expr {[$core xMin] / double($dbu)}]

proc on_grid {value} {
    return [format %.3f [expr {round($value / 0.01) * 0.01}]]
}

# SUPPLY NETS
# The macros' VDDARRAY! is the same 1.2 V supply as VDD! in this block.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} -widths $ring_width -spacings $ring_spacing \
    -core_offsets $ring_offset
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins

# The TopMetal1 pitch divides W/6, and the straps sit half a step off the taps, so that each tap pair
# lies midway between two straps.
set tap_step [expr {$die_w / 6}]
set steps [expr {max(1, round($tap_step / ($tm1_pitch_target / 2)))}]
set half_pitch [on_grid [expr {$tap_step / $steps}]]
set tm1_pitch [expr {2 * $half_pitch}]
set first [expr {$half_pitch / 2 - $core_x}]
set tm1_offset [on_grid [expr {$first - floor($first / $tm1_pitch) * $tm1_pitch}]]
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch -offset $tm1_offset \
    -spacing [expr {$half_pitch - $tm1_width}] -extend_to_core_ring
# Wide TopMetal2 lines with a long parallel run need 5 um between them (rule TM2.bR), and the last strap
# stood 4.56 um from the ring in run r21. The strap pattern is centred in the core, so that the first and
# the last strap keep that space from the ring.
set core_h [expr {[$core dy] / double($dbu)}]
set tm2_step [expr {$tm2_pitch / 2}]
set edge_clear [expr {$tm2_width / 2 + $tm2_ring_space - $ring_offset}]
set spare [expr {fmod($core_h - 2 * $edge_clear, $tm2_step)}]
set tm2_offset [on_grid [expr {$edge_clear + $spare / 2}]]
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_width -pitch $tm2_pitch -offset $tm2_offset \
    -extend_to_core_ring

# Supply taps: a VDD and a VSS TopMetal1 strap side by side under each landing, run out to the die edge.
# Strap offsets give the centre line.
set taps [list [list north 1] [list south 2] [list north 3] [list south 4] [list north 5]]
foreach tap $taps {
    lassign $tap edge sixth
    set centre [expr {$sixth * $tap_step}]
    add_pdn_stripe -grid core -layer TopMetal1 -width $tap_width -spacing $tap_spacing \
        -pitch [expr {4 * $tap_width}] -number_of_straps 1 \
        -offset [on_grid [expr {$centre - $tap_spacing / 2 - $tap_width / 2 - $core_x}]] -extend_to_boundary
}

# A stack of the strap's full width fenced off eight vertical tracks of Metal2 and Metal4 at every rail,
# while a rail's current needs only a few cuts (run r20).
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $stack_cuts
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# MACRO GRID
# Metal5 straps cross the macros' Metal4 supply pins and are tied up to the TopMetal1 straps.
define_pdn_grid -name sram -macro -cells [list $hist_macro $table_macro] -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
    -offset [expr {$macro_strap_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# TAP FEED
# The tap straps feed the TopMetal2 straps and the macros' Metal5 straps, and drop no stack to the rails.
# Stacks along them lowered the cost-pass drop by 0.03 points and put 29 gcell edges over the adjusted
# routing capacity, against 6 without (run r12).
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
}
set removed 0
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                set via [$wire getBlockVia]
                if {$via eq "NULL"} { set via [$wire getTechVia] }
                if {[[$via getTopLayer] getName] eq "TopMetal2"} continue
            } elseif {[$wire getWireShapeType] ne "DRCFILL"} {
                continue
            }
            set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
            set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
            set over_macro 0
            foreach box $macros {
                if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                    set over_macro 1
                }
            }
            if {$over_macro} continue
            set on_tap 0
            foreach tap $taps {
                set centre [expr {[lindex $tap 1] * $tap_step * $dbu}]
                if {abs($x - $centre) < ($tap_spacing / 2 + $tap_width) * $dbu} { set on_tap 1 }
            }
            if {$on_tap} {
                odb::dbSBox_destroy $wire
                incr removed
            }
        }
    }
}
puts "tap feed: $removed stack shapes removed"

# CHANNEL MOUTHS
# Every bus of a histogram channel leaves it at the east mouth and turns there. A strap that lands on the
# mouth drops a stack on every rail across the channel, a fence that took the vertical tracks of the turn
# (run r20). Those stacks go, and the rails there are fed from the straps on either side.
set hist_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $hist_macro} { lappend hist_boxes [$inst getBBox] }
}
set hist_boxes [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $hist_boxes]
set mouths {}
for {set i 0} {$i < [llength $hist_boxes] - 1} {incr i} {
    set lower [lindex $hist_boxes $i]
    set upper [lindex $hist_boxes [expr {$i + 1}]]
    if {[$upper yMin] - [$lower yMax] > round(($hist_channel + 1.0) * $dbu)} continue
    set x [$lower xMax]
    lappend mouths [list [expr {$x - round($mouth_clear * $dbu)}] [$lower yMax] \
        [expr {$x + round(($macro_halo + $mouth_clear) * $dbu)}] [$upper yMin]]
}
set removed 0
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                set via [$wire getBlockVia]
                if {$via eq "NULL"} { set via [$wire getTechVia] }
                if {[[$via getTopLayer] getName] eq "TopMetal2"} continue
            } elseif {[$wire getWireShapeType] ne "DRCFILL"} {
                continue
            }
            set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
            set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
            foreach mouth $mouths {
                lassign $mouth x1 y1 x2 y2
                if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
                    odb::dbSBox_destroy $wire
                    incr removed
                    break
                }
            }
        }
    }
}
puts "channel mouths: [llength $mouths], $removed stack shapes removed"

# TAP PINS
# Each landing is a TopMetal2 pin at the die edge, outside the rings, tied down to its TopMetal1 strap by one
# TopVia2 array that fills the landing. The arrays that pdngen makes at the strap crossings are only two cuts
# deep, and with the whole tap current through eight cuts the landing alone took 7 mV of the drop.
set top_layer [$tech findLayer TopMetal2]
set landing_depth [expr {[$core yMin] / double($dbu) - $ring_offset - 2 * $ring_width - $ring_spacing - 2.0}]
set template ""
foreach via [$block getVias] {
    if {[$via hasParams] && [[[$via getViaParams] getCutLayer] getName] eq "TopVia2"} { set template $via }
}
if {$template eq ""} { error "no TopVia2 array to take the landing's rule from" }
set params [$template getViaParams]
set cut [$params getXCutSize]
set space [$params getXCutSpacing]
set margin_x [expr {max([$params getXBottomEnclosure], [$params getXTopEnclosure])}]
set margin_y [expr {max([$params getYBottomEnclosure], [$params getYTopEnclosure])}]
set columns [expr {(round($tap_width * $dbu) - 2 * $margin_x + $space) / ($cut + $space)}]
set rows [expr {(round($landing_depth * $dbu) - 2 * $margin_y + $space) / ($cut + $space)}]
$params setNumCutCols $columns
$params setNumCutRows $rows
set tap_via [odb::dbVia_create $block tap_landing_${rows}x$columns]
$tap_via setViaGenerateRule [$template getViaGenerateRule]
$tap_via setViaParams $params
puts "tap landing: $rows x $columns TopVia2 cuts"

foreach name {VDD VSS} {
    set swires($name) [lindex [[$block findNet $name] getSWires] 0]
}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { set bterm [odb::dbBTerm_create $net $name] }
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    $bterm setSigType [expr {$name eq "VDD" ? "POWER" : "GROUND"}]
    $bterm setIoType INOUT
    set swire [odb::dbSWire_create $net ROUTED]
    foreach tap $taps {
        lassign $tap edge sixth
        set centre [expr {round($sixth * $tap_step * $dbu)}]
        set x1 ""
        foreach wire [$swires($name) getWires] {
            if {[$wire getTechLayer] ne [$tech findLayer TopMetal1] || [$wire isVia]} continue
            if {[$wire yMin] > [$die yMin] || [$wire yMax] < [$die yMax]} continue
            if {abs(([$wire xMin] + [$wire xMax]) / 2 - $centre) > ($tap_width + $tap_spacing) * $dbu} continue
            set x1 [$wire xMin]
            set x2 [$wire xMax]
        }
        if {$x1 eq ""} { error "no $name tap strap near x = [expr {$centre / double($dbu)}]" }
        if {$edge eq "north"} {
            set y2 [$die yMax]
            set y1 [expr {$y2 - round($landing_depth * $dbu)}]
        } else {
            set y1 [$die yMin]
            set y2 [expr {$y1 + round($landing_depth * $dbu)}]
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $top_layer $x1 $y1 $x2 $y2
        $bpin setPlacementStatus FIRM
        odb::dbSBox_create $swire $top_layer $x1 $y1 $x2 $y2 STRIPE
        odb::dbSBox_create $swire $tap_via [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] STRIPE
    }
}

write_db $results/2_2_pdn.odb
