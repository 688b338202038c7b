# From here on the legalizer and repair may move the line pipe registers a little.
foreach inst $::edge_registers {
  $inst setPlacementStatus PLACED
}

source [file join $::env(BAGUIO_FLOW) scan_stitch.tcl]
source [file join $::env(BAGUIO_FLOW) spare_cells.tcl]
