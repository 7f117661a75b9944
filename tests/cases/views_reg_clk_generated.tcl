# reg_clk generated at the clock gate's output as signed off, as the views
# up to views_r25 took it: the axi_ ports lose their arcs
rename create_generated_clock {}
rename create_generated_clock_as_signed_off create_generated_clock
rename set_sense {}
rename set_sense_as_signed_off set_sense
puts "case: reg_clk generated at the clock gate"
