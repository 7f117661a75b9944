# a false path from one axi_ input, as a stray exception would leave it: the
# port keeps its budget but loses its arcs in the model
set_false_path -from [get_ports {axi_wdata[5]}]
puts "case: false path from axi_wdata\[5\]"
