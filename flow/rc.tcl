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
