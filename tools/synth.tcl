source flow/settings.tcl
set_thread_count $synth_threads

set out $env(RESULTS_DIR)
set reports $env(REPORTS_DIR)

# LIBRARIES
# The first Liberty file sets the units, so the macros come last.
read_liberty $env(CELL_LIB_SLOW)
foreach lib $env(MACRO_LIBS_SLOW) { read_liberty $lib }
read_lef -tech $env(TECH_LEF)
read_lef -library $env(CELL_LEF)
foreach lef $env(MACRO_LEFS) { read_lef -library $lef }
set_dont_use -quiet $synth_dont_use
set_tie_cells -high $tie_high -low $tie_low

# DESIGN
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells
read_rtl -undefined fixed -top $env(DESIGN) {*}$env(RTL_FILES)
link_design $env(DESIGN)
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# MAPPING
# The word-level reference keeps the registers' names, so that the equivalence check can pair them. It needs a
# fixed value wherever the RTL leaves one open, such as a read past the last FIFO entry.
synthesize -stages $out/1_stages -words $out/1_words.v
write_netlist $out/1_synth.v

# REPORTS
report_results
report_cell_usage -flat
report_checks -path_count 5 -format end
