# laypnr messages that the stage checks accept, each with its reason

# STA-3793 (tied pins at a timing model): the RTL ties each bank's bank_id pins. The model can't
# tell which of its arcs such a tie holds still, so it keeps them all, and the top is timed
# pessimistically at worst.
# STA-3792 (model pins that switch as one): in shift mode the scan stitching can make one signal
# drive two inputs of a bank, and the model times them apart. On the layout of d946a18 the top's
# ring port register port_valid feeds out_valid's D and, as the scan input of out_data[7], that
# flop's D too, so bank 0's ring_in_valid and ring_in_data[7] carry one bit and its complement.
# The top is timed pessimistically at worst.
set accepted_messages {STA-3793 STA-3792}

# Routing layers of planned long runs (flow/8_detail_place.tcl): laypnr's own per-net layer range.
# It is kept in the database, the router and the repairs keep to it, and buffers that a repair puts
# on such a net take it over.
proc route_on_layers {nets layers} {
  set_net_routing -layers $layers [get_nets $nets]
}
