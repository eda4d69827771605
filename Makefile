FLOW_HOME ?= /opt/orfs/flow
WORK      ?= build/orfs
RESULTS    = $(WORK)/results/asap7/cclm_sync/base
REPORTS    = $(WORK)/reports/asap7/cclm_sync/base
STAMPS     = $(WORK)/stamps

# The platform sets DONT_USE_CELLS itself, so it goes on the command line.
# DFFHQx4 has no scan twin. The weak xp cells stay barred, except the HB
# delay cells, which serve hold repair on the 12,800 scan paths.
WEAK_CELLS = *xp2_ASAP7* *xp25_ASAP7* *xp33_ASAP7* *xp5_ASAP7* *xp75_ASAP7* \
             AOI31xp67_ASAP7* INVxp67_ASAP7* NAND2xp67_ASAP7* NOR2xp67_ASAP7* OAI31xp67_ASAP7*
DONT_USE = *x1p*_ASAP7* $(WEAK_CELLS) SDF* ICG* DFFHQx4*

ORFS_SETTINGS = WORK_HOME=$(abspath $(WORK)) FLOW_VARIANT=base NUM_CORES=12 DONT_USE_CELLS='$(DONT_USE)'
# The flow's own steps depend on each other's files without make knowing it,
# so they run one at a time even when make ci runs the bench beside them.
ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) $(ORFS_SETTINGS)

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

SYNTH_INPUTS     = design.json $(RTL) flow/synth_canonicalize.tcl
FLOORPLAN_INPUTS = $(STAMPS)/synth.hash constraints/func.sdc constraints/flow.sdc constraints/matching.tcl \
                   flow/floorplan.tcl flow/scan_replace.tcl flow/pdn.tcl
PLACE_INPUTS     = $(STAMPS)/floorplan.hash flow/after_global_place.tcl flow/spare_cells.tcl \
                   flow/scan_stitch.tcl flow/connect_supplies.tcl
CTS_INPUTS       = $(STAMPS)/place.hash flow/clock_prepare.tcl flow/clock_repair.tcl \
                   flow/scan_restitch.tcl flow/clock_plan.tcl
ROUTE_INPUTS     = $(STAMPS)/cts.hash flow/route_layers.tcl
ECO_INPUTS       = $(STAMPS)/route.hash flow/eco_extract.tcl flow/eco_timing.tcl flow/respin_route_held.tcl \
                   flow/respin_apply_wires.py flow/respin_drc.tcl scripts/def_wiring.py scripts/line_ends.py \
                   scripts/trunk_spacing.py
FINISH_INPUTS    = $(STAMPS)/eco.hash flow/final_prepare.tcl

.PHONY: all synth floorplan place cts route eco finish reports image clock-image check-floorplan ci ci-bench ci-flow model bench clean-flow FORCE

all: place

# STAGES
# Each stage reruns when the content of its inputs, or of an earlier stage's, changes.
$(STAMPS)/synth.hash: FORCE
	@flow/stamp.sh $@ SYNTHESIS "$(ORFS_SETTINGS)" $(SYNTH_INPUTS)

$(STAMPS)/floorplan.hash: $(STAMPS)/synth.hash FORCE
	@flow/stamp.sh $@ FLOORPLAN "$(ORFS_SETTINGS)" $(FLOORPLAN_INPUTS)

$(STAMPS)/place.hash: $(STAMPS)/floorplan.hash FORCE
	@flow/stamp.sh $@ PLACEMENT "$(ORFS_SETTINGS)" $(PLACE_INPUTS)

$(STAMPS)/cts.hash: $(STAMPS)/place.hash FORCE
	@flow/stamp.sh $@ "CLOCK TREE" "$(ORFS_SETTINGS)" $(CTS_INPUTS)

$(STAMPS)/route.hash: $(STAMPS)/cts.hash FORCE
	@flow/stamp.sh $@ ROUTING "$(ORFS_SETTINGS)" $(ROUTE_INPUTS)

$(STAMPS)/eco.hash: $(STAMPS)/route.hash FORCE
	@flow/stamp.sh $@ ECO "$(ORFS_SETTINGS)" $(ECO_INPUTS)

$(STAMPS)/finish.hash: $(STAMPS)/eco.hash FORCE
	@flow/stamp.sh $@ FINISH "$(ORFS_SETTINGS)" $(FINISH_INPUTS)

$(STAMPS)/synth.done: $(STAMPS)/synth.hash
	$(ORFS) do-yosys-canonicalize do-yosys
	cp $< $@

# The SDC is read into the netlist's database here, so that a change of the
# constraints alone does not repeat synthesis.
$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.hash $(STAMPS)/synth.done
	cp constraints/flow.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	cp $< $@

$(STAMPS)/place.done: $(STAMPS)/place.hash $(STAMPS)/floorplan.done
	$(ORFS) do-place do-3_6_place_repair_timing
	cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb
	cp $< $@

$(STAMPS)/cts.done: $(STAMPS)/cts.hash $(STAMPS)/place.done
	$(ORFS) do-cts
	cp $< $@

$(STAMPS)/route.done: $(STAMPS)/route.hash $(STAMPS)/cts.done
	$(ORFS) do-route
	cp $< $@

# The ECO starts from the router's own database each time, and its result
# takes the place of the routed database that the final stage reads.
$(STAMPS)/eco.done: $(STAMPS)/eco.hash $(STAMPS)/route.done
	rm -f $(RESULTS)/5_4_eco.odb $(RESULTS)/5_4_eco_connected.odb $(RESULTS)/5_4_eco_before.spef $(RESULTS)/5_4_eco_after.spef
	$(ORFS) run RUN_SCRIPT=$(abspath flow/eco_extract.tcl) RUN_LOG_NAME_STEM=5_4_eco_before \
	  ECO_DB=5_3_fillcell.odb ECO_SPEF=5_4_eco_before.spef
	$(MAKE) --no-print-directory eco-trunk-neighbours eco-router-nets
	$(ORFS) run RUN_SCRIPT=$(abspath flow/eco_timing.tcl) RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_TRUNK_NETS=$(abspath $(REPORTS))/5_4_eco_trunk_nets.txt \
	  ECO_ROUTER_NETS=$(abspath $(REPORTS))/5_4_eco_router_nets.txt
	if [ -f $(RESULTS)/5_4_eco_connected.odb ]; then $(MAKE) --no-print-directory eco-route; fi
	$(MAKE) --no-print-directory eco-trunk
	$(ORFS) run RUN_SCRIPT=$(abspath flow/eco_extract.tcl) RUN_LOG_NAME_STEM=5_4_eco_after \
	  ECO_DB=5_4_eco.odb ECO_SPEF=5_4_eco_after.spef
	cp $(RESULTS)/5_4_eco.odb $(RESULTS)/5_route.odb
	cp $(RESULTS)/5_4_eco.sdc $(RESULTS)/5_route.sdc
	cp $< $@

# The nets of the ECO's new and sized cells (5_4_eco_nets.txt), routed as the
# respin routes its own: every other net held as special wiring in one
# routing session, the routed wires written into the database that the ECO
# left before routing, then the router's checker around them with every net
# regular, and line ends lengthened at its corner-spacing markers (at most
# ECO_LINE_END_PASSES times). Markers of other kinds are left to the
# sign-off's routing check. The V1 guard of the respin has no part here,
# since the ECO changes every layer. Run 032 routed the 136 nets of 68 delay
# cells so in 12 minutes on four threads (11 GB), and the checker and line
# ends took 10 minutes more (two passes, 5 GB).
ECO_LINE_END_PASSES ?= 3
ECO_TECH_LEF         = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
ECO_LOGS             = $(WORK)/logs/asap7/cclm_sync/base

.PHONY: eco-route eco-check eco-apply
eco-route:
	python3 scripts/def_wiring.py hold --guards $(REPORTS)/5_4_eco_trunk_guards.txt \
	  $(RESULTS)/5_4_eco_connected.def $(REPORTS)/5_4_eco_nets.txt \
	  $(RESULTS)/5_4_eco_held.def $(ECO_TECH_LEF)
	$(ORFS) run RUN_SCRIPT=$(abspath flow/respin_route_held.tcl) RUN_LOG_NAME_STEM=5_4_eco_route HELD_LABEL=eco \
	  HELD_DEF=$(abspath $(RESULTS))/5_4_eco_held.def HELD_ROUTED_DEF=$(abspath $(RESULTS))/5_4_eco_routed.def \
	  HELD_DRC=$(abspath $(REPORTS))/5_4_eco_drc.rpt HELD_RULES=$(abspath $(RESULTS))/5_4_eco_held_rules.txt
	$(MAKE) --no-print-directory eco-check

# The checker's boxes are cut into tiles of ECO_CHECK_TILE um (flow/respin_drc.tcl).
ECO_CHECK_TILE ?= 25

