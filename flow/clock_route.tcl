read_db $::env(CLOCK_ROUTE_ODB)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach layer {met1 met2 met3 met4} adjustment $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

set count 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    grt::add_net_to_route $net
    incr count
  }
}
if {!$count} {
  utl::error FLW 946 "no clock net to route"
}
global_route -congestion_iterations 50 -allow_congestion
write_guides $::env(CLOCK_GUIDES)
utl::info FLW 947 "$count clock nets routed alone"
