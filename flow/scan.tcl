source flow/load.tcl
read_db $results/2_2_pdn.odb
read_sdc $env(CONSTRAINTS_DIR)/elko_mic_func.sdc
source flow/rc.tcl
set_dont_use $layout_dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_master [[ord::get_db] findMaster $scan_flop]
set report [open $reports/scan.rpt w]
proc note {text} {
    puts $text
    puts $::report $text
}

# SCAN SWAP
# The kit has no falling-edge flop, so a falling-edge register is a rising one behind a clock inverter,
# and it is swapped like any other.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp $flop_pattern [$master getName]] || $master eq $scan_master} continue
    set name [$inst getName]
    set scan [odb::dbInst_create $block $scan_master "${name}_scan"]
    $scan setOrient [$inst getOrient]
    $scan setLocation {*}[$inst getLocation]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set pin [[$iterm getMTerm] getName]
        [$scan findITerm $pin] connect $net
    }
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
}
global_connect
note "$swapped flops swapped to $scan_flop"

# FIRST GLOBAL PLACEMENT
source flow/regions.tcl
global_placement -density $place_density -random_seed $place_seed
release_regions

# DOMAINS
proc flops_of {option clock} {
    set names {}
    foreach cell [all_registers -cells -edge_triggered $option [get_clocks $clock]] {
        if {[get_property $cell ref_name] eq $::scan_flop} { lappend names [get_full_name $cell] }
    }
    return $names
}
set domain(core) [flops_of -rise_clock clk]
set domain(ring) [flops_of -rise_clock ring_clk]
set domain(tck_fall) [flops_of -fall_clock jtag_tck]
set domain(tck) [flops_of -rise_clock jtag_tck]
set other [concat [flops_of -fall_clock clk] [flops_of -fall_clock ring_clk]]
if {[llength $other]} { error "falling-edge flops outside the TAP: [lrange $other 0 4]" }

set scan_flops 0
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $scan_master} { incr scan_flops }
}
set sorted 0
foreach key {core ring tck_fall tck} { incr sorted [llength $domain($key)] }
if {$sorted != $scan_flops} { error "$scan_flops scan flops, but $sorted of them have a clock" }

# UNITS
# A synchronizer's two stages form one unit, first stage ahead, so that they stay adjacent in the chain
# and no chain ends on a first stage.
proc units_of {names} {
    global block dbu sync_pairs
    set base {}
    foreach name $names { dict set base [regsub {\$.*$} $name {}] $name }
    set units {}
    set taken {}
    foreach name $names {
        if {[dict exists $taken $name]} continue
        set members [list $name]
        foreach pair $sync_pairs {
            lassign $pair first second
            set stem [regsub {\$.*$} $name {}]
            if {[string match "*$first" $stem]} {
                set partner_stem "[string range $stem 0 end-[string length $first]]$second"
                if {![dict exists $base $partner_stem]} { error "$name has no second stage in its domain" }
                lappend members [dict get $base $partner_stem]
            } elseif {[string match "*$second" $stem]} {
                set members {}
            }
        }
        if {![llength $members]} continue
        foreach member $members { dict set taken $member 1 }
        set inst [$block findInst [lindex $members 0]]
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        lappend units [list $x $y $members]
    }
    set stems {}
    foreach unit $units { foreach member [lindex $unit 2] { dict set stems $member 1 } }
    if {[dict size $stems] != [llength $names]} { error "a second synchronizer stage has no first stage" }
    return $units
}

# Order units up the west half and down the east half of their region, in bands of rows, so that a chain
# starts and ends near the scan pins on the south edge.
proc route_order {units} {
    set band 40.0
    set units [lsort -real -index 0 $units]
    set half [expr {[llength $units] / 2}]
    set order {}
    foreach part [list [lrange $units 0 [expr {$half - 1}]] [lrange $units $half end]] direction {up down} {
        set rows {}
        foreach unit $part { dict lappend rows [expr {int([lindex $unit 1] / $band)}] $unit }
        set keys [lsort -integer [dict keys $rows]]
        if {$direction eq "down"} { set keys [lreverse $keys] }
        set flip 0
        foreach key $keys {
            set row [lsort -real -index 0 [dict get $rows $key]]
            if {$flip} { set row [lreverse $row] }
            lappend order {*}$row
            set flip [expr {!$flip}]
        }
    }
    return $order
}

proc flatten {units} {
    set names {}
    foreach unit $units { lappend names {*}[lindex $unit 2] }
    return $names
}