eco-check:
	rm -f $(REPORTS)/5_4_eco_line_ends.txt $(REPORTS)/5_4_eco_line_ends.txt.cut $(REPORTS)/5_4_eco_drc_rects.txt \
	  $(REPORTS)/5_4_eco_check_*.rpt
	touch $(REPORTS)/5_4_eco_line_ends.txt
	python3 scripts/def_wiring.py boxes $(RESULTS)/5_4_eco_routed.def $(REPORTS)/5_4_eco_nets.txt $(REPORTS)/5_4_eco_boxes.txt
	set -e; for pass in $(shell seq 1 $(ECO_LINE_END_PASSES)); do \
	  $(MAKE) --no-print-directory eco-apply ECO_APPLY_STEM=5_4_eco_apply_$$pass; \
	  $(ORFS) run RUN_SCRIPT=$(abspath flow/respin_drc.tcl) RUN_LOG_NAME_STEM=5_4_eco_check_$$pass \
	    DRC_DB=$(abspath $(RESULTS))/5_4_eco.odb DRC_NETS=$(abspath $(REPORTS))/5_4_eco_nets.txt \
	    DRC_BOXES=$(abspath $(REPORTS))/5_4_eco_boxes.txt DRC_REPORT=$(abspath $(REPORTS))/5_4_eco_check_$$pass \
	    DRC_RECTS=$(abspath $(REPORTS))/5_4_eco_drc_rects.txt DRC_TILE=$(ECO_CHECK_TILE) > /dev/null; \
	  grep "^respin_drc: .* markers on touched nets" $(ECO_LOGS)/5_4_eco_check_$$pass.log; \
	  before=$$(cksum < $(REPORTS)/5_4_eco_line_ends.txt); \
	  python3 scripts/line_ends.py $(RESULTS)/5_4_eco_routed.def $(REPORTS)/5_4_eco_nets.txt $(ECO_TECH_LEF) \
	    $(REPORTS)/5_4_eco_line_ends.txt $(REPORTS)/5_4_eco_check_$$pass-*.rpt > $(REPORTS)/5_4_eco_line_ends_$$pass.log; \
	  tail -1 $(REPORTS)/5_4_eco_line_ends_$$pass.log; \
	  if [ "$$(cksum < $(REPORTS)/5_4_eco_line_ends.txt)" = "$$before" ]; then break; fi; \
	  if [ $$pass -eq $(ECO_LINE_END_PASSES) ]; then \
	    $(MAKE) --no-print-directory eco-apply ECO_APPLY_STEM=5_4_eco_apply_last; \
	  fi; \
	done

eco-apply:
	$(ORFS) run RUN_SCRIPT=$(abspath flow/respin_apply_wires.py) RUN_LOG_NAME_STEM=$(ECO_APPLY_STEM) \
	  APPLY_DB=$(abspath $(RESULTS))/5_4_eco_connected.odb APPLY_DEF=$(abspath $(RESULTS))/5_4_eco_routed.def \
	  APPLY_NETS=$(abspath $(REPORTS))/5_4_eco_nets.txt APPLY_OUT=$(abspath $(RESULTS))/5_4_eco.odb \
	  APPLY_CHECK=$(abspath $(RESULTS))/5_4_eco.def APPLY_KEEP= APPLY_TECH_LEF=$(ECO_TECH_LEF) \
	  APPLY_PATCHES=$(abspath $(REPORTS))/5_4_eco_line_ends.txt

# No other net's wire or via may come closer to a clock trunk shape than the
# trunk's rule allows (scripts/trunk_spacing.py). The held sessions keep
# that spacing only through the blockages of def_wiring.py hold, and the
# line ends lengthened after them are not measured against it, so the check
# runs on the ECO's database and on the respin's final one.
TRUNK_RULE ?= CLOCK_TRUNK

.PHONY: eco-trunk eco-trunk-neighbours eco-router-nets trunk-spacing
# Nets of the routed database closer to a trunk shape than the rule, which
# the ECO routes again. The check's status 1 (shapes found) is expected
# here; any other failure stops the stage. A supply shape cannot be routed
# again, so its trunk net is, with a blockage over the supply shape grown by
# the rule's extra spacing (run 042 found two VDD via pads 35.8 nm from a
# trunk on M3, where the router keeps the rule along wires but not always at
# corners).
eco-trunk-neighbours:
	@mkdir -p $(REPORTS)
	openroad -no_init -exit -threads 1 -python scripts/trunk_spacing.py $(RESULTS)/5_3_fillcell.odb $(TRUNK_RULE) \
	  > $(REPORTS)/5_4_eco_trunk_before.rpt 2>&1; status=$$?; \
	  tail -1 $(REPORTS)/5_4_eco_trunk_before.rpt; \
	  if [ $$status -gt 1 ]; then exit $$status; fi
	awk '$$2 == "trunk" {print ($$5 ~ /^(VDD|VSS)$$/) ? $$3 : $$5}' $(REPORTS)/5_4_eco_trunk_before.rpt \
	  | sort -u > $(REPORTS)/5_4_eco_trunk_nets.txt
	awk '$$2 == "trunk" && $$5 ~ /^(VDD|VSS)$$/ && $$15 == "dbu" {print $$3, $$1, $$16, $$17, $$18, $$19}' \
	  $(REPORTS)/5_4_eco_trunk_before.rpt > $(REPORTS)/5_4_eco_trunk_guards.txt
	@echo "trunk neighbours to route again: $$(wc -l < $(REPORTS)/5_4_eco_trunk_nets.txt)," \
	  "supply shapes guarded: $$(wc -l < $(REPORTS)/5_4_eco_trunk_guards.txt)"

# The nets of the markers that detailed routing left (5_route_drc.rpt), which
# the ECO routes again. The report keeps the database's escaped names.
eco-router-nets:
	@test -f $(REPORTS)/5_route_drc.rpt || { echo "eco-router-nets: no $(REPORTS)/5_route_drc.rpt"; exit 1; }
	grep -o 'net:[^ ]*' $(REPORTS)/5_route_drc.rpt | sed -e 's/^net://' | sort -u \
	  > $(REPORTS)/5_4_eco_router_nets.txt
	@echo "nets at the router's markers: $$(wc -l < $(REPORTS)/5_4_eco_router_nets.txt)"

eco-trunk:
	$(MAKE) --no-print-directory trunk-spacing TRUNK_DB=$(RESULTS)/5_4_eco.odb TRUNK_REPORT=$(REPORTS)/5_4_eco_trunk_spacing.rpt

trunk-spacing:
	@test -n "$(TRUNK_DB)" && test -n "$(TRUNK_REPORT)" || { echo "trunk-spacing: TRUNK_DB and TRUNK_REPORT not set"; exit 1; }
	openroad -no_init -exit -threads 1 -python scripts/trunk_spacing.py $(TRUNK_DB) $(TRUNK_RULE) > $(TRUNK_REPORT) 2>&1; \
	  status=$$?; grep -m 20 " trunk " $(TRUNK_REPORT); tail -1 $(TRUNK_REPORT); exit $$status

# The final report writes the netlist, DEF and SPEF; the GDS is streamed from
# its DEF.
$(STAMPS)/finish.done: $(STAMPS)/finish.hash $(STAMPS)/eco.done
	$(ORFS) do-finish
	$(ORFS) do-gds
	cp $< $@

synth: $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
place: $(STAMPS)/place.done reports
cts: $(STAMPS)/cts.done
route: $(STAMPS)/route.done
eco: $(STAMPS)/eco.done
finish: $(STAMPS)/finish.done

FORCE:

# REPORTS
reports: $(STAMPS)/place.done
	$(ORFS) run RUN_SCRIPT=$(abspath flow/place_report.tcl) RUN_LOG_NAME_STEM=3_7_place_report

# The layout picture, generated by flow/place_image.* from the database of
# IMAGE_STAGE (the README's is 5_1_grt)
IMAGE_STAGE ?= 3_place

image:
	IMAGE_DB=$(abspath $(RESULTS))/$(IMAGE_STAGE).odb IMAGE_BOXES=$(abspath $(REPORTS))/placed_boxes.txt \
	  openroad -no_init -exit flow/place_image.tcl
	IMAGE_BOXES=$(abspath $(REPORTS))/placed_boxes.txt IMAGE_FILE=doc/img/placed.png \
	  $${PYTHON_EXE:-python3} flow/place_image.py

# The picture of the planned clk tree, by scripts/clock_image.*
CLOCK_IMAGE_DB ?= $(RESULTS)/6_final.odb
CLOCK_IMAGE_FILE ?= doc/img/clock_tree.png

clock-image:
	mkdir -p $(REPORTS)
	CLOCK_IMAGE_DB=$(abspath $(CLOCK_IMAGE_DB)) CLOCK_IMAGE_BOXES=$(abspath $(REPORTS))/clock_boxes.txt \
	  openroad -no_init -exit scripts/clock_image.tcl
	CLOCK_IMAGE_BOXES=$(abspath $(REPORTS))/clock_boxes.txt CLOCK_IMAGE_FILE=$(CLOCK_IMAGE_FILE) \
	  $${PYTHON_EXE:-python3} scripts/clock_image.py

# SCAN SHIFT
# The placed netlist in Icarus with the kit's cell models, shifting every chain.
.PHONY: scan-shift
scan-shift: $(STAMPS)/place.done
	FLOW_HOME=$(FLOW_HOME) SCAN_DB=$(abspath $(RESULTS))/3_place.odb \
	  SCAN_STITCH_LOG=$(abspath $(WORK))/logs/asap7/cclm_sync/base/3_3_place_gp.log \
	  SCAN_OUT=$(abspath build/scan_shift) scripts/scan_shift.sh

check-floorplan:
	$(ORFS) run RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_DB=$(abspath $(or $(CHECK_DB),$(RESULTS)/3_place.odb))

# CI
# Synthesis, floorplan and global placement in a work folder of their own, the
# flow's own checks on the placed database, then the early sign-off run.
CI_WORK = build/ci-flow
CI_DB   = $(CI_WORK)/results/asap7/cclm_sync/base/3_3_place_gp.odb

ci-flow:
	$(MAKE) --no-print-directory WORK=$(CI_WORK) floorplan
	$(MAKE) --no-print-directory WORK=$(CI_WORK) ci-global-place
	$(MAKE) --no-print-directory -j3 WORK=$(CI_WORK) ci-checks CHECK_DB=$(abspath $(CI_DB)) CHECK_STAGE=global
	signoff run signoff/cclm_sync.toml --early $(CI_DB) --out $(CI_WORK)/signoff-early

