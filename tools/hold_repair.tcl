# Hold repair of the ends under a margin, for the routed ECO
# laypnr's repair_timing -hold also pads ends that meet the margin narrowly
# (RSZ-9495). On the 1.4 slice that took 243 buffers (19 um2) for two shift
# ends 0.3 ps short, so only the ends that miss are repaired.
proc repair_hold_misses {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}
