# After detailed routing: the clock ECO (threshold-voltage swaps of clock buffers), then the hold
# ECO, both on the routed design.
source [file join $::env(BAGUIO_FLOW) clock_eco.tcl]
source [file join $::env(BAGUIO_FLOW) .. tools eco_hold.tcl]
