# Global routing tracks and layer adjustments, for both levels
set tech [ord::get_db_tech]
set block [ord::get_db_block]

# Tracks
# flow/lib/tracks.tcl put Metal1 to Metal5 on the cells' grid at the
# floorplan; the router is slow on the platform's own tracks.
foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set grid [$block findTrackGrid [$tech findLayer $layer_name]]
  if { $grid eq "NULL" } {
    utl::error FLW 720 "No tracks on $layer_name."
  }
  set x_step [expr { [lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0] }]
  set y_step [expr { [lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0] }]
  set units [$block getDbUnitsPerMicron]
  if { $x_step != round(0.48 * $units) || $y_step != round(0.42 * $units) } {
    utl::error FLW 721 "$layer_name tracks are $x_step by $y_step apart, not 0.48 by 0.42 um."
  }
}

# Layer adjustments
# Crowding Metal2 slows detailed routing most, so it keeps the most room.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
