source flow/settings.tcl
read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach lef $env(MACRO_LEFS) { read_lef $lef }
read_def $env(DEF)

set pictures $env(REPORTS_DIR)
save_image -resolution 2.0 $pictures/placed.png

# The estimate of routing demand before global routing.
save_image -resolution 2.0 \
    -display_option [list {Heat Maps/Estimated Congestion (RUDY)} true] \
    $pictures/congestion.png
