# ============================================================================
# hold_repair.tcl : hold repair without padding beyond the margin
# ============================================================================

# laypnr's repair_timing -hold also pads ends that meet the margin narrowly
# (RSZ-9495), up to 0.6 percent of the area. In release 1.0 that padding put a
# cell on some 1,100 scan links of the partition and on most of the top's
# hold chains.
lappend hold_options -hold_missed_only
