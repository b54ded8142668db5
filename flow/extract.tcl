source flow/load.tcl
read_db $results/6_final.odb
source $env(PLATFORM_DIR)/setRC.tcl

# KIT VIA RESISTANCE
# The platform's RC script gives Via1 to Via4 2 ohm a cut where the kit's technology LEF gives 20, and
# sign-off extracts with the kit's figures. The views and the hand-off SPEF take the LEF's figures.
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

extract_parasitics -ext_model_file $rcx_rules
write_spef $env(VIEWS_DIR)/$env(DESIGN).spef
