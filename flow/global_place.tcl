# After the first global placement

source flow/stitch.tcl
source flow/ties.tcl
