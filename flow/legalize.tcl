# Global placement legalized without repair, so that CI can hold it to the floorplan check
source flow/lib/open.tcl
set design $::env(DESIGN)

read_db build/$design/gpl.odb
detailed_placement
check_placement -verbose
global_connect
check_supplies
save_stage $design gpl_legal