.PHONY: ci-global-place ci-checks
ci-global-place:
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Each mode is checked in a session of its own, beside the floorplan check.
ci-checks: ci-check-func ci-check-shift check-floorplan

ci-check-%:
	$(ORFS) run RUN_SCRIPT=$(abspath flow/ci_checks.tcl) RUN_LOG_NAME_STEM=ci_checks_$* \
	  CHECK_DB=$(CHECK_DB) CHECK_SDC=$(abspath constraints)/$*.sdc CLK_PERIOD_PS=$(GRADE_PERIOD) \
	  FLOW_SDC=$(dir $(CHECK_DB))2_floorplan.sdc

# TEST COMMAND
# The model's unit tests, the luma-order assertion check, the four-state run,
# then signoff on the lock, design, bench, coverage and mutants beside the flow
# through global placement. The goals check is left to make signoff, because
# two of its goals (die area and aspect) need the final layout, and without
# one it stops with an error.
CI_STEPS = 5

ci:
	python3 -m unittest discover -s model
	scripts/check_order_assertion.sh
	scripts/four_state.sh
	$(MAKE) --no-print-directory -j2 ci-bench ci-flow
	@echo "ci: $(CI_STEPS) passed, 0 failed"

ci-bench:
	signoff run signoff/cclm_sync.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci -j 6

# SIGN-OFF
# Builds whatever is missing or out of date, by content, so a clean checkout
# rebuilds everything to GDS. Then the signoff command and the project's own
# checks on the final database, each with its log in build/signoff/own.
FINAL_DB = $(RESULTS)/6_final.odb
OWN      = build/signoff/own
OWN_CHECKS = own-scan-shift own-four-state own-floorplan own-spare-cells

# One layout is signed off at two speed grades: the 1.1 GHz part (cclm_sync,
# 909 ps) and the 1.2 GHz grade (cclm_sync_1200, 833 ps), each revision's
# pair of configurations reading the same databases. -k lets every step run
# whatever failed before it, so the verdicts at the end cover both revisions
# at both grades.
BASE_CONFIGS   = cclm_sync cclm_sync_1200
RESPIN_CONFIGS = cclm_sync_respin cclm_sync_1200_respin

.PHONY: signoff signoff-command signoff-verdicts worst-paths own-checks $(OWN_CHECKS)
# The parts run side by side, SIGNOFF_JOBS at a time, the respin first since
# it takes longest (run 045: about 75 minutes of routing rounds and checks
# before its two sign-offs); the worst paths read all four configurations
# once they have ended. Each sign-off run keeps its own folder, and
# --record writes runs/signoff.csv under a lock.
SIGNOFF_JOBS ?= 3

signoff: finish
	$(MAKE) --no-print-directory -k -j$(SIGNOFF_JOBS) signoff-respin signoff-command own-checks clock-skew scan-enable; \
	  status=$$?; $(MAKE) --no-print-directory worst-paths || status=1; \
	  $(MAKE) --no-print-directory signoff-verdicts; exit $$status

signoff-command: $(addprefix signoff-config-,$(BASE_CONFIGS))

# SIGNOFF_ARGS=--record writes the run's rows into runs/signoff.csv.
SIGNOFF_ARGS ?=

signoff-config-%:
	signoff run signoff/$*.toml --out build/signoff/$* -j 8 $(SIGNOFF_ARGS)

signoff-verdicts:
	@for name in $(BASE_CONFIGS) $(RESPIN_CONFIGS); do \
	  python3 -c 'import json, sys; print(sys.argv[2] + ": " + json.load(open(sys.argv[1]))["verdict"])' \
	    build/signoff/$$name/report.json $$name 2>/dev/null || echo "$$name: no sign-off report"; \
	done
	@echo "xor below V1: $$(tail -1 build/respin/xor_below_v1.rpt 2>/dev/null || echo no report)"

# The worst setup path at SS and hold path at FF of each mode of the four
# configurations, excerpts of the sign-off's own path reports
# (scripts/worst_paths.py), which fails where a report is missing or does not
# give the slack that the sign-off's summary gives.
worst-paths:
	python3 scripts/worst_paths.py --out build/signoff/worst_paths.txt \
	  $(addprefix build/signoff/,$(BASE_CONFIGS) $(RESPIN_CONFIGS)) > build/signoff/worst_paths.log 2>&1 \
	  || { tail -3 build/signoff/worst_paths.log; exit 1; }
	@grep -E "^(cclm_sync|[a-z]+, (setup|hold) at)" build/signoff/worst_paths.txt

own-checks: $(OWN_CHECKS)
	@echo "own checks: $(OWN_CHECKS) passed"

own-scan-shift:
	@mkdir -p $(OWN)
	FLOW_HOME=$(FLOW_HOME) SCAN_DB=$(abspath $(FINAL_DB)) \
	  SCAN_STITCH_LOG="$(addprefix $(abspath $(WORK))/logs/asap7/cclm_sync/base/,3_3_place_gp.log 4_1_cts.log)" \
	  SCAN_OUT=$(abspath $(OWN))/scan_shift scripts/scan_shift.sh > $(OWN)/scan_shift.log 2>&1 \
	  || { tail -5 $(OWN)/scan_shift.log; exit 1; }
	@tail -1 $(OWN)/scan_shift.log

own-four-state:
	@mkdir -p $(OWN)
	BUILD_DIR=$(abspath $(OWN))/four_state scripts/four_state.sh > $(OWN)/four_state.log 2>&1 \
	  || { tail -5 $(OWN)/four_state.log; exit 1; }
	@tail -1 $(OWN)/four_state.log

own-floorplan:
	@mkdir -p $(OWN)
	$(MAKE) --no-print-directory check-floorplan CHECK_DB=$(abspath $(FINAL_DB)) > $(OWN)/floorplan.log 2>&1 \
	  || { tail -20 $(OWN)/floorplan.log; exit 1; }
	@grep -E "^utilization|CHECK" $(OWN)/floorplan.log

own-spare-cells:
	@mkdir -p $(OWN)
	CHECK_DB=$(abspath $(FINAL_DB)) SPARE_MAP=$(abspath $(OWN))/spare_cells.csv \
	  openroad -no_init -exit -threads 1 scripts/spare_cells.tcl > $(OWN)/spare_cells.log 2>&1 \
	  || { tail -10 $(OWN)/spare_cells.log; exit 1; }
	@grep -E "^spare cells|CHECK" $(OWN)/spare_cells.log

# SPEED GRADES
# Every measurement that reads constraints/func.sdc names the clk period in
# ps on its command line. The flow's environment always carries the period
# that it builds for (flow/config.mk), so a session that named none would
# take that grade without saying so. GRADE_PERIOD is the 1.2 GHz grade that
# the flow builds for, GRADE_PERIODS both grades.
GRADE_PERIOD  = 833
GRADE_PERIODS = 909 833

# CLOCK MEASUREMENT
# Insertion delay and skew of each clock for the README, at SS, TT and FF in
# a session each, on the final database with its extracted parasitics.
# Shift mode clocks from the same two ports, so the func constraints serve
# for both, read at the grade that the flow builds for. ASAP7 has one
# extraction rule set, so the final SPEF serves every corner.
# CLOCK_PARASITICS=placement estimates the wires instead, for a database that
# is not routed yet, and CLOCK_PARASITICS=global_routing estimates them from
# a globally routed database's guides.
# Each session also gives the slowest clock edge by class of clock pin
# (flops, clock gates, memory clock pins, spare flops). The TT session fails
# when a class is slower than CLOCK_EDGE_LIMIT (ps), since the sign-off's
# clock slew item counts the flops alone.
CLOCK_DB         = $(FINAL_DB)
CLOCK_PARASITICS = $(RESULTS)/6_final.spef
CLOCK_OUT        = build/clock_skew
CLOCK_EDGE_LIMIT = 60

.PHONY: clock-skew
clock-skew: clock-skew-slow clock-skew-typical clock-skew-fast
	cat $(CLOCK_OUT)/slow.rpt $(CLOCK_OUT)/typical.rpt $(CLOCK_OUT)/fast.rpt > $(CLOCK_OUT)/clock_skew.rpt
	@echo "clock skew: $(CLOCK_OUT)/clock_skew.rpt"

clock-skew-%:
	@mkdir -p $(CLOCK_OUT)
	rm -f $(CLOCK_OUT)/$*.rpt
	$(ORFS) run RUN_SCRIPT=$(abspath scripts/clock_skew.tcl) RUN_LOG_NAME_STEM=clock_skew_$* CORNERS=$* \
	  CLOCK_DB=$(abspath $(CLOCK_DB)) CLOCK_SDC=$(abspath constraints/func.sdc) CLK_PERIOD_PS=$(GRADE_PERIOD) \
	  CLOCK_PARASITICS=$(if $(filter placement global_routing,$(CLOCK_PARASITICS)),$(CLOCK_PARASITICS),$(abspath $(CLOCK_PARASITICS))) \
	  CLOCK_REPORT=$(abspath $(CLOCK_OUT))/$*.rpt CLOCK_EDGE_LIMIT=$(CLOCK_EDGE_LIMIT)
	sed -i '1a constraints read with clk at $(GRADE_PERIOD) ps (CLK_PERIOD_PS), the 1.2 GHz grade' $(CLOCK_OUT)/$*.rpt

