# The 1.2 GHz speed grade: the same databases, netlists and shift mode as
# cclm_sync.toml, judged at an 833 ps clk with the grade's port budgets
# (constraints/func.sdc takes the period from CLK_PERIOD_PS). Its design file
# differs only in clk's period, from which the bench's period, and with it
# the workload's power and the IR drop at that power, are taken.
include = "signoff/cclm_sync_1200.limits.toml"
design = "design_1200.json"
name = "cclm_sync_1200"
# About 63,000 placed cells, flat: every tool gets three times its usual time.
patience = 3

[files]
synth = "build/orfs/results/asap7/cclm_sync/base/1_2_yosys.v"
odb = "build/orfs/results/asap7/cclm_sync/base/6_final.odb"
gds = "build/orfs/results/asap7/cclm_sync/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD_PS = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
names = ["hwdata[1]", "hwdata[2]", "hwdata[3]", "hwdata[4]", "hwdata[5]", "hwdata[6]", "hwdata[7]", "hwdata[8]", "hwdata[9]", "hwdata[10]", "hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "every writable register field (CONFIG and the EVENTS clear) is one bit wide, in hwdata[0]"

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
from = ["u_cdc/held_write*", "u_cdc/held_addr*", "u_cdc/held_data*", "u_cdc/rsp_data*"]
reason = "held request and response words, taken only once the synchronized request or acknowledge has arrived"