# Order units out along one half of a wedge about the apex and back along the other, in rings, so that a
# chain starts and ends at the apex.
proc wedge_order {units} {
    global apex_x apex_y
    set band 40.0
    set polar {}
    foreach unit $units {
        lassign $unit x y
        lappend polar [list [expr {atan2($y - $apex_y, $x - $apex_x)}] [expr {hypot($x - $apex_x, $y - $apex_y)}] $unit]
    }
    set polar [lsort -real -index 0 $polar]
    set half [expr {[llength $polar] / 2}]
    set order {}
    foreach part [list [lrange $polar 0 [expr {$half - 1}]] [lrange $polar $half end]] direction {out in} {
        set rings {}
        foreach item $part { dict lappend rings [expr {int([lindex $item 1] / $band)}] $item }
        set keys [lsort -integer [dict keys $rings]]
        if {$direction eq "in"} { set keys [lreverse $keys] }
        set flip 0
        foreach key $keys {
            set ring [lsort -real -index 0 [dict get $rings $key]]
            if {$flip} { set ring [lreverse $ring] }
            foreach item $ring { lappend order [lindex $item 2] }
            set flip [expr {!$flip}]
        }
    }
    return $order
}

# CHAINS
# Core flops are cut into wedges of equal count about the core scan pins on the south edge, one chain each,
# so that every chain starts and ends beside its pins. Vertical stripes left the east chain's last flop
# 1.9 mm from its scan output, which misses the output budget in function mode. Wedges go to the chains in
# the order of their pins from west to east.
set pin_x {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
        set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
        lappend pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
}
set apex_x [expr {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x]}]
set apex_y [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set chain_order {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set box [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
    lappend chain_order [list $chain [$box xMin]]
}
set chain_order [lsort -integer -index 1 $chain_order]

set core_units {}
foreach unit [units_of $domain(core)] {
    lassign $unit x y
    lappend core_units [list [expr {atan2($y - $apex_y, $x - $apex_x)}] $unit]
}
set core_units [lmap item [lsort -real -decreasing -index 0 $core_units] { lindex $item 1 }]
set per_chain [expr {double([llength $core_units]) / $core_chains}]
for {set wedge 0} {$wedge < $core_chains} {incr wedge} {
    set chain [lindex $chain_order $wedge 0]
    set first [expr {round($wedge * $per_chain)}]
    set last [expr {round(($wedge + 1) * $per_chain) - 1}]
    set chains($chain) [flatten [wedge_order [lrange $core_units $first $last]]]
    set clock_of($chain) clk
}
set chains($core_chains) [flatten [route_order [units_of $domain(ring)]]]
set clock_of($core_chains) ring_clk
set tck_chain [expr {$core_chains + 1}]
set chains($tck_chain) [concat [flatten [route_order [units_of $domain(tck_fall)]]] \
    [flatten [route_order [units_of $domain(tck)]]]]
set clock_of($tck_chain) jtag_tck

# STITCH
set scan_enable [[$block findBTerm scan_en] getNet]
proc output_net {inst} {
    global block
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}
set buffer_master [[ord::get_db] findMaster sg13g2_buf_1]
for {set chain 0} {$chain <= $tck_chain} {incr chain} {
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach name $chains($chain) {
        set inst [$block findInst $name]
        [$inst findITerm SCE] connect $scan_enable
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst]
    }

    # The RTL ties each scan output low; its port driver now takes the chain's last flop.
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver ne "" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        $input disconnect
        $input connect $previous
    } else {
        if {$driver ne ""} { $driver disconnect }
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm X] connect $port_net
    }
    note [format "chain %d on %-8s %5d flops, head %s, tail %s" $chain $clock_of($chain) \
        [llength $chains($chain)] [lindex $chains($chain) 0] [lindex $chains($chain) end]]
}
note "[llength $domain(tck_fall)] falling-edge flops at the head of chain $tck_chain"

# Tie cells whose loads all moved to the chains go.
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} { set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}] }
    }
    if {$loads == 0} { odb::dbInst_destroy $inst }
}

set chain_file [open $results/scan_chains.txt w]
for {set chain 0} {$chain <= $tck_chain} {incr chain} {
    puts $chain_file "chain $chain $clock_of($chain) scan_in\[$chain\] scan_out\[$chain\] [llength $chains($chain)]"
    foreach name $chains($chain) { puts $chain_file "  $name" }
}
close $chain_file
close $report
write_db $results/3_1_scan.odb
write_def $results/3_1_scan.def