# SCAN ENABLE
# The paths from scan_en to every SE pin of a scan flop or a clock gate in
# shift mode, setup at SS and hold at FF, one corner a session on the final
# database with its SPEF: how many SE pins a timed path reaches and the worst
# slack, in build/scan_enable/scan_enable.rpt. A measurement for the
# documents; it fails when an SE pin has no timed path from scan_en.
SCAN_DB          = $(FINAL_DB)
SCAN_PARASITICS  = $(RESULTS)/6_final.spef
SCAN_OUT         = build/scan_enable

.PHONY: scan-enable
scan-enable: scan-enable-slow scan-enable-fast
	cat $(SCAN_OUT)/slow.rpt $(SCAN_OUT)/fast.rpt > $(SCAN_OUT)/scan_enable.rpt
	@cat $(SCAN_OUT)/scan_enable.rpt

scan-enable-%:
	@mkdir -p $(SCAN_OUT)
	$(ORFS) run RUN_SCRIPT=$(abspath scripts/scan_enable.tcl) RUN_LOG_NAME_STEM=scan_enable_$* CORNERS=$* NUM_CORES=4 \
	  SCAN_DB=$(abspath $(SCAN_DB)) SCAN_SDC=$(abspath constraints/shift.sdc) \
	  SCAN_PARASITICS=$(if $(filter placement,$(SCAN_PARASITICS)),placement,$(abspath $(SCAN_PARASITICS))) \
	  SCAN_REPORT=$(abspath $(SCAN_OUT))/$*.rpt

# HOLD BUFFERS
# Where the hold buffers come from (scripts/hold_buffers.tcl): each buffer of
# the clock-tree and final databases by the pin that it protects, the
# endpoints short of the margin on the clock-tree database with its hold
# buffers taken out (a session for each corner and mode), and the buffers
# that hold repair adds there at 0, 5, 9 and 14 ps of margin, with both corners
# loaded as in the flow. scripts/hold_table.py sums them up. A measurement,
# not a sign-off check, with the constraints at the grade that the flow
# builds for.
HOLD_CTS_DB   = $(RESULTS)/4_cts.odb
HOLD_FINAL_DB = $(RESULTS)/6_final.odb
HOLD_OUT      = build/hold_buffers
HOLD_MARGINS  = 0 5 9 14
HOLD_RUN      = $(ORFS) run RUN_SCRIPT=$(abspath scripts/hold_buffers.tcl) NUM_CORES=4 \
                HOLD_PERIOD_PS=$(GRADE_PERIOD) CLK_PERIOD_PS=$(GRADE_PERIOD)

.PHONY: hold-buffers
hold-buffers: $(addprefix hold-endpoints-,slow-func fast-func slow-shift fast-shift) \
              $(addprefix hold-repair-,$(HOLD_MARGINS)) hold-trace-cts hold-trace-final \
              $(addprefix hold-loss-,cts-slow cts-fast final-slow final-fast)
	{ echo "Constraints read with clk at $(GRADE_PERIOD) ps (CLK_PERIOD_PS), the 1.2 GHz grade"; echo; \
	  python3 scripts/hold_table.py $(HOLD_OUT) $(HOLD_MARGINS); } > $(HOLD_OUT)/hold_table.rst
	@cat $(HOLD_OUT)/hold_table.rst

$(HOLD_OUT)/stripped.odb: $(HOLD_CTS_DB)
	@mkdir -p $(HOLD_OUT)
	$(HOLD_RUN) RUN_LOG_NAME_STEM=hold_strip HOLD_TASK=strip CORNERS=slow \
	  HOLD_DB=$(abspath $(HOLD_CTS_DB)) HOLD_OUT=$(abspath $(HOLD_OUT))/stripped.odb

hold-endpoints-%: $(HOLD_OUT)/stripped.odb
	corner=$$(echo $* | cut -d- -f1); mode=$$(echo $* | cut -d- -f2); \
	  $(HOLD_RUN) RUN_LOG_NAME_STEM=hold_endpoints_$* HOLD_TASK=endpoints CORNERS=$$corner HOLD_MARGIN=14 \
	    HOLD_DB=$(abspath $(HOLD_OUT))/stripped.odb HOLD_SDC=$(CURDIR)/constraints/$$mode.sdc \
	    HOLD_OUT=$(abspath $(HOLD_OUT))/endpoints_$*.csv

hold-repair-%: $(HOLD_OUT)/stripped.odb
	$(HOLD_RUN) RUN_LOG_NAME_STEM=hold_repair_$* HOLD_TASK=repair CORNERS='slow fast' HOLD_MARGIN=$* \
	  HOLD_DB=$(abspath $(HOLD_OUT))/stripped.odb HOLD_SDC=$(CURDIR)/constraints/flow.sdc \
	  HOLD_OUT=$(abspath $(HOLD_OUT))/repair_$*.csv

# Hold slack of every endpoint within 40 ps of a miss, on the clock-tree
# database with placement estimates and on the final one with its extracted
# parasitics, so that the hold lost to routing shows endpoint by endpoint.
hold-loss-%:
	@mkdir -p $(HOLD_OUT)
	stage=$$(echo $* | cut -d- -f1); corner=$$(echo $* | cut -d- -f2); \
	  if [ $$stage = cts ]; then db=$(abspath $(HOLD_CTS_DB)); rc=placement; \
	  else db=$(abspath $(HOLD_FINAL_DB)); rc=$(abspath $(basename $(HOLD_FINAL_DB)).spef); fi; \
	  $(HOLD_RUN) RUN_LOG_NAME_STEM=hold_loss_$* HOLD_TASK=endpoints CORNERS=$$corner HOLD_MARGIN=40 \
	    HOLD_DB=$$db HOLD_PARASITICS=$$rc HOLD_SDC=$(CURDIR)/constraints/func.sdc \
	    HOLD_OUT=$(abspath $(HOLD_OUT))/loss_$*.csv

hold-trace-cts:
	@mkdir -p $(HOLD_OUT)
	$(HOLD_RUN) RUN_LOG_NAME_STEM=hold_trace_cts HOLD_TASK=trace CORNERS=slow \
	  HOLD_DB=$(abspath $(HOLD_CTS_DB)) HOLD_SDC=$(CURDIR)/constraints/flow.sdc HOLD_OUT=$(abspath $(HOLD_OUT))/trace_cts.csv

hold-trace-final:
	@mkdir -p $(HOLD_OUT)
	$(HOLD_RUN) RUN_LOG_NAME_STEM=hold_trace_final HOLD_TASK=trace CORNERS=slow \
	  HOLD_DB=$(abspath $(HOLD_FINAL_DB)) HOLD_SDC=$(CURDIR)/constraints/flow.sdc HOLD_OUT=$(abspath $(HOLD_OUT))/trace_final.csv

# GRANT LOOP
# The worst setup and hold slack of the scoreboard's grant loop, which
# respin change (a) changes, on the final database of each revision, at each
# grade's clk period, at SS and at FF in a session each
# (scripts/grant_loop.tcl). The loop must keep GRANT_SETUP_BAR of setup at SS
# for change (a), judged at the faster grade's period (GRANT_BAR_PERIOD);
# the other figures are measurements for the README, not sign-off checks.
GRANT_OUT        = build/grant_loop
GRANT_SETUP_BAR  = 100
GRANT_BAR_PERIOD = 833
GRANT_cclm_sync        = $(RESULTS)/6_final
GRANT_cclm_sync_respin = $(WORK)/results/asap7/cclm_sync/respin/6_final
GRANT_SDC_cclm_sync        = constraints/func.sdc
GRANT_SDC_cclm_sync_respin = constraints/func.sdc eco/respin_crossings.sdc
GRANT_RUNS = $(foreach revision,cclm_sync cclm_sync_respin,$(foreach period,$(GRADE_PERIODS),$(revision)-$(period)-slow $(revision)-$(period)-fast))
GRANT_REVISION = $(word 1,$(subst -, ,$*))
GRANT_PERIOD   = $(word 2,$(subst -, ,$*))
GRANT_CORNER   = $(word 3,$(subst -, ,$*))

.PHONY: grant-loop
grant-loop: $(addprefix grant-loop-,$(GRANT_RUNS))
	cat $(addprefix $(GRANT_OUT)/,$(addsuffix .rpt,$(GRANT_RUNS))) > $(GRANT_OUT)/grant_loop.rpt
	@grep "^GRANT LOOP" $(GRANT_OUT)/grant_loop.rpt
	@echo "grant loop: $(GRANT_OUT)/grant_loop.rpt"

grant-loop-%:
	@test -n "$(GRANT_$(GRANT_REVISION))" -a -n "$(filter $(GRANT_PERIOD),$(GRADE_PERIODS))" -a -n "$(filter $(GRANT_CORNER),slow fast)" \
	  || { echo "grant-loop: $* is not REVISION-PERIOD-CORNER of a revision, a grade ($(GRADE_PERIODS)) and slow or fast"; exit 1; }
	@mkdir -p $(GRANT_OUT)
	rm -f $(GRANT_OUT)/$*.rpt
	stem=$$(realpath -m $(GRANT_$(GRANT_REVISION))); \
	  $(ORFS) run RUN_SCRIPT=$(abspath scripts/grant_loop.tcl) RUN_LOG_NAME_STEM=grant_loop_$* CORNERS=$(GRANT_CORNER) NUM_CORES=2 \
	    GRANT_DB=$$stem.odb GRANT_PARASITICS=$$stem.spef GRANT_PERIOD_PS=$(GRANT_PERIOD) CLK_PERIOD_PS=$(GRANT_PERIOD) \
	    GRANT_SETUP_BAR=$(if $(and $(filter $(GRANT_BAR_PERIOD),$(GRANT_PERIOD)),$(filter slow,$(GRANT_CORNER))),$(GRANT_SETUP_BAR)) \
	    GRANT_SDC="$(foreach file,$(GRANT_SDC_$(GRANT_REVISION)),$(CURDIR)/$(file))" GRANT_REPORT=$(abspath $(GRANT_OUT))/$*.rpt

