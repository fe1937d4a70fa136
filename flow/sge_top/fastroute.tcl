# =============================================================================
# fastroute.tcl: top global-route capacity adjustments (before global routing)
# =============================================================================

# Replaces the platform's flat 0.25 on M2 to M7. With it, global routing of
# the top kept about 21,000 overflows after five rounds, 8,700 of them over
# the slices, where no horizontal layer is open, from dist_* nets pushed out
# of the strip's lowest rows. With M2 kept for pin access and M4 to M7
# derated by 0.1, the same placement had 8,984, of which 7,575 lie in the
# strip over the emitter and 1,391 over the slices.
#
# The frozen RTL's emitter needs more of the horizontal layers: 2,875 nets
# cross the strip's centre, and with M2 at 0.50 and M4 and M6 at 0.10 the
# router still had 1,723 overflow after 20 rounds (r26). With M2 at 0.35
# and M4 and M6 not derated it had 19 after five, but the detailed router
# then found too few free tracks there for pin access and spacing: 262
# violations were left at the emitter after 13 passes (r29).
#
# With the landed bitmap in eight group modules (r30) the crossing at the
# strip's centre fell to 2,480 nets, and the placement routed globally at
# M2 0.50 and M4 and M6 0.10 with no overflow after 6 rounds, so those
# derates, which keep half of M2 for pin access and a tenth of M4 and M6
# for the detailed router, are taken again.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10

set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
