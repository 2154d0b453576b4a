# Hold repair to the level's margin alone: the router's repair otherwise
# also pads ends that already meet the margin.
proc hold_repair_to_margin {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}
