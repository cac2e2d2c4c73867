source $::env(FLOW_DIR)/load.tcl
read_db $::env(RESULTS)/place/place.odb
set results $::env(RESULTS)/place

# trial global route
# A route of the placed design, before the clock tree, to find where the layers run short. Nothing is saved.
set_global_routing_layer_adjustment $signal_layers 0.3
global_route -allow_congestion -congestion_report_file $results/congestion.rpt -verbose
report_wire_length -summary -global_route
