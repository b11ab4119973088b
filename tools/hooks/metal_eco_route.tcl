# the layers of the change's nets, which the global and detailed routers keep
dict for {range names} $::eco_layers {
    set_net_routing -layers $range [get_nets $names]
}
