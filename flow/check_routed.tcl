source flow/load.tcl
read_db $results/6_final.odb

set block [ord::get_db_block]
set die [$block getDieArea]
set failures 0
proc fail {text} {
    puts "FAIL $text"
    incr ::failures
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    lappend macros $inst
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "$name is not fixed" }
    if {[$box xMin] % 5 || [$box yMin] % 5} { fail "$name is off the manufacturing grid" }
    if {[$inst getOrient] ni {R0 MX}} { fail "$name has orientation [$inst getOrient]" }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        fail "$name lies outside the die"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMax] > [$b xMin] && [$b xMax] > [$a xMin] && [$a yMax] > [$b yMin] && [$b yMax] > [$a yMin]} {
            fail "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}
if {[llength $macros] != 20} { fail "[llength $macros] macros, expected 20" }
if {[catch {check_placement} message]} { fail "placement: $message" }

# SUPPLIES
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
            if {[incr open_supplies] <= 10} { fail "[$inst getName]/[[$iterm getMTerm] getName] has no supply net" }
        }
    }
}
if {$open_supplies} { fail "$open_supplies supply pins unconnected" }
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $reports/grid_$net.rpt} message]} { fail "grid $net: $message" }
}

# ROUTES
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        if {[incr unrouted] <= 10} { fail "net [$net getName] has no wire" }
    }
}
if {$unrouted} { fail "$unrouted nets unrouted" }
set wiring [check_wiring]
# A fault that signoff/pending lists under routed_wiring stays reported but does not fail the run.
set wiring_listed 0
if {[file exists signoff/pending]} {
    set channel [open signoff/pending]
    set wiring_listed [regexp -line {^routed_wiring\s} [read $channel]]
    close $channel
}
if {$wiring && $wiring_listed} {
    puts "LISTED $wiring wiring faults (opens, dead ends or rings), open in signoff/pending"
} elseif {$wiring} {
    fail "$wiring wiring faults (opens, dead ends or rings)"
}
set markers 0
set channel [open $reports/final_drc.rpt]
while {[gets $channel line] >= 0} {
    if {[string match "violation type*" $line]} { incr markers }
}
close $channel
if {$markers} { fail "$markers router DRC violations in $reports/final_drc.rpt" }
set antennas [check_antennas]
if {$antennas} { fail "$antennas antenna violations" }

# SLACK
# A negative slack passes only where signoff/pending names it, as elko_mic:slack:setup/MODE/CORNER or wider,
# with the corner named after the cell library, as sign-off names it.
foreach corner {slow fast} {
    set library_corner($corner) [regsub {^sg13g2_stdcell_(.*)\.lib$} [file tail $env(CELL_LIB_[string toupper $corner])] {\1}]
}
set excused {}
if {[file exists signoff/pending]} {
    set channel [open signoff/pending]
    while {[gets $channel line] >= 0} {
        set key [lindex [split [string trim $line]] 0]
        if {[string first : $key] >= 0} { lappend excused $key }
    }
    close $channel
}
proc excused {item} {
    foreach key $::excused {
        if {[string match $key "$::env(DESIGN):slack:$item"] || [string match $key "$::env(DESIGN):slack"]} { return 1 }
    }
    return 0
}
foreach {mode corner} [concat {*}[lmap mode $env(MODES) { list $mode slow $mode fast }]] {
    set file $reports/timing_final_${mode}_$corner.txt
    if {![file exists $file]} {
        fail "no timing of $mode at the $corner corner"
        continue
    }
    set channel [open $file]
    set line [gets $channel]
    close $channel
    puts $line
    if {![regexp {^(\S+)\s+(\S+)\s+setup\s+(\S+) ns.*hold\s+(\S+) ns.*, (.*)$} $line -> mode corner setup hold ends]} {
        fail "cannot read $file"
        continue
    }
    if {$ends ne "all ends constrained"} { fail "$mode $corner has unconstrained endpoints" }
    if {$setup < 0 && ![excused setup/$mode/$library_corner($corner)]} { fail "$mode $corner setup slack $setup ns" }
    if {$hold < 0 && ![excused hold/$mode/$library_corner($corner)]} { fail "$mode $corner hold slack $hold ns" }
}

if {$failures} {
    puts "routed check: $failures failures"
    exit 1
}
puts "routed check: passed"
