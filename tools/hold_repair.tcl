# Hold repair of the clock tree and global route stages, to the margin that
# the stage sets in hold_margin. Without -hold_missed_only the repair also
# pads ends that already meet the margin.
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
