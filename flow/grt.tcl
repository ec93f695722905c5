source flow/padding.tcl

# lighter adjustment than the stock 0.2 on the upper layers, set here and not in FASTROUTE_TCL because the
# placer reads the floorplan's values and inflates the cells by them
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

# the stage's incremental routes after the main one would stop on the overflow that the main route
# leaves to the detailed router, so they are run with the same allowance
if {[info commands stock_global_route] eq ""} {
  rename global_route stock_global_route
  proc global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    stock_global_route {*}$args
  }
}