# RESPIN
# The dry run of the two respin changes on a base database (RESPIN_DB): the
# gates each change needs, the spares it would take and the nets it joins. It
# reads the database and writes nothing beside it.
RESPIN_DB ?= $(RESULTS)/5_route.odb

# A gate of the change file can take the spare that a variable of the
# respin's sign-off configuration names (held_flop, the hclk flop of change
# (b)), so that the respin and its sign-off read one name. The dry run gets
# the configuration's [vars] as NAME=VALUE words.
RESPIN_CONFIG    = signoff/cclm_sync_respin.toml
RESPIN_VARS     := $(shell python3 -c 'import sys, tomllib; print(" ".join(f"{key}={value}" for key, value in tomllib.load(open(sys.argv[1], "rb")).get("vars", {}).items()))' $(RESPIN_CONFIG))

.PHONY: respin-dry-run
respin-dry-run:
	@test -f $(RESPIN_DB) || { echo "respin-dry-run: no database $(RESPIN_DB)"; exit 1; }
	@mkdir -p build/respin
	RESPIN_DB=$(abspath $(RESPIN_DB)) RESPIN_CHANGES=$(abspath eco/respin_changes.tcl) RESPIN_VARS='$(RESPIN_VARS)' \
	  openroad -no_init -exit -threads 1 flow/respin_dry_run.tcl > build/respin/dry_run.log 2>&1; \
	  status=$$?; grep -v -e '^OpenROAD' -e '^Features' -e '^This program' -e '^Components' build/respin/dry_run.log; exit $$status

# The respin itself, on the base's final database in RESPIN_BASE: the spares
# and pins of the dry run's plan reconnected, the touched nets routed again,
# then the flow's final report and GDS on the result, which is the fill stage
# of the flow variant respin. RESPIN_SKIP_ROUTE=1 stops before detailed
# routing, for a base that is not routed yet (RESPIN_STAGE=5_1_grt).
# The touched nets are routed in rounds (at most RESPIN_GUARD_ROUNDS), every
# other net held as special wiring. After each round, scripts/v1_guard.py
# blocks or keeps the V1 that would change M1; the rounds end when it blocks
# nothing new. The router does not judge corner spacing against special
# wiring, so its own checker, with all nets regular again
# (flow/respin_drc.tcl), lists its markers on the touched nets after the last
# round; at each corner-spacing marker between a touched line end and a held
# one, scripts/line_ends.py lengthens the touched end past the held corner,
# and the checker runs again (at most RESPIN_LINE_END_PASSES times, until it
# leaves no marker that the script can take).
# With RESPIN_DRC_BLOCK=1 the checker also runs after each round and puts a
# blockage at each marker for the next one, which the trials of run 029
# did not bring to an end (the blockages closed the access of pins in the
# spare group of change (b)), so it is off by default.
RESPIN_BASE       ?= $(RESULTS)
RESPIN_STAGE      ?= 6_final
RESPIN_CHANGES    ?= eco/respin_changes.tcl
RESPIN_SKIP_ROUTE ?= 0
RESPIN_CORES      ?= 12
RESPIN_FLOW        = $(WORK)/results/asap7/cclm_sync/respin
RESPIN_TECH_LEF    = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
RESPIN_GUARD_ROUNDS ?= 6
RESPIN_DRC_BLOCK   ?= 0
RESPIN_LINE_END_PASSES ?= 3
RESPIN_ORFS        = $(ORFS) FLOW_VARIANT=respin NUM_CORES=$(RESPIN_CORES)
RESPIN_OUT         = $(RESPIN_FLOW)/$(if $(filter 1,$(RESPIN_SKIP_ROUTE)),respin_connected,6_1_fill).odb

.PHONY: respin respin-check respin-spare-cells
respin:
	@test -f $(RESPIN_BASE)/$(RESPIN_STAGE).odb || { echo "respin: no database $(RESPIN_BASE)/$(RESPIN_STAGE).odb"; exit 1; }
	rm -rf $(RESPIN_FLOW) build/respin/results
	mkdir -p build/respin/results
	$(RESPIN_ORFS) run RUN_SCRIPT=$(abspath flow/respin.tcl) RUN_LOG_NAME_STEM=6_0_respin \
	  RESPIN_DB=$(abspath $(RESPIN_BASE)/$(RESPIN_STAGE).odb) RESPIN_SDC=$(abspath $(RESPIN_BASE)/$(RESPIN_STAGE).sdc) \
	  RESPIN_CHANGES=$(abspath $(RESPIN_CHANGES)) RESPIN_SKIP_ROUTE=$(RESPIN_SKIP_ROUTE) RESPIN_VARS='$(RESPIN_VARS)'
ifneq ($(RESPIN_SKIP_ROUTE),1)
	python3 scripts/def_wiring.py hold $(RESPIN_FLOW)/respin_connected.def $(RESPIN_REPORTS)/respin_nets.txt \
	  $(RESPIN_FLOW)/respin_held.def $(RESPIN_TECH_LEF)
	rm -f $(RESPIN_REPORTS)/respin_v1_blocks.txt $(RESPIN_REPORTS)/respin_v1_guard.rpt $(RESPIN_REPORTS)/respin_drc_rects.txt \
	  $(RESPIN_REPORTS)/respin_line_ends.txt $(RESPIN_REPORTS)/respin_line_ends.txt.cut
	touch $(RESPIN_REPORTS)/respin_v1_blocks.txt $(RESPIN_REPORTS)/respin_drc_rects.txt $(RESPIN_REPORTS)/respin_line_ends.txt
	set -e; for round in $(shell seq 1 $(RESPIN_GUARD_ROUNDS)); do \
	  held=$(abspath $(RESPIN_FLOW))/respin_held.def; \
	  if [ -s $(RESPIN_REPORTS)/respin_v1_blocks.txt ] || [ -s $(RESPIN_REPORTS)/respin_drc_rects.txt ]; then \
	    held=$(abspath $(RESPIN_FLOW))/respin_held_blocked.def; \
	    python3 scripts/def_wiring.py block $(RESPIN_FLOW)/respin_held.def $(RESPIN_REPORTS)/respin_v1_blocks.txt \
	      $$held $(RESPIN_TECH_LEF) $(RESPIN_REPORTS)/respin_drc_rects.txt; \
	  fi; \
	  if ! $(RESPIN_ORFS) run RUN_SCRIPT=$(abspath flow/respin_route_held.tcl) RUN_LOG_NAME_STEM=6_0_respin_route_$$round \
	    HELD_DEF=$$held HELD_ROUTED_DEF=$(abspath $(RESPIN_FLOW))/respin_routed_$$round.def \
	    HELD_DRC=$(abspath $(RESPIN_REPORTS))/respin_drc_$$round.rpt \
	    HELD_RULES=$(abspath $(RESPIN_FLOW))/respin_held_rules.txt; then \
	    echo "respin: routing round $$round failed; the last routed round stands"; \
	    echo "round $$round: routing failed" >> $(RESPIN_REPORTS)/respin_v1_guard.rpt; break; \
	  fi; \
	  cp $(RESPIN_FLOW)/respin_routed_$$round.def $(RESPIN_FLOW)/respin_routed.def; \
	  echo "round $$round" >> $(RESPIN_REPORTS)/respin_v1_guard.rpt; \
	  grep "^respin: .* violations left" $(RESPIN_LOGS)/6_0_respin_route_$$round.log >> $(RESPIN_REPORTS)/respin_v1_guard.rpt; \
	  status=0; python3 scripts/v1_guard.py $(RESPIN_BASE)/$(RESPIN_STAGE).gds $(RESPIN_BASE)/$(RESPIN_STAGE).def \
	    $(RESPIN_FLOW)/respin_routed.def $(RESPIN_REPORTS)/respin_nets.txt $(RESPIN_REPORTS)/respin_v1_blocks.txt \
	    $(RESPIN_TECH_LEF) >> $(RESPIN_REPORTS)/respin_v1_guard.rpt || status=$$?; \
	  tail -4 $(RESPIN_REPORTS)/respin_v1_guard.rpt; \
	  if [ $$status -ne 0 ] && [ $$status -ne 3 ] && [ $$status -ne 4 ]; then echo "respin: v1_guard failed"; exit 1; fi; \
	  markers=0; \
	  if [ "$(RESPIN_DRC_BLOCK)" = 1 ]; then \
	    $(MAKE) --no-print-directory respin-apply RESPIN_APPLY_OUT=$(abspath $(RESPIN_FLOW))/respin_round.odb \
	      RESPIN_APPLY_STEM=6_0_respin_apply_$$round; \
	    before=$$(wc -l < $(RESPIN_REPORTS)/respin_drc_rects.txt); \
	    $(MAKE) --no-print-directory respin-drc RESPIN_DRC_DB=$(abspath $(RESPIN_FLOW))/respin_round.odb RESPIN_DRC_STEM=$$round; \
	    markers=$$(( $$(wc -l < $(RESPIN_REPORTS)/respin_drc_rects.txt) - before )); \
	  fi; \
	  if { [ $$status -eq 0 ] || [ $$status -eq 4 ]; } && [ $$markers -eq 0 ]; then break; fi; \
	  if [ $$round -eq $(RESPIN_GUARD_ROUNDS) ]; then \
	    echo "respin: V1 blocks or checker markers still new after $$round rounds; the XOR below V1 and the sign-off judge"; fi; \
	done
	set -e; for pass in $(shell seq 1 $(RESPIN_LINE_END_PASSES)); do \
	  $(MAKE) --no-print-directory respin-apply RESPIN_APPLY_OUT=$(abspath $(RESPIN_FLOW))/6_1_fill.odb \
	    RESPIN_APPLY_STEM=6_0_respin_apply_end_$$pass; \
	  $(MAKE) --no-print-directory respin-drc RESPIN_DRC_DB=$(abspath $(RESPIN_FLOW))/6_1_fill.odb RESPIN_DRC_STEM=end_$$pass; \
	  before=$$(cksum < $(RESPIN_REPORTS)/respin_line_ends.txt); \
	  python3 scripts/line_ends.py $(RESPIN_FLOW)/respin_routed.def $(RESPIN_REPORTS)/respin_nets.txt $(RESPIN_TECH_LEF) \
	    $(RESPIN_REPORTS)/respin_line_ends.txt $(RESPIN_REPORTS)/respin_check_end_$$pass-*.rpt \
	    > $(RESPIN_REPORTS)/respin_line_ends_$$pass.log; \
	  cat $(RESPIN_REPORTS)/respin_line_ends_$$pass.log >> $(RESPIN_REPORTS)/respin_v1_guard.rpt; \
	  tail -1 $(RESPIN_REPORTS)/respin_v1_guard.rpt; \
	  if [ "$$(cksum < $(RESPIN_REPORTS)/respin_line_ends.txt)" = "$$before" ]; then break; fi; \
	  if [ $$pass -eq $(RESPIN_LINE_END_PASSES) ]; then \
	    $(MAKE) --no-print-directory respin-apply RESPIN_APPLY_OUT=$(abspath $(RESPIN_FLOW))/6_1_fill.odb \
	      RESPIN_APPLY_STEM=6_0_respin_apply_end_last; \
	  fi; \
	done
	cp $(RESPIN_BASE)/$(RESPIN_STAGE).sdc $(RESPIN_FLOW)/6_1_fill.sdc
