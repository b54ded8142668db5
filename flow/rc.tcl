source $env(PLATFORM_DIR)/setRC.tcl

# KIT VIA RESISTANCE
# The platform's RC script gives Via1 to Via4 2 ohm a cut and the top vias a tenth of their figures, where
# the kit's technology LEF gives 20 ohm for Via1 to Via4, and sign-off extracts with the LEF's figures. Every
# stage estimates and extracts with the LEF's figures, so that repair sees the delays that sign-off reads.
set channel [open $env(TECH_LEF)]
set layer ""
set type ""
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} {
        set type ""
    } elseif {[regexp {^\s*TYPE\s+(\S+)\s*;} $line -> type]} {
    } elseif {$type eq "CUT" && $layer ne "Cont" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
        set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
        puts "via resistance $layer $ohms ohm"
    }
}
close $channel

# INTERCONNECT CORNERS
# Sign-off scales the extracted capacitance by corner. The platform's layer and wire figures are set again
# for each corner of the session with the same factor, so that estimates and repairs read as sign-off does.
set channel [open $env(PLATFORM_DIR)/setRC.tcl]
set platform_rc [regexp -all -inline -line {^\s*set_(?:layer|wire)_rc\s.*-capacitance\s.*$} [read $channel]]
close $channel
foreach corner $corners {
    set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach call $platform_rc {
        set index [expr {[lsearch -exact $call -capacitance] + 1}]
        lset call $index [expr {[lindex $call $index] * [dict get $capacitance_scale $corner]}]
        {*}$call {*}$scope
    }
    puts "interconnect capacitance $corner x[dict get $capacitance_scale $corner]"
}

# The extraction holds nominal capacitance. Each corner reads a copy whose capacitance unit carries its
# factor, as sign-off's own files do, and the copy is removed once read.
proc read_corner_spef {spef} {
    foreach corner $::corners {
        set scale [dict get $::capacitance_scale $corner]
        set copy [file rootname $spef]_${corner}_[pid].spef
        set input [open $spef]
        set output [open $copy w]
        set found 0
        while {!$found && [gets $input line] >= 0} {
            set found [regsub {^\*C_UNIT 1 PF$} $line "*C_UNIT $scale PF" line]
            puts $output $line
        }
        fcopy $input $output
        close $input
        close $output
        if {!$found} {
            file delete $copy
            error "$spef has no *C_UNIT 1 PF line"
        }
        read_spef {*}[expr {[llength $::corners] > 1 ? [list -corner $corner] : {}}] $copy
        file delete $copy
        puts "read $spef at $corner with capacitance x$scale"
    }
}
