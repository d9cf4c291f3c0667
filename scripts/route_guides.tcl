# Global route of a saved stage, written out as route guides
#   INPUT_DB, OUTPUT (guide file)
source flow/settings.tcl
read_db $::env(INPUT_DB)
source flow/route_layers.tcl
global_route -allow_congestion -guide_file $::env(OUTPUT)
