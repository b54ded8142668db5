source flow/settings.tcl
read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach lef $env(MACRO_LEFS) { read_lef $lef }
read_def $env(DEF)
set pictures $env(REPORTS_DIR)

if {$env(STAGE) eq "place"} {
    save_image -resolution 2.0 $pictures/placed.png

    # The estimate of routing demand before global routing.
    save_image -width 800 \
        -display_option [list {Heat Maps/Estimated Congestion (RUDY)} true] \
        $pictures/congestion.png
} else {
    # A small picture of the routed block, without the cell fill, for the README.
    save_image -width 640 -display_option [list {Instances/Physical/Fill cell} false] $pictures/layout.png
}
