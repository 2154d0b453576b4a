# Synthesis of one level at the slow corner
source [file join [file dirname [info script]] .. flow lib kit.tcl]
set top     $::env(DESIGN)
set results $::env(RESULTS)
set reports $results/reports
file mkdir $reports

set_thread_count $::env(THREADS)

# libraries and wires
read_liberty {*}[kit_liberty ss]
set_dont_use $kit(dont_use)
read_lef $kit(tech_lef) {*}$kit(cell_lefs)
flow_source $kit(rc_file)

# Registers stay as written and store the RTL's value, so that the sign-off
# RTL check and the equivalence check pair them by name. This must be set
# before the outline is frozen, since it costs about 5% of cells.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
set parameters {}
foreach pair $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $pair
}
read_rtl -top $top {*}$parameters {*}$::env(RTL_FILES)
read_sdc -read_dir $::env(SDC_READ_DIR) $::env(SYNTH_SDC)

synthesize -stages $results/synth_stages

report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_estimate > $reports/synth_estimate.txt
write_netlist $results/synth.v
