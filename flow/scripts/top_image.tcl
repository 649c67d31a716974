# Top layout picture

# Load the database, and for the congestion picture route it again
read_db $::env(KNN_DB)
set view $::env(KNN_VIEW)
if { $view == "congestion" } {
  set_global_routing_layer_adjustment $::env(KNN_MIN_LAYER)-$::env(KNN_MAX_LAYER) $::env(KNN_ADJUSTMENT)
  set_routing_layers -signal $::env(KNN_MIN_LAYER)-$::env(KNN_MAX_LAYER)
  global_route -congestion_iterations 30
}

# Colour each unit of the top, one highlight group each
set units {u_ingress u_dispatch u_collect u_regs u_mbist_ctrl u_order_count}
set commands {
  gui::set_display_controls {Nets/Power} visible false
  gui::set_display_controls {Nets/Ground} visible false
  gui::set_display_controls {Misc/Scale bar} visible true
}
if { $view == "congestion" } {
  append commands {
    gui::set_display_controls {Nets/*} visible false
    gui::set_display_controls {Heat Maps/Routing Congestion} visible true
    gui::set_heatmap Routing ShowLegend 1
  }
} elseif { $view != "routed" } {
  set group 0
  foreach unit $units {
    append commands "select -type Inst -name $unit/* -highlight $group\n"
    incr group
  }
}
append commands "
  gui::fit
  save_image -resolution $::env(KNN_RESOLUTION) $::env(KNN_IMAGE)
"
gui::show $commands false
puts "Wrote $::env(KNN_IMAGE)"
