# ============================================================================
# skip_io.tcl   after the first global placement: column copies, scan chains
# ============================================================================

source [file join [file dirname [info script]] column_clones.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
