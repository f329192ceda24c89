# Lower layers keep more spare capacity for pin access, so detailed routing
# converges, while met3 and met4 carry the long macro buses through the
# channels. With 0.45 and 0.35 on met1 and met2, 106 of the 181 overflows
# after 30 iterations were horizontal on met3 (place-5 B), so met1 and met2
# give up a little of their reserve.
set_global_routing_layer_adjustment met1 0.35
set_global_routing_layer_adjustment met2 0.30
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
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