endif
	$(MAKE) --no-print-directory respin-check RESPIN_RESULT=$(RESPIN_OUT) RESPIN_ROUTED=$(if $(filter 1,$(RESPIN_SKIP_ROUTE)),0,1)
ifneq ($(RESPIN_SKIP_ROUTE),1)
	$(RESPIN_ORFS) do-6_report do-gds
	cp $(RESPIN_FLOW)/6_final.odb $(RESPIN_FLOW)/6_final.gds $(RESPIN_FLOW)/6_final.v build/respin/results/
	$(MAKE) --no-print-directory trunk-spacing TRUNK_DB=$(RESPIN_FLOW)/6_final.odb \
	  TRUNK_REPORT=$(RESPIN_REPORTS)/respin_trunk_spacing.rpt
endif
	$(MAKE) --no-print-directory respin-spare-cells \
	  RESPIN_RESULT=$(RESPIN_FLOW)/$(if $(filter 1,$(RESPIN_SKIP_ROUTE)),respin_connected,6_final).odb

# The routed DEF's wires of the touched nets, and the base V1 that the guard
# keeps, written into the connected database as RESPIN_APPLY_OUT
.PHONY: respin-apply
respin-apply:
	$(RESPIN_ORFS) run RUN_SCRIPT=$(abspath flow/respin_apply_wires.py) RUN_LOG_NAME_STEM=$(RESPIN_APPLY_STEM) \
	  APPLY_DB=$(abspath $(RESPIN_FLOW)/respin_connected.odb) APPLY_DEF=$(abspath $(RESPIN_FLOW)/respin_routed.def) \
	  APPLY_NETS=$(abspath $(RESPIN_REPORTS)/respin_nets.txt) APPLY_OUT=$(RESPIN_APPLY_OUT) \
	  APPLY_CHECK=$(basename $(RESPIN_APPLY_OUT)).def APPLY_KEEP=$(abspath $(RESPIN_REPORTS)/respin_v1_blocks.txt) \
	  APPLY_TECH_LEF=$(RESPIN_TECH_LEF) APPLY_PATCHES=$(abspath $(RESPIN_REPORTS)/respin_line_ends.txt)

# The router's checker around the touched nets of RESPIN_DRC_DB, with the
# wires of the routed DEF (flow/respin_drc.tcl): its markers on touched nets
# go into the guard's report, and their blockages into respin_drc_rects.txt,
# which the rounds after it use only with RESPIN_DRC_BLOCK=1.
.PHONY: respin-drc
respin-drc:
	python3 scripts/def_wiring.py boxes $(RESPIN_FLOW)/respin_routed.def $(RESPIN_REPORTS)/respin_nets.txt \
	  $(RESPIN_REPORTS)/respin_boxes.txt
	$(RESPIN_ORFS) run RUN_SCRIPT=$(abspath flow/respin_drc.tcl) RUN_LOG_NAME_STEM=6_0_respin_drc_$(RESPIN_DRC_STEM) \
	  DRC_DB=$(RESPIN_DRC_DB) DRC_NETS=$(abspath $(RESPIN_REPORTS))/respin_nets.txt \
	  DRC_BOXES=$(abspath $(RESPIN_REPORTS))/respin_boxes.txt \
	  DRC_REPORT=$(abspath $(RESPIN_REPORTS))/respin_check_$(RESPIN_DRC_STEM) \
	  DRC_RECTS=$(abspath $(RESPIN_REPORTS))/respin_drc_rects.txt
	@echo "check $(RESPIN_DRC_STEM)" >> $(RESPIN_REPORTS)/respin_v1_guard.rpt
	grep "^respin_drc:" $(RESPIN_LOGS)/6_0_respin_drc_$(RESPIN_DRC_STEM).log >> $(RESPIN_REPORTS)/respin_v1_guard.rpt
	@tail -1 $(RESPIN_REPORTS)/respin_v1_guard.rpt

# Every cell of the base keeps its master, place and orientation in
# RESPIN_RESULT, and with RESPIN_ROUTED=1 no net is left without wires.
RESPIN_ROUTED ?= 1

respin-check:
	@mkdir -p build/respin
	RESPIN_DB=$(abspath $(RESPIN_BASE)/$(RESPIN_STAGE).odb) RESPIN_RESULT=$(abspath $(RESPIN_RESULT)) RESPIN_ROUTED=$(RESPIN_ROUTED) \
	  openroad -no_init -exit -threads 1 flow/respin_check.tcl > build/respin/check.log 2>&1; \
	  status=$$?; grep -v -e '^OpenROAD' -e '^Features' -e '^This program' -e '^Components' build/respin/check.log; exit $$status

# The spare-cell map of the respin, with the spares that it takes
respin-spare-cells:
	CHECK_DB=$(abspath $(RESPIN_RESULT)) SPARE_MAP=$(abspath build/respin)/spare_cells.csv \
	  openroad -no_init -exit -threads 1 scripts/spare_cells.tcl > build/respin/spare_cells.log 2>&1 \
	  || { tail -10 build/respin/spare_cells.log; exit 1; }
	@grep -E "^spare cells|^spares taken|CHECK" build/respin/spare_cells.log

# HAND-OFF VIEWS
# Each revision is handed off from its final database into a folder of its
# own under build/handoff: GDS, abstract LEF, netlist, a timing view, the
# mean clock arrivals and a SPEF for SS and FF, the shift constraints and
# the func constraints of each speed grade (REVISION_func_909.sdc and
# REVISION_func_833.sdc, the period written out), the spare-cell map and a
# manifest. The timing views are written at the grade that the flow builds
# for and serve both. Every view comes from a session of its own, one corner
# or one mode at a time (flow/handoff_views.tcl, flow/handoff_sdc.tcl). The mode
# sessions load both corners, so that each port budget counts from the
# register nearest the mean clock arrival at SS and FF alike. ASAP7 has
# one extraction rule set, so both corners take the same SPEF, under a name
# for each. The respin's folder also holds the respin script, what it reads
# and what it wrote.
HANDOFF       = build/handoff
HANDOFF_CORES ?= 2
HANDOFF_ORFS   = $(ORFS) NUM_CORES=$(HANDOFF_CORES)
HANDOFF_LOGS   = $(WORK)/logs/asap7/cclm_sync/base

.PHONY: handoff handoff-cclm_sync handoff-cclm_sync_respin handoff-views handoff-respin-script handoff-manifest

handoff: handoff-cclm_sync handoff-cclm_sync_respin

handoff-cclm_sync: finish
	$(MAKE) --no-print-directory handoff-views REVISION=cclm_sync REVISION_RESULTS=$(RESULTS)
	$(MAKE) --no-print-directory handoff-manifest REVISION=cclm_sync

# The respin is made again whenever the base's final database or the respin's
# own inputs are newer than its result.
RESPIN_INPUTS = $(RESPIN_CHANGES) $(RESPIN_CONFIG) flow/respin.tcl flow/respin_dry_run.tcl flow/respin_check.tcl \
                flow/respin_route_held.tcl flow/respin_apply_wires.py flow/respin_drc.tcl scripts/def_wiring.py \
                scripts/v1_guard.py scripts/line_ends.py

$(RESPIN_FLOW)/6_final.odb: $(STAMPS)/finish.done $(RESPIN_INPUTS)
	$(MAKE) --no-print-directory respin

handoff-cclm_sync_respin: $(RESPIN_FLOW)/6_final.odb
	$(MAKE) --no-print-directory handoff-views REVISION=cclm_sync_respin REVISION_RESULTS=$(RESPIN_FLOW) \
	  REVISION_SDC=eco/respin_crossings.sdc
	$(MAKE) --no-print-directory handoff-respin-script REVISION=cclm_sync_respin
	$(MAKE) --no-print-directory handoff-manifest REVISION=cclm_sync_respin

