# Netlist update on a routed database, for the handler's ECO stage
#
# laypnr's update_netlist changes the loaded design until its registers,
# blocks and ports get the signals of the netlist in ECO_NETLIST, keeps the
# cells that still serve (its solver pairs equal nets, buffers and the
# clock tree included) and puts new cells beside their fan-in, unlegalized.
# It reports what came and went as ECO-0020 to ECO-0023.

set moved_nets [update_netlist $::env(ECO_NETLIST)]
puts "ECO: $moved_nets nets with other pins"
