# Plain SDC of one mode: the mode's constraints as a session on the final database resolves them
source [file join [file dirname [info script]] .. flow lib session.tcl]
set ::clock_tree_built 1

# The port budgets count from the register nearest the mean clock arrival,
# and which register that is depends on what the session has loaded when the
# constraints are read. The comparison in handoff-sdc-check loads the same.
load_stage final {ss ff}
write_sdc -no_timestamp $::env(HANDOFF_SDC)

# The driving cells name the slow corner's library, which a session at another
# corner lacks, so the library is taken off and the cell is found by name, as
# in our constraints.
set file [open $::env(HANDOFF_SDC)]
set text [read $file]
close $file
set count [regsub -all -line {^(set_driving_cell.*) -library \S+} $text {\1} text]
set file [open $::env(HANDOFF_SDC) w]
puts -nonewline $file $text
close $file
puts "plain SDC: $count driving cells without their library"
