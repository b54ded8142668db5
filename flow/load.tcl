source flow/settings.tcl
set_thread_count $layout_threads

set results $env(RESULTS_DIR)
set reports $env(REPORTS_DIR)
file mkdir $reports

read_liberty $env(CELL_LIB_SLOW)
foreach lib $env(MACRO_LIBS_SLOW) { read_liberty $lib }
