include = "signoff/cclm_sync.limits.toml"
design = "eco/respin_design.json"
name = "cclm_sync_respin"
# About 63,000 placed cells, flat: every tool gets three times its usual time.
patience = 3

# The respin's database comes from the ECO on the base's final database, and
# its netlist for equivalence from the patched RTL (make respin-synth).
[files]
synth = "build/respin/synth/1_2_yosys.v"
odb = "build/respin/results/6_final.odb"
gds = "build/respin/results/6_final.gds"

# No cell is added, moved or resized. The check counts a V1 via as a shape
# of M1 as well as of M2, so layers = ["M1"] would forbid the new V1 on
# every spare output that change (b) connects. M1 itself is held by the XOR
# below V1 of the two GDS files (make xor-below-v1).
[frozen]
start = "build/orfs/results/asap7/cclm_sync/base/6_final.odb"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
reason = "metal-only respin: both changes are made of spare cells and of pins moved at V1 and above"

# The flag flop of change (b) is a new crossing from hclk, bounded as the
# base bounds its held request words, in both modes: in scan shift the flop's
# D path from hclk is still timed, as the base's into_clk crossings are.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "eco/respin_crossings.sdc"]
vars = { CLK_PERIOD_PS = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "eco/respin_crossings.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# PORTS THAT THE LOGIC LEAVES ALONE
[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "hburst", "hmastlock", "hprot", "hsize", "htrans[0]"]
reason = "registers are 32-bit words at word addresses, so byte lanes, bursts, protection and locking change no access, and htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY"

[[allow]]
what = "unread_input"
names = ["hwdata[2]", "hwdata[3]", "hwdata[4]", "hwdata[5]", "hwdata[6]", "hwdata[7]", "hwdata[8]", "hwdata[9]", "hwdata[10]", "hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "every writable register field is in hwdata[0] or, for the EVENTS clear of the ordering-error flag, hwdata[1]"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "reserved for the SoC's test controller; the scan flops have no asynchronous reset to bypass and the clock gates take their test enable from scan_en, so no logic needs it"

[[allow]]
what = "constant_output"
names = ["hrdata[18]", "hrdata[19]", "hrdata[20]", "hrdata[21]", "hrdata[23]", "hrdata[26]", "hrdata[27]", "hrdata[28]", "hrdata[29]", "hrdata[31]"]
reason = "bits that every register reads as 0: the ID word 0x43434c04 has them clear and the other registers are narrower"

[[allow]]
what = "constant_output"
names = ["hresp"]
reason = "every access completes with OKAY, as the interface specifies"

# The hclk spare flop that holds EVENTS[1] of a host write (held_order_clear
# of the patched RTL). The respin takes the spare named here, and its dry run
# stops when that spare is missing, used or not clocked from hclk, naming the
# nearest free one. spare_03_00_flop is the one that run 031's respin took on
# the base of a0fc0db. A base placed anew can need another name. A name that
# takes no crossing fails, and so does the held bit's crossing left unlisted.
[vars]
held_flop = "spare_03_00_flop"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "asynchronous resets, each released through the two-stage reset_sync of its domain"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "the same resets while shifting; no test mode bypasses them"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc/request*", "u_cdc/acknowledge*", "u_cdc/irq_core*", "u_clk_reset/rst_n_sync*"]
reason = "request and acknowledge levels of the four-phase register handshake, the core interrupt level and the core reset state, each through a two-stage cdc_sync"

[[crossing]]
scheme = "qualified"
from = ["u_cdc/held_write*", "u_cdc/held_addr*", "u_cdc/held_data*", "u_cdc/rsp_data*", "$held_flop"]
reason = "held request and response words, taken only once the synchronized request or acknowledge has arrived"
