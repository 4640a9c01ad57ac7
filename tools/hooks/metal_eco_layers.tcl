# a metal-only change's nets keep to their layer ranges in both routers
dict for {range nets} $::eco_net_layers {
  set_net_routing -layers $range $nets
}
