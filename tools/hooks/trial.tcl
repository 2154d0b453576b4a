# Trials that the router's own commands take back, wiring and parasitics included
proc trial_begin {} {
    begin_trial
}

proc trial_end {keep} {
    if {$keep} {
        end_trial -keep
    } else {
        end_trial -undo
    }
}
