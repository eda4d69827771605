include = "signoff/cclm_sync.limits.toml"
design = "design.json"
# About 63,000 placed cells, flat: every tool gets three times its usual time.
patience = 3

[files]
synth = "build/orfs/results/asap7/cclm_sync/base/1_2_yosys.v"
odb = "build/orfs/results/asap7/cclm_sync/base/6_final.odb"
gds = "build/orfs/results/asap7/cclm_sync/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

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
