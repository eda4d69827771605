if {[info exists ::env(PROJECT_DIR)]} {
  source $::env(PROJECT_DIR)/constraints/func.sdc
} else {
  source [file join [file dirname [info script]] func.sdc]
}

# SCAN ENABLE AND TEST MODE
# The flow leaves both free, so that repair buffers the scan enable, which
# reaches every scan flop and clock gate, and its paths and the shift paths
# get setup and hold repair. Sign-off's func mode holds both at 0, and its
# shift mode holds only the test mode.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# The scan enable has an input delay against each clock here, and repair
# takes the paths to the flops of the same clock. Sign-off's shift mode times
# it against clk alone, where the path to an hclk flop launches on the later
# clk tree and has more hold than the hclk pair repaired here.
set_false_path -from [get_clocks hclk] -through [get_ports scan_en] -to [get_clocks clk]
set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks hclk]

# Sign-off times the scan enable only in shift, at 10 ns, since func holds it
# at 0. Its setup paths take the whole periods that fit in 10 ns here (11 of
# clk at 909 ps, 12 at 833, and 4 of hclk), or repair chases the clock gates'
# SE pins at the functional period.
set scan_en_periods [expr {int(10000 / $clk_period)}]
set_multicycle_path -setup $scan_en_periods -from [get_ports scan_en] -to [get_clocks clk]
set_multicycle_path -hold [expr {$scan_en_periods - 1}] -from [get_ports scan_en] -to [get_clocks clk]
set_multicycle_path -setup 4 -from [get_ports scan_en] -to [get_clocks hclk]
set_multicycle_path -hold 3 -from [get_ports scan_en] -to [get_clocks hclk]
