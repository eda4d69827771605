# DESIGN
FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME     = cclm_sync
export DESIGN_NICKNAME = cclm_sync
export PLATFORM        = asap7

export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json))
export CONSTRAINTS_FILE = $(PROJECT_DIR)/constraints/flow.sdc
export SDC_FILE         = $(CONSTRAINTS_FILE)

MACRO_NAMES = fakeram_256x64 fakeregfile_128x64
MACRO_LIBS  = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(MACRO_LIBS)

# LVT comes first, so flops, clock buffers and fill take it.
export ASAP7_USE_VT = LVT RVT SLVT

export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# The flow builds for the 1.2 GHz grade: constraints/func.sdc takes clk's
# period from CLK_PERIOD_PS, and the 1.1 GHz part is judged on the same
# databases at 909 ps by its own sign-off configurations.
export CLK_PERIOD_PS = 833

export NUM_CORES ?= 8
export OR_SEED    = 7
export SKIP_REPORT_METRICS = 1

# SYNTHESIS
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export SYNTH_CANONICALIZE_TCL  = $(FLOW_DIR)/synth_canonicalize.tcl
export ADDER_MAP_FILE          =
export ABC_CLOCK_PERIOD_IN_PS  = $(CLK_PERIOD_PS)

# dfflibmap takes one Liberty file, so it names the LVT flops outright.
export DFF_LIB_FILE = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# FLOORPLAN
# Run 010 reached global routing with cells, taps and memories on 15,066 um2,
# 55.6% of the first core (sized before the tree, the spares and hold
# repair), against the target of 53%. At 53% the core needs 28,426 um2; with
# 2.16 um margins and the die at 1.6 to 1, it is 214.596 x 132.57 um (3974
# sites by 491 rows) and the die 218.916 x 136.89 um.
export CORE_AREA = 2.160 2.160 216.756 134.730
export DIE_AREA  = 0 0 218.916 136.890

export FOOTPRINT_TCL      = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export PDN_TCL            = $(FLOW_DIR)/pdn.tcl
export MACRO_ROWS_HALO_X  = 4
export MACRO_ROWS_HALO_Y  = 4

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
# Run 012's placement packed the band between the memory rows to 60-80% of
# each 10.8 um bin (cells over bin area, 61,501 cells after repair and
# hold buffers), while its south strip and the channels between the
# north memories stayed under 40%; the average over the free rows was 41%.
# Detailed routing spent its longest iterations there. A lower target
# spreads the band into the empty rows.
export PLACE_DENSITY            = 0.54
export POST_GLOBAL_PLACE_TCL    = $(FLOW_DIR)/after_global_place.tcl
export POST_RESIZE_TCL          = $(FLOW_DIR)/connect_supplies.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/connect_supplies.tcl
export TNS_END_PERCENT          = 100
# Run 011 ended 10.9 ps short of setup at SS and 0.35 ps short of hold at FF
# after routing, and 28 pins over the slew limit that the estimates had met:
# repair now aims past each by a margin (ps and percent). The hold margin
# was 14 ps from run 020 to run 031, to cover routing's loss and the ECO's
# own margin, and it gave 5,079 of run 032's hold buffers, where 9 ps gives
# none to the scan links within one leaf (+9.9 ps and more at FF without a
# buffer). Routing then takes up to 6 ps from most endpoints, and the ECO
# mends the few that fall under its margin on the routed database.
export HOLD_SLACK_MARGIN        = 9
export SETUP_SLACK_MARGIN       = 20
export SLEW_MARGIN              = 20
export CAP_MARGIN               = 20

# CLOCK TREE
export PRE_CTS_TCL            = $(FLOW_DIR)/clock_prepare.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/clock_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The clk tree is planned and sized by flow/clock_plan.tcl before this step,
# so the tree builder is given hclk alone. Left to build clk, it put the 275
# clock gates on a tree of their own and padded the ungated flops' branch
# with delay buffers to match (run 031: 315 to 390 ps at SS).
export CTS_ARGS = -clk_nets hclk -repair_clock_nets \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -root_buf BUFx12f_ASAP7_75t_L

# ROUTING
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/route_layers.tcl
# Cells that repair adds at global routing have no supply connections yet.
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/connect_supplies.tcl
# The router is asked to land every V1 inside its pin's M1, so that the
# metal-only respin can add, remove or move a V1 without changing the M1
# mask. A V1 placed at a pin's end puts 0.018 x 0.011 um of its M1 pad
# outside the pin, which the XOR below V1 reads as an M1 change (seven such
# pads on a one-pin respin of the flow's gcd example). The request does not
# hold everywhere on cclm_sync: the respin's first routing round of run 030
# left 22 new V1 whose pads reached past the base's M1, so the respin
# predicts such pads after each round (scripts/v1_guard.py), blocks those V1
# and routes again, and the XOR below V1 judges the result.
export VIA_IN_PIN_MIN_LAYER  = M1
export VIA_IN_PIN_MAX_LAYER  = M1

# ECO
# Timing that routing leaves negative is repaired on the routed database with
# its extracted parasitics, up to these margins (ps). The hold margin keeps
# the block's hold at FF above the 4 to 6 ps that flat timing at the SoC
# reads worse. At 7 ps run 041 ended at 5.99 ps at FF, at a memory input.
export ECO_SETUP_MARGIN = 2
export ECO_HOLD_MARGIN  = 9
# A net whose loads see more transition than ECO_SLEW_LIMIT (ps, at either
# corner, on the ECO's extraction) is split among new buffers of
# ECO_SLEW_MASTER, at most ECO_SLEW_FANOUT loads each. The limit lies 40 ps
# under the libraries' 320 ps; the ECO's extraction read the worst net of
# run 044 at 500 ps where the sign-off's read 389 ps.
export ECO_SLEW_LIMIT   = 280
export ECO_SLEW_FANOUT  = 24
export ECO_SLEW_MASTER  = BUFx6f_ASAP7_75t_SL

# FINISH
# The memories have no layout of their own, and M8 and M9 need a resistance
# for the flow's drop analysis.
export GDS_ALLOW_EMPTY     = fake.*
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_prepare.tcl
