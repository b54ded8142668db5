set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ZONES FROM THE MACROS
proc macro_box {pattern} {
    global block
    set box {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || ![regexp $pattern [$inst getName]]} continue
        set b [$inst getBBox]
        if {![llength $box]} {
            set box [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
        } else {
            lassign $box x1 y1 x2 y2
            set box [list [expr {min($x1, [$b xMin])}] [expr {min($y1, [$b yMin])}] \
                [expr {max($x2, [$b xMax])}] [expr {max($y2, [$b yMax])}]]
        }
    }
    if {![llength $box]} { error "no macro matches $pattern" }
    return $box
}
set core [$block getCoreArea]
set halo [expr {round($macro_halo * $dbu)}]
lassign [macro_box {^u_hist\\?\[0\\?\]}] - hist0_y1
lassign [macro_box {^u_hist\\?\[1\\?\]}] - hist1_y1 hist_x2 hist1_y2
lassign [macro_box {^u_hist\\?\[2\\?\]}] - hist2_y1 - hist2_y2
lassign [macro_box {^u_hist\\?\[3\\?\]}] - - - hist3_y2
lassign [macro_box {^u_cost\\?\[[0-3]\\?\]}] table_x1 upper_y1 table_x2
lassign [macro_box {^u_cost\\?\[[4-7]\\?\]}] - - - lower_y2
lassign [macro_box {^u_cost\\?\[([89]|1[01])\\?\]}] - south_upper_y1
lassign [macro_box {^u_cost\\?\[1[2-5]\\?\]}] - - - south_lower_y2

set unit_zone(hist_north) [list [$core xMin] $hist1_y2 [expr {$hist_x2 + $halo}] $hist0_y1]
set unit_zone(hist_south) [list [$core xMin] $hist3_y2 [expr {$hist_x2 + $halo}] $hist2_y1]
set centre_x1 [expr {$hist_x2 + round($front_reach * $dbu)}]
set centre_x2 [expr {$table_x1 - round($mouth_depth * $dbu)}]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set unit_zone(control) [list $centre_x1 [expr {$middle - round($control_height * $dbu / 2)}] $centre_x2 \
    [expr {$middle + round($control_height * $dbu / 2)}]]
set unit_zone(front) [list [$core xMin] [expr {$hist2_y2 + $halo}] [expr {$hist_x2 + round($front_reach * $dbu)}] \
    [expr {$hist1_y1 - $halo}]]
set unit_zone(north_lanes) [list $table_x1 $lower_y2 $table_x2 $upper_y1]
set unit_zone(south_lanes) [list $table_x1 $south_lower_y2 $table_x2 $south_upper_y1]
set mouth [expr {round($mouth_depth * $dbu)}]
foreach channel {north south} {
    lassign $unit_zone(${channel}_lanes) x1 y1 x2 y2
    set unit_zone(${channel}_west) [list [expr {$x1 - $mouth}] $y1 $x1 $y2]
    set unit_zone(${channel}_east) [list $x2 $y1 [$core xMax] $y2]
}

# MEMBERS
# Synthesis keeps the names of registers only. A unit's registers are found by name, and a gate joins the
# unit when every load of its output is already a member, so that logic shared between units stays free.
set unit_pattern(front) {^(u_pix_in|u_window|u_hist_select|u_cg_front)\.|^u_cost_select\.(?!route)}
set unit_pattern(hist_north) {^(u_hist\[[01]\]\.|u_cg_hist[01]\.)}
set unit_pattern(hist_south) {^(u_hist\[[23]\]\.|u_cg_hist[23]\.)}
set unit_pattern(north_lanes) {^(u_cost\[[0-7]\]\.|u_cg_table_north\.)}
set unit_pattern(south_lanes) {^(u_cost\[([89]|1[0-5])\]\.|u_cg_table_south\.)}
set unit_pattern(north_west) {^(u_cost_select\.route\[0\]\.mouth|tbl_north_|bist_(sel_)?north_q|fail_north_q)}
set unit_pattern(south_west) {^(u_cost_select\.route\[1\]\.mouth|tbl_south_|bist_(sel_)?south_q|fail_south_q)}
set unit_pattern(control) {^(u_pass|u_mbist|u_cg_mbist)\.|^(tbl_common_|bist_(sel_)?hist_q|fail_hist_q)}
set unit_pattern(north_east) {^u_cost_out\.north_q}
set unit_pattern(south_east) {^u_cost_out\.south_q}
set mouths {north_west south_west north_east south_east}

proc is_logic {master} {
    return [expr {![$master isBlock] && ![regexp $::flop_pattern [$master getName]]
        && ![string match sg13g2_tie* [$master getName]]}]
}

foreach name [array names unit_pattern] { set unit_work($name) {} }
foreach inst [$block getInsts] {
    set stem [string map {\\ {}} [$inst getName]]
    foreach name [array names unit_pattern] {
        if {[regexp $unit_pattern($name) $stem]} {
            set unit_owner($inst) $name
            lappend unit_work($name) $inst
            break
        }
    }
}

# Logic of a mouth is left free: a mouth holds its registers alone.
foreach name [array names unit_pattern] {
    if {$name in $mouths} continue
    while {[llength $unit_work($name)]} {
        set inst [lindex $unit_work($name) end]
        set unit_work($name) [lreplace $unit_work($name) end end]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SCD SCE CLK}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
            set driver ""
            foreach candidate [$net getITerms] {
                if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
            }
            if {$driver eq "" || [info exists unit_owner($driver)] || ![is_logic [$driver getMaster]]} continue
            set inside 1
            foreach load [$net getITerms] {
                if {[$load isOutputSignal]} continue
                set member [$load getInst]
                if {![info exists unit_owner($member)] || $unit_owner($member) ne $name} {
                    set inside 0
                    break
                }
            }
            if {$inside} {
                set unit_owner($driver) $name
                lappend unit_work($name) $driver
            }
        }
    }
}

foreach name [array names unit_pattern] {
    set region [odb::dbRegion_create $block $name]
    lassign $unit_zone($name) x1 y1 x2 y2
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    set unit_group($name) [odb::dbGroup_create $region $name]
}
foreach inst [array names unit_owner] {
    if {![[$inst getMaster] isBlock]} { $unit_group($unit_owner($inst)) addInst $inst }
}

foreach name [lsort [array names unit_pattern]] {
    set area 0.0
    foreach inst [$unit_group($name) getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    lassign $unit_zone($name) x1 y1 x2 y2
    puts [format "region %-12s %6d cells %8.0f um2 in %.0f x %.0f um" $name [llength [$unit_group($name) getInsts]] \
        $area [expr {($x2 - $x1) / double($dbu)}] [expr {($y2 - $y1) / double($dbu)}]]
}

# Regions bind global placement only. Buffers and the clock tree come later and may go anywhere.
proc release_regions {} {
    global block
    foreach region [$block getRegions] {
        foreach group [$region getGroups] {
            foreach inst [$group getInsts] { $group removeInst $inst }
            odb::dbGroup_destroy $group
        }
        odb::dbRegion_destroy $region
    }
}
