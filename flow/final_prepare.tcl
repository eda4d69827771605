# M8 AND M9 RESISTANCE
# The platform gives these layers none, which stops the drop analysis. The
# values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# PORT NET NAMES
# The scan port buffers of flow/scan_stitch.tcl move each scan port onto a
# net of their own and leave the port's old net, which has the port's name,
# behind the buffer. Written so, the netlist joins that buffer's output to the
# port itself. Each port's net takes the port's name back before the final
# files are written.
set block [ord::get_db_block]
set renamed 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [$net getName] eq $name} {
    continue
  }
  set inner [$block findNet $name]
  if {$inner ne "NULL" && ![$inner rename "[string map {[ _ ] {}} $name]_inner"]} {
    error "port net names: [$inner getName] could not be renamed"
  }
  if {![$net rename $name]} {
    error "port net names: [$net getName] could not take the name $name"
  }
  incr renamed
}
puts "Port nets renamed to their ports: $renamed"
