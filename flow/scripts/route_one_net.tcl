# Routes the one regular net left in the database that flow/scripts/route_one_net.py wrote, and
# writes the database again. The router's teardown stopped with a double free when the other nets
# stood as special wiring, and ended cleanly with them as obstructions.
source [file join [file dirname [info script]] corners.tcl]
set_thread_count 8
read_db $::env(FROZEN_ODB)
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
detailed_route -output_drc $::env(WORK)/route_one_drc.rpt -verbose 1 -droute_end_iter 12
write_db $::env(WORK)/routed_one.odb
write_def $::env(WORK)/routed_one.def
