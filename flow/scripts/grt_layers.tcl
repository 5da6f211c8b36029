# Global-route capacity by layer, before global routing (PRE_GLOBAL_ROUTE_TCL)
# GRT_LAYER_ADJUSTMENTS lists LAYER:ADJUSTMENT pairs. The placer keeps the
# platform's flat adjustment from the floorplan; only the router reads these.
# Less capacity on M2 and M3, where the cells' pins are reached, moves long
# wires up and leaves the detailed router room at the pins.
foreach pair $::env(GRT_LAYER_ADJUSTMENTS) {
  lassign [split $pair :] layer adjustment
  if { $adjustment == "" } {
    utl::error FLW 961 "GRT_LAYER_ADJUSTMENTS: '$pair' is not LAYER:ADJUSTMENT."
  }
  set_global_routing_layer_adjustment $layer $adjustment
}
utl::info FLW 962 "Global-route adjustments: $::env(GRT_LAYER_ADJUSTMENTS)."
