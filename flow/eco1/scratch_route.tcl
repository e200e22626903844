# Route the changed nets with every other net held

foreach lef $::env(ECO1_LEFS) {
  read_lef $lef
}
read_def $::env(ECO1_SCRATCH_IN)
set_thread_count $::env(ECO1_CORES)

# Detailed routing of the nets that are still regular, on the whole design's global routes
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
read_guides $::env(ECO1_GUIDES)
detailed_route -output_drc $::env(ECO1_OUT)/scratch_drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter $::env(ECO1_ROUTE_ITERATIONS) -verbose 1

write_def $::env(ECO1_SCRATCH_OUT)
