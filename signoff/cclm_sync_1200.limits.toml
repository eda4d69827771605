# Speed grade: the same outline and targets at a 1.2 GHz core clock. The
# engines and the filter run on the same faster clock, so the west and east
# budgets keep their share of the period; the fabric clock is unchanged.
kind = "block"
kit = "asap7"
cells = 96000                     # ceiling: twice the planned 48,000 placed cells

[limits]
ir_drop_pct = 2.0                 # static drop on each rail

[routing]
top_layer = "M7"                  # signal routing on M2 to M7

[power]
macro_mw.fakeram_256x64 = 3.0     # each above-row memory
macro_mw.fakeregfile_128x64 = 2.0 # each downsampled-luma memory

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833                 # 1.2 GHz speed grade of the core clock
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5                   # 400 MHz AHB fabric clock
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = ["clk", "hclk"]
modes = ["shift"]
period_ns = 10.0                  # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.027]

# PORT BUDGETS
[[timing.port]]
name = ["rec_*"]
modes = ["func"]
input_pct = [0.0, 39.6]           # abutting reconstruction engines, 360 ps of 909 at 1.1 GHz
output_pct = [0.0, 39.6]

[[timing.port]]
name = ["dbf_*"]
modes = ["func"]
input_pct = [0.0, 45.1]           # deblocking filter farther off, 410 ps of 909 at 1.1 GHz
output_pct = [0.0, 45.1]

[[timing.port]]
name = ["h*", "irq"]
modes = ["func"]
input_ns = [0.0, 1.25]            # AHB each way
output_ns = [0.0, 1.25]

[[timing.port]]
name = ["scan_*", "test_mode"]
input_pct = [0.0, 25.0]           # tester, in every mode
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]             # functional ports while shifting
output_ns = [0.0, 2.5]

# DRIVERS AND LOADS
[[timing.port]]
name = ["dbf_*"]
load_ff = 15.0                    # wire to the filter

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# THROUGHPUT AND LATENCY
[[goal]]
figure = "luma_cycles_per_region_at_8_lanes"
value = "bench_luma_cycles_per_region * min(bench_lanes, 8) / 8"
max = 269                         # 256 cycles a region, 5% allowance; below 8 lanes luma follows chroma

[[goal]]
figure = "chroma_cycles_per_region_at_8_lanes"
value = "bench_chroma_cycles_per_region * bench_lanes / 8"
max = 269                         # 256 cycles a region at 8 lanes, proportional to lanes

[[goal]]
figure = "bench_cclm_latency_cycles"
max = 24                          # grant to first CCLM quad at the east edge, no contention

# OUTLINE
# Fixed at RTL freeze: the die that gives 53% utilization at 1.6 to 1 with the
# frozen RTL's routed cells and the ten memories.
[[goal]]
figure = "die_area_um2"
max = 29968                       # 218.916 x 136.89 um

[[goal]]
figure = "die_aspect_west_east"
value = "die_width_um / die_height_um"
min = 1.55                        # 1.6 to 1, long side west to east
max = 1.65
