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

# FLIP-FLOPS
# Flip-flops are mapped to the library here, after the word-level clean-up,
# so that the later bit-level passes leave them alone. Those passes merged
# equal flip-flops and removed bits that are written with a constant, both of
# which hold only after the first write, and the comparison with the RTL
# could not pair them (hrdata[16] and the model unit's source bits). State machines
# keep their RTL encoding for the same reason.
yosys opt
yosys wreduce
yosys opt -full
yosys simplemap t:\$dff t:\$dffe t:\$sdff t:\$sdffe t:\$sdffce t:\$adff t:\$adffe t:\$dffsr t:\$dffsre t:\$aldff t:\$aldffe
yosys rename -wire t:\$_*
yosys dfflibmap -liberty $::env(DFF_LIB_FILE) {*}$::lib_dont_use_args
yosys opt_clean