# The views of one revision, from the final files in REVISION_RESULTS. A
# missing file stops the target before anything is written.
REVISION_DIR   = $(HANDOFF)/$(REVISION)
REVISION_FINAL = $(addprefix $(REVISION_RESULTS)/6_final.,odb gds v spef)
REVISION_ENV   = HANDOFF_DB=$(abspath $(REVISION_RESULTS))/6_final.odb HANDOFF_SPEF=$(abspath $(REVISION_RESULTS))/6_final.spef \
                 HANDOFF_DIR=$(abspath $(REVISION_DIR)) HANDOFF_NAME=$(REVISION) HANDOFF_EXTRA_SDC='$(REVISION_SDC)'

handoff-views:
	@test -n "$(REVISION)" -a -n "$(REVISION_RESULTS)" || { echo "handoff-views: REVISION and REVISION_RESULTS are needed"; exit 1; }
	@for file in $(REVISION_FINAL); do \
	  test -s $$file || { echo "handoff: revision $(REVISION) has no final database file $$file"; exit 1; }; \
	done
	rm -rf $(REVISION_DIR)
	mkdir -p $(REVISION_DIR)
	$(HANDOFF_ORFS) run RUN_SCRIPT=$(abspath flow/handoff_views.tcl) RUN_LOG_NAME_STEM=handoff_$(REVISION)_slow \
	  CORNERS=slow HANDOFF_PERIOD_PS=$(GRADE_PERIOD) CLK_PERIOD_PS=$(GRADE_PERIOD) $(REVISION_ENV)
	$(HANDOFF_ORFS) run RUN_SCRIPT=$(abspath flow/handoff_views.tcl) RUN_LOG_NAME_STEM=handoff_$(REVISION)_fast \
	  CORNERS=fast HANDOFF_PERIOD_PS=$(GRADE_PERIOD) CLK_PERIOD_PS=$(GRADE_PERIOD) $(REVISION_ENV)
	set -e; for period in $(GRADE_PERIODS); do \
	  $(HANDOFF_ORFS) run RUN_SCRIPT=$(abspath flow/handoff_sdc.tcl) RUN_LOG_NAME_STEM=handoff_$(REVISION)_func_$$period \
	    CORNERS='slow fast' HANDOFF_MODE=func HANDOFF_PERIOD_PS=$$period CLK_PERIOD_PS=$$period $(REVISION_ENV); \
	done
	$(HANDOFF_ORFS) run RUN_SCRIPT=$(abspath flow/handoff_sdc.tcl) RUN_LOG_NAME_STEM=handoff_$(REVISION)_shift \
	  CORNERS='slow fast' HANDOFF_MODE=shift $(REVISION_ENV)
	CHECK_DB=$(abspath $(REVISION_RESULTS))/6_final.odb SPARE_MAP=$(abspath $(REVISION_DIR))/$(REVISION)_spare_cells.csv \
	  openroad -no_init -exit -threads 1 scripts/spare_cells.tcl > $(HANDOFF_LOGS)/handoff_$(REVISION)_spares.log 2>&1 \
	  || { tail -10 $(HANDOFF_LOGS)/handoff_$(REVISION)_spares.log; exit 1; }
	@grep -E "^spare cells|^spares taken" $(HANDOFF_LOGS)/handoff_$(REVISION)_spares.log
	cp $(REVISION_RESULTS)/6_final.gds $(REVISION_DIR)/$(REVISION).gds
	cp $(REVISION_RESULTS)/6_final.v $(REVISION_DIR)/$(REVISION).v
	cp $(REVISION_RESULTS)/6_final.spef $(REVISION_DIR)/$(REVISION)_ss.spef
	cp $(REVISION_RESULTS)/6_final.spef $(REVISION_DIR)/$(REVISION)_ff.spef

# The respin script and what it needs: the change list, the dry run that
# resolves it, the check of its result, the RTL patches that it implements,
# and the base's final database and constraints that it starts from. Its log
# and the list of nets it touched come from the run that made the respin.
RESPIN_LOGS    = $(WORK)/logs/asap7/cclm_sync/respin
RESPIN_REPORTS = $(WORK)/reports/asap7/cclm_sync/respin
RESPIN_SCRIPT  = flow/respin.tcl flow/respin_dry_run.tcl flow/respin_check.tcl $(RESPIN_CHANGES) $(RESPIN_CONFIG) \
                 flow/respin_route_held.tcl flow/respin_apply_wires.py flow/respin_drc.tcl scripts/def_wiring.py \
                 scripts/v1_guard.py scripts/line_ends.py $(filter-out eco/respin_bench.patch,$(RESPIN_PATCHES))
RESPIN_RECORD  = $(RESPIN_BASE)/$(RESPIN_STAGE).odb $(RESPIN_BASE)/$(RESPIN_STAGE).sdc $(RESPIN_LOGS)/6_0_respin.log \
                 $(RESPIN_REPORTS)/respin_nets.txt $(RESPIN_REPORTS)/respin_v1_guard.rpt

handoff-respin-script:
	@for file in $(RESPIN_RECORD); do \
	  test -s $$file || { echo "handoff: the respin has no $$file"; exit 1; }; \
	done
	rm -rf $(REVISION_DIR)/respin
	mkdir -p $(REVISION_DIR)/respin
	cp $(RESPIN_SCRIPT) $(REVISION_DIR)/respin/
	cp $(RESPIN_BASE)/$(RESPIN_STAGE).odb $(REVISION_DIR)/respin/cclm_sync_base.odb
	cp $(RESPIN_BASE)/$(RESPIN_STAGE).sdc $(REVISION_DIR)/respin/cclm_sync_base.sdc
	cp $(RESPIN_LOGS)/6_0_respin.log $(RESPIN_REPORTS)/respin_nets.txt $(RESPIN_REPORTS)/respin_v1_blocks.txt \
	  $(RESPIN_REPORTS)/respin_drc_rects.txt $(RESPIN_REPORTS)/respin_line_ends.txt \
	  $(RESPIN_REPORTS)/respin_v1_guard.rpt $(REVISION_DIR)/respin/

# Size and SHA-256 of every file in the revision's folder
handoff-manifest:
	@test -d $(REVISION_DIR) || { echo "handoff: no folder $(REVISION_DIR)"; exit 1; }
	cd $(REVISION_DIR) && rm -f manifest.txt manifest.tmp && \
	  { echo "sha256 bytes file"; \
	    find . -type f ! -name manifest.tmp -printf '%P\n' | LC_ALL=C sort | while read -r file; do \
	      printf '%s %s %s\n' "$$(sha256sum "$$file" | cut -d' ' -f1)" "$$(stat -c %s "$$file")" "$$file"; \
	    done; } > manifest.tmp && mv manifest.tmp manifest.txt
	@echo "handoff: $(REVISION_DIR), $$(($$(wc -l < $(REVISION_DIR)/manifest.txt) - 1)) files"

# SOC VIEWS
# The hand-off views read back as the SoC reads them: two blocks, one for each
# decoder core, from the LEF and the Liberty of one corner, every port group
# timed against its budget (scripts/soc_views.tcl). One revision, one grade
# and one corner a session, each grade with the budgets of its own sign-off
# configuration and the resets' input delays of its handed-off func
# constraints. Each port group's worst setup at SS and hold at FF in the
# views is held to the block's own, from its final database with the SPEF
# under the configuration's func constraints (scripts/block_port_slack.tcl).
# SOC_HANDOFF names another folder of revision folders, and
# SOC_RESULTS_REVISION the folder of a revision's final database.
SOC_HANDOFF ?= $(HANDOFF)
SOC_OUT     ?= build/soc_views
SOC_CORES   ?= 2
SOC_RESULTS_cclm_sync        ?= $(RESULTS)
SOC_RESULTS_cclm_sync_respin ?= $(RESPIN_FLOW)
SOC_RUNS     = $(foreach revision,cclm_sync cclm_sync_respin,$(foreach period,$(GRADE_PERIODS),$(revision)-$(period)-slow $(revision)-$(period)-fast))
SOC_REVISION = $(word 1,$(subst -, ,$*))
SOC_PERIOD   = $(word 2,$(subst -, ,$*))
SOC_CORNER   = $(word 3,$(subst -, ,$*))
# The 1.2 GHz grade's configurations carry _1200 after the design's name.
GRADE_NAME_909 =
GRADE_NAME_833 = _1200
SOC_CONFIG   = signoff/$(patsubst cclm_sync%,cclm_sync$(GRADE_NAME_$(SOC_PERIOD))%,$(SOC_REVISION)).toml

.PHONY: soc-views
soc-views: $(addprefix soc-views-,$(SOC_RUNS))
	cat $(addprefix $(SOC_OUT)/,$(addsuffix .rpt,$(SOC_RUNS))) > $(SOC_OUT)/soc_views.rpt
	@grep "^SOC VIEWS" $(SOC_OUT)/soc_views.rpt
	@echo "soc views: $(SOC_OUT)/soc_views.rpt"

