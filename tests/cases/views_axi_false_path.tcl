# a false path from one axi_ input, as a stray exception would leave it: the
# port keeps its budget but loses its arcs in the model. The port is a read
# address bit, whose endpoints stay timed from other start points. Before
# release 1.2 the case used axi_wdata[5]; with the write-data lanes gated,
# that port is the only start point of u_registers.write_data[5], and the
# session's constraint check stops on the unconstrained endpoint before the
# arc check is reached (route_r31).
set_false_path -from [get_ports {axi_araddr[2]}]
puts "case: false path from axi_araddr\[2\]"
