# CROSSINGS OF THE RESPIN
# The respin chooses the spare flop of the ordering-error flag of change (b)
# on the base's placement, so the flop is found by the net on its D pin.
set flag_pins [get_pins -quiet -of_objects [get_nets -quiet flag_next] -filter "direction == input"]
if {[llength $flag_pins] != 1} {
  error "net flag_next reaches [llength $flag_pins] input pins, where the respin's flag flop alone was expected"
}

# The flag flop takes the held address, write bit and EVENTS[1] bit once the
# synchronized request has arrived, like the core registers in into_clk, so
# it gets the same bound of one clk period from hclk and no hold check, in
# every mode: the functional mode's clk period (909 or 833 ps by grade) and
# scan shift's 10,000 ps.
set flag_flop [get_cells -of_objects $flag_pins]
set clk_period [get_property [get_clocks clk] period]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to $flag_flop
set_false_path -hold -from [get_clocks hclk] -to $flag_flop
