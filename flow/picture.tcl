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
        -display_option [list {Instances/Physical/Fill cell} false] \
        -display_option [list {Heat Maps/Estimated Congestion (RUDY)} true] \
        $pictures/congestion.png
} elseif {[catch {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set width [expr {[$die dx] / double($dbu)}]
    set height [expr {[$die dy] / double($dbu)}]

    # UNITS
    # Cells of the three zones are highlighted, in yellow, cyan and magenta, and each macro is named by its unit.
    # The engine's gather, which reads the histogram macros and writes C1 back into them, is shown apart.
    set units {
        gather  4 {^u_engine\.(g_bin|g_c1|rows_q|a_counts_before_q|c1_(even|odd)_hold_q|a_read_q|a_addr_|b_read_q|b_write_q|b_source_q|b_addr_|c1_(extra_)?(ahead|centre|back|back_odd)_q)}
        engine  1 {^u_engine\.}
        window  2 {^(u_pix_in|u_window|u_hist_select|u_cost_select)\.}
        control 3 {^(u_pass|u_mbist|u_ring|u_tap)\.}
    }
    foreach {unit group pattern} $units {
        set sum_x($unit) 0.0
        set sum_y($unit) 0.0
        set count($unit) 0
    }
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock]} {
            regexp {^(u_(hist|cost)\[\d+\])} $name -> owner
            add_label -position [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] -anchor center -color black -size 22 $owner
            continue
        }
        foreach {unit group pattern} $units {
            if {![regexp $pattern $name]} continue
            gui::highlight_inst [$inst getName] $group
            set sum_x($unit) [expr {$sum_x($unit) + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set sum_y($unit) [expr {$sum_y($unit) + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            incr count($unit)
            break
        }
    }
    foreach {unit group pattern} $units {
        add_label -position [list [expr {$sum_x($unit) / $count($unit)}] [expr {$sum_y($unit) / $count($unit)}]] \
            -anchor center -color white -size 30 $unit
    }

    # SCRATCH PATHS
    # The gather's reads and C1 writes run to the pins of each histogram pair, which face the channel between
    # its two macros.
    set gather_x [expr {$sum_x(gather) / $count(gather)}]
    set gather_y [expr {$sum_y(gather) / $count(gather)}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp {^u_hist\[(\d)\]} [string map {\\ {}} [$inst getName]] -> index]} {
            set hist_box($index) [$inst getBBox]
        }
    }
    foreach pair {{0 1} {2 3}} {
        lassign $pair first second
        set upper $hist_box($first)
        set lower $hist_box($second)
        if {[$upper yMin] < [$lower yMin]} { lassign [list $lower $upper] upper lower }
        set channel_x [expr {[$upper xMax] / double($dbu)}]
        set channel_y [expr {([$upper yMin] + [$lower yMax]) / 2.0 / $dbu}]
        gui::add_ruler $gather_x $gather_y $channel_x $channel_y "scratch H$first, H$second"
    }

    # ZONES
    # A ruler above the die spans each zone, from the macros' edges.
    set table_x1 $width
    set table_x2 0.0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || ![regexp {^u_cost} [string map {\\ {}} [$inst getName]]]} continue
        set table_x1 [expr {min($table_x1, [[$inst getBBox] xMin] / double($dbu))}]
        set table_x2 [expr {max($table_x2, [[$inst getBBox] xMax] / double($dbu))}]
    }
    set hist_x2 [expr {[$hist_box(0) xMax] / double($dbu)}]
    set core_x2 [expr {[[$block getCoreArea] xMax] / double($dbu)}]
    foreach {x1 x2 name} [list 0 $hist_x2 west $hist_x2 $table_x1 centre $table_x1 $table_x2 "table block" \
            $table_x2 $core_x2 "east strip"] {
        gui::add_ruler $x1 [expr {$height + 70}] $x2 [expr {$height + 70}] $name
    }

    # PIN EDGES
    # Each edge's label points at the middle of its pins.
    set margin_x 380.0
    set margin_y 200.0
    foreach edge {west east south} { set span($edge) {} }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach pin [$bterm getBPins] {
            set box [$pin getBBox]
            if {[$box xMin] <= [$die xMin]} {
                lappend span(west) [expr {[$box yMin] / double($dbu)}]
            } elseif {[$box xMax] >= [$die xMax]} {
                lappend span(east) [expr {[$box yMin] / double($dbu)}]
            } else {
                lappend span(south) [expr {[$box xMin] / double($dbu)}]
            }
        }
    }
    foreach edge {west east south} {
        set low($edge) [tcl::mathfunc::min {*}$span($edge)]
        set high($edge) [tcl::mathfunc::max {*}$span($edge)]
    }
    add_label -position [list -15 [expr {($low(west) + $high(west)) / 2}]] -anchor "right center" -color white \
        -size 22 "pix_* \u25B6"
    add_label -position [list [expr {$width + 15}] [expr {($low(east) + $high(east)) / 2}]] -anchor "left center" \
        -color white -size 22 "\u25C0 cost_*"
    add_label -position [list $low(south) [expr {-0.55 * $margin_y}]] -anchor "top left" -color white -size 20 \
        "\u25B2 clk, resets, ring, TAP, scan"

    # SUPPLY TAPS
    # Taps are numbered from west to east along each edge, as the tap current report names them.
    set landings {}
    foreach name {VDD VSS} {
        foreach bterm [[$block findNet $name] getBTerms] {
            foreach pin [$bterm getBPins] {
                foreach box [$pin getBoxes] { lappend landings [list [$box xMin] [$box xMax] [$box yMax]] }
            }
        }
    }
    foreach edge {north south} {
        set centres {}
        foreach landing $landings {
            lassign $landing x1 x2 y2
            if {($edge eq "north") == ($y2 >= [$die yMax])} { lappend centres [expr {($x1 + $x2) / 2.0 / $dbu}] }
        }
        set centres [lsort -real $centres]
        set number 0
        foreach {vss vdd} $centres {
            set x [expr {($vss + $vdd) / 2}]
            set name "[string toupper [string index $edge 0]][incr number]"
            if {$edge eq "north"} {
                add_label -position [list $x [expr {$height + 5}]] -anchor "bottom center" -color orange -size 20 \u25BC
                add_label -position [list [expr {$x - 40}] [expr {$height + 5}]] -anchor "bottom right" -color orange \
                    -size 20 $name
            } else {
                add_label -position [list $x -5] -anchor "top center" -color orange -size 20 \u25B2
                add_label -position [list [expr {$x + 40}] -5] -anchor "top left" -color orange -size 20 $name
            }
        }
    }

    save_image -area [list -$margin_x -$margin_y [expr {$width + $margin_x}] [expr {$height + $margin_y}]] -width 1600 \
        -display_option [list {Instances/Physical/Fill cell} false] \
        -display_option [list {Nets/Signal} false] \
        -display_option [list {Nets/Clock} false] \
        -display_option [list {Nets/Power} false] \
        -display_option [list {Nets/Ground} false] \
        -display_option [list {Misc/Instances/Names} false] \
        $pictures/layout_units.png
} message]} {
    # In the GUI an error leaves the window open and the run never ends, so it ends here.
    puts "Error: $message"
    exit 1
}
exit
