# Greatest lengths of given nets, for the router
#
# laypnr's set_net_routing -max_length has its routers take these nets first
# and give way with them last. The calling hook sets ::kept_net_lengths, a
# dict from each net's name to its greatest length in microns.

set net_length_count 0
dict for {name length} $::kept_net_lengths {
  set_net_routing -max_length $length [get_nets $name]
  incr net_length_count
}
puts "Net lengths: $net_length_count nets bounded"
