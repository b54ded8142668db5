source flow/settings.tcl
set_thread_count $layout_threads

set results $env(RESULTS_DIR)
set reports $env(REPORTS_DIR)
file mkdir $reports

# LIBRARIES
# A script names its corners before it sources this file; placement and earlier steps time the slow one.
if {![info exists corners]} { set corners slow }
if {[llength $corners] > 1} { define_corners {*}$corners }
foreach corner $corners {
    set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    set name [string toupper $corner]
    read_liberty {*}$scope $env(CELL_LIB_$name)
    foreach lib $env(MACRO_LIBS_$name) { read_liberty {*}$scope $lib }
}

# TOOL SETTINGS
if {[info exists env(LAYOUT_HOOK)] && $env(LAYOUT_HOOK) ne ""} { source $env(LAYOUT_HOOK) }
