# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M8 and M9 straps are the block's supply pins, on which the SoC grid lands.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# The M8 pair sits in the gap between two M6 pairs, so that the via stacks
# from M5 pass M6 clear of the other net's strap. Run 011 fed the M5 straps
# every 21.6 um and read 2.15% of static drop at a region memory; at 10.8 um
# each M5 strap carries its cells' current half as far. M8 and M9 lie above
# the signal layers, so the denser straps take no routing track.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 2.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays above M6 break the cut spacing rules, hence the pitches.
# A stack from M5 to M8 leaves an M6 pad as tall as its cut array, and M6 may
# be at most 0.64 um wide across its direction (rule M6.W.2): run 011's
# arrays of 17 to 20 rows left pads of 1.30 to 1.54 um. Seven rows at
# 0.078 um give 6 x 0.078 + 0.054 = 0.522 um.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 7
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MEMORIES
# The memories' supply pins are M4 bars across their width. Over the
# above-row memories they are reached from the core's M5 straps.
define_pdn_grid -name above_row -voltage_domains CORE -macro \
  -cells {fakeram_256x64} -halo {4.0 4.0 4.0 4.0}
add_pdn_connect -grid above_row -layers {M4 M5}

# Each region memory is 8.36 um wide, so the core's 5.4 um pitch leaves a
# single M5 strap of each net over it. That strap and its four stacks to M8
# carried the memory's whole current (11.5 mA on run 041's workload), and
# run 041 read its worst static drop there (1.89% at u_ds_ram2). The
# memories therefore get straps of their own every 1.8 um, each with its own
# stacks, and the core grid leaves M5 and M6 over their band to this grid.
define_pdn_grid -name region -voltage_domains CORE -macro \
  -cells {fakeregfile_128x64} -halo {4.0 4.0 4.0 4.0}
add_pdn_stripe -grid region -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.6
add_pdn_connect -grid region -layers {M4 M5}
add_pdn_connect -grid region -layers {M5 M8} -cut_pitch 0.078 -max_rows 7

# M8 AND M9 RESISTANCE
# The platform gives M8 and M9 no resistance, which stops the flow's drop
# analysis. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
