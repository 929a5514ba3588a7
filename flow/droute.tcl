# ============================================================================
# droute.tcl : detailed route
# ============================================================================

source flow/libraries.tcl
set run_dir $::env(RUN_DIR)

read_db $run_dir/4_groute.odb
read_guides $run_dir/4_groute.guide
source flow/layers.tcl

detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -save_guide_updates \
  -output_drc $run_dir/5_route_drc.rpt -verbose 1

write_db  $run_dir/5_route.odb
write_def $run_dir/5_route.def
