# Unpacked arrays are read as memories. They become word registers here,
# before synthesis trims their constant bits, so that every flip-flop keeps
# the name and bit index that the RTL gives it: after a trim, the kept bits of
# a word were renumbered from 0, and the comparison with the RTL paired each
# with its neighbour. Each command goes through 'yosys', since Tcl has a proc
# of its own.
yosys proc
yosys memory_collect
yosys memory_map
yosys opt_clean