soc-block-%:
	@test -n "$(SOC_RESULTS_$(SOC_REVISION))" -a -n "$(filter $(SOC_PERIOD),$(GRADE_PERIODS))" -a -n "$(filter $(SOC_CORNER),slow fast)" \
	  || { echo "soc-block: $* is not REVISION-PERIOD-CORNER of a revision, a grade ($(GRADE_PERIODS)) and slow or fast"; exit 1; }
	@test -f $(SOC_CONFIG) || { echo "soc-block: no configuration $(SOC_CONFIG)"; exit 1; }
	@mkdir -p $(SOC_OUT)
	rm -f $(SOC_OUT)/$*-block.txt
	$(ORFS) run RUN_SCRIPT=$(abspath scripts/block_port_slack.tcl) RUN_LOG_NAME_STEM=soc_block_$* \
	  CORNERS=$(SOC_CORNER) NUM_CORES=$(SOC_CORES) SOC_CONFIG=$(abspath $(SOC_CONFIG)) \
	  SOC_PERIOD_PS=$(SOC_PERIOD) CLK_PERIOD_PS=$(SOC_PERIOD) \
	  SOC_BLOCK_DB=$(abspath $(SOC_RESULTS_$(SOC_REVISION)))/6_final.odb \
	  SOC_BLOCK_SPEF=$(abspath $(SOC_RESULTS_$(SOC_REVISION)))/6_final.spef \
	  SOC_BLOCK_REPORT=$(abspath $(SOC_OUT))/$*-block.txt

soc-views-%: soc-block-%
	rm -f $(SOC_OUT)/$*.rpt
	$(ORFS) run RUN_SCRIPT=$(abspath scripts/soc_views.tcl) RUN_LOG_NAME_STEM=soc_views_$* \
	  CORNERS=$(SOC_CORNER) NUM_CORES=$(SOC_CORES) SOC_HANDOFF=$(abspath $(SOC_HANDOFF))/$(SOC_REVISION) \
	  SOC_REVISION=$(SOC_REVISION) SOC_CONFIG=$(abspath $(SOC_CONFIG)) \
	  SOC_PERIOD_PS=$(SOC_PERIOD) CLK_PERIOD_PS=$(SOC_PERIOD) \
	  SOC_BLOCK_REPORT=$(abspath $(SOC_OUT))/$*-block.txt SOC_WORK=$(abspath $(SOC_OUT)) SOC_REPORT=$(abspath $(SOC_OUT))/$*.rpt

# The respin's RTL and bench: the frozen files with the patches of eco/
# applied in name order to a copy, which eco/respin_design.json names for
# the respin's own sign-off configuration.
RESPIN_COPY    = build/respin/copy
RESPIN_PATCHES = $(sort $(wildcard eco/*.patch))

.PHONY: respin-copy respin-bench respin-coverage respin-stages respin-patches
respin-copy:
	rm -rf $(RESPIN_COPY)
	mkdir -p $(RESPIN_COPY)
	cp -r rtl tb $(RESPIN_COPY)/
	for patch in $(RESPIN_PATCHES); do \
	  patch -d $(RESPIN_COPY) -p1 --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done

respin-bench: respin-copy
	signoff run signoff/cclm_sync_respin.toml --only design,bench --out build/respin/signoff-bench -j 2

respin-coverage: respin-copy
	signoff run signoff/cclm_sync_respin.toml --only lock,design,bench,coverage,mutants --out build/respin/signoff-coverage -j 2

# The respin's netlist for equivalence: the patched copy synthesized with the
# base's settings in the flow variant respin_rtl.
RESPIN_RTL   := $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/respin_design.json"))["files"]))')
RESPIN_SYNTH  = build/respin/synth

.PHONY: respin-synth
respin-synth: respin-copy
	rm -rf $(WORK)/results/asap7/cclm_sync/respin_rtl $(RESPIN_SYNTH)
	$(ORFS) FLOW_VARIANT=respin_rtl VERILOG_FILES="$(abspath $(RESPIN_RTL))" do-yosys-canonicalize do-yosys
	mkdir -p $(RESPIN_SYNTH)
	cp $(WORK)/results/asap7/cclm_sync/respin_rtl/1_2_yosys.v $(RESPIN_SYNTH)/

# PATCH GENERATION
# Each patch is written by diff -ruN between two copies of rtl and tb, the
# one before its change and the one after. make respin-stages builds these
# copies in build/respin/stages from the current base, a folder for the base
# and one for each patch applied on top of the folder before it. A patch is
# changed by editing its folder and every later one alike. make
# respin-patches then writes every patch again from adjacent folders,
# which also moves its line numbers onto a changed base.
RESPIN_STAGES = build/respin/stages

respin-stages:
	rm -rf $(RESPIN_STAGES)
	mkdir -p $(RESPIN_STAGES)/base
	cp -r rtl tb $(RESPIN_STAGES)/base/
	previous=base; \
	for patch in $(RESPIN_PATCHES); do \
	  stage=$$(basename $$patch .patch); \
	  cp -r $(RESPIN_STAGES)/$$previous $(RESPIN_STAGES)/$$stage; \
	  patch -d $(RESPIN_STAGES)/$$stage -p1 --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	  previous=$$stage; \
	done

# The folders are linked as a and b, so that the paths in the patch carry
# the usual prefixes, and the file times are cut off.
respin-patches:
	@test -d $(RESPIN_STAGES)/base || { echo "respin-patches: no $(RESPIN_STAGES), run make respin-stages"; exit 1; }
	previous=base; \
	for patch in $(RESPIN_PATCHES); do \
	  stage=$$(basename $$patch .patch); \
	  test -d $(RESPIN_STAGES)/$$stage || { echo "respin-patches: no $(RESPIN_STAGES)/$$stage"; exit 1; }; \
	  rm -f $(RESPIN_STAGES)/a $(RESPIN_STAGES)/b; \
	  ln -s $$previous $(RESPIN_STAGES)/a; \
	  ln -s $$stage $(RESPIN_STAGES)/b; \
	  (cd $(RESPIN_STAGES) && diff -ruN a b > difference; test $$? -le 1) || exit 1; \
	  sed -E 's/^((---|\+\+\+) [^\t]*)\t.*/\1/' $(RESPIN_STAGES)/difference > $$patch.new; \
	  test -s $$patch.new || { echo "respin-patches: $$stage changes nothing"; rm $$patch.new; exit 1; }; \
	  mv $$patch.new $$patch; \
	  previous=$$stage; \
	done
	rm -f $(RESPIN_STAGES)/a $(RESPIN_STAGES)/b $(RESPIN_STAGES)/difference

# RESPIN SIGN-OFF
# The respin of the base's final database, then its sign-off run, the XOR
# self-test on the base's GDS and the XOR itself, the last three each run
# whatever the one before gave.
.PHONY: signoff-respin respin-signoff-command
signoff-respin: finish
	rm -rf $(addprefix build/signoff/,$(RESPIN_CONFIGS)) build/respin/xor_below_v1.rpt
	$(MAKE) --no-print-directory respin-synth
	$(MAKE) --no-print-directory respin RESPIN_BASE=$(RESULTS) RESPIN_STAGE=6_final
	$(MAKE) --no-print-directory -k respin-signoff-command xor-below-v1-selftest xor-below-v1

# The hclk spare that the respin takes for EVENTS[1] of a host write is a
# crossing of its own. The respin takes the one that the configuration names,
# and a respin made under another name, or a grade's configuration that
# names another, stops the sign-off here.
RESPIN_LOG = $(WORK)/logs/asap7/cclm_sync/respin/6_0_respin.log
RESPIN_HELD_FLOPS := $(foreach config,$(RESPIN_CONFIGS),$(config)=$(shell python3 -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb")).get("vars", {}).get("held_flop", ""))' signoff/$(config).toml))

respin-signoff-command:
	@held_flop=$$(awk '$$1 == "held_clear_n" && NF == 2 {print $$2}' $(RESPIN_LOG) | tail -1); \
	  test -n "$$held_flop" || { echo "respin: no spare for held_clear_n in $(RESPIN_LOG)"; exit 1; }; \
	  for pair in $(RESPIN_HELD_FLOPS); do \
	    test "$$held_flop" = "$${pair#*=}" || \
	      { echo "respin: held_clear_n took $$held_flop, but signoff/$${pair%%=*}.toml names held_flop '$${pair#*=}'"; exit 1; }; \
	  done; \
	  echo "respin: held_clear_n took $$held_flop, as $(RESPIN_CONFIGS) name"
	$(MAKE) --no-print-directory -k $(addprefix signoff-config-,$(RESPIN_CONFIGS))

# XOR BELOW V1
# Every GDS layer under V1 of the base and the respin, flat from the top
# cell, must be equal. The layer split comes from the platform's layer map.
BASE_GDS     ?= $(RESULTS)/6_final.gds
RESPIN_GDS   ?= build/respin/results/6_final.gds
XOR_THREADS  ?= 2
XOR_PLATFORM  = --technology $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
                --libraries '$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_*.gds' --threads $(XOR_THREADS)

.PHONY: xor-below-v1 xor-below-v1-selftest
xor-below-v1:
	$${PYTHON_EXE:-python3} scripts/xor_below_v1.py $(BASE_GDS) $(RESPIN_GDS) $(XOR_PLATFORM) \
	  --report build/respin/xor_below_v1.rpt

# Bad copies of XOR_SELFTEST_GDS (a logic cell moved by one site, an M1
# rectangle added, the top cell renamed, a layer gone from both, no file)
# must fail the XOR, and a byte copy and a copy written again must pass.
XOR_SELFTEST_GDS ?= $(BASE_GDS)

xor-below-v1-selftest:
	$${PYTHON_EXE:-python3} scripts/xor_below_v1_selftest.py $(XOR_SELFTEST_GDS) --out build/xor_selftest \
	  $(XOR_PLATFORM) --lef '$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef'

# MODELS AND BENCH
model:
	model/protocol/run.sh

bench:
	signoff run signoff/cclm_sync.toml --only lock,design,bench --out build/signoff/bench

.PHONY: four-state
four-state:
	scripts/four_state.sh

clean-flow:
	rm -rf $(WORK)
