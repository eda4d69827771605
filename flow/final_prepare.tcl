# M8 AND M9 RESISTANCE
# The platform gives these layers none, which stops the drop analysis. The
# values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# PORT NET NAMES
# The netlist writer names a port's net after the port, so a port on a net of
# another name would join two nets in the final netlist. The scan port buffers
# keep their ports' names (flow/scan_stitch.tcl), and the stage stops on any
# port that does not.
set block [ord::get_db_block]
set misnamed {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getName] ne [$bterm getName]} {
    lappend misnamed "[$bterm getName] on [$net getName]"
  }
}
if {[llength $misnamed] > 0} {
  error "port nets not named after their ports: [join $misnamed {, }]"
}
