# Lower layers keep more spare capacity for pin access, so detailed routing
# converges, while met3 and met4 carry the long macro buses through the
# channels (TRF_ROUTE_RESERVE).
foreach {layer reserve} $::env(TRF_ROUTE_RESERVE) {
  set_global_routing_layer_adjustment $layer $reserve
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# The tree builder gives its root nets double width and spacing. Global
# routing then spent each round of 30 congestion iterations on lifting that
# rule from one gated root net, so every clock net routes on the default rule.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
utl::info FLW 920 "non-default rule taken off $ndr_nets clock nets"
