# First session of the top ECO, at the slow corner: flow/top_eco.tcl with
# the swap of the early port registers' clock subtrees to RVT. Only this
# session swaps, since the fast session after it repairs the hold misses
# that the swap makes at FF, and the last slow session has none after it.
set swap_early_subtrees 1
source [file join [file dirname [info script]] top_eco.tcl]
