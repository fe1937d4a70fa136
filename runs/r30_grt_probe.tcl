# =============================================================================
# r30_grt_probe.tcl: global route of a placement without repair (r30)
# =============================================================================

# PROBE_ODB is routed with M2 derated by PROBE_M2 and M4 and M6 by PROBE_M46
# (the other layers as in the flow), and the congestion is written to
# PROBE_OUT_congestion.rpt every ten rounds. The clock is routed as a net.
read_db $::env(PROBE_ODB)

set_global_routing_layer_adjustment M2 $::env(PROBE_M2)
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 $::env(PROBE_M46)
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 $::env(PROBE_M46)
set_global_routing_layer_adjustment M7 0.10
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7

pin_access
global_route -congestion_report_file $::env(PROBE_OUT)_congestion.rpt -congestion_iterations 30 \
    -congestion_report_iter_step 10 -verbose -allow_congestion
