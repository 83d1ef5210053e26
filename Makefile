FLOW_HOME ?= /opt/orfs/flow
WORK_HOME ?= build/flow
FLOW_VARIANT ?= base
# Placement and routing repeat exactly only at one thread count, so the flow's count is fixed here and
# is not taken from the command line. NUM_CORES sets only the threads of signoff's own run.
FLOW_THREADS := 14
NUM_CORES ?= 14
DESIGN_CONFIG := flow/config.mk
VERILOG_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
export VERILOG_FILES

RESULTS := $(WORK_HOME)/results/asap7/mrd/$(FLOW_VARIANT)
REPORTS := $(WORK_HOME)/reports/asap7/mrd/$(FLOW_VARIANT)
STAMPS := $(WORK_HOME)/stamps/$(FLOW_VARIANT)

# CELLS BARRED
# The platform's list, plus DFFHQx4, which Yosys would map every flop to and which has no scan twin.
# The platform sets DONT_USE_CELLS itself, so only make's command line overrides it.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Synthesis maps everything to LVT and leaves SLVT to timing repair. The flops become RVT when the
# floorplan swaps them for scan flops.
SYNTH_DONT_USE := $(DONT_USE) *_ASAP7_75t_R *_ASAP7_75t_SL

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(DESIGN_CONFIG) \
  WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(DONT_USE)"

# STAGE INPUTS
# A stage is redone when the content of its inputs changes: each stamp holds their hashes, without
# their paths, so that results and stamps copied into a new variant folder carry on from there, and
# is rewritten only when they differ. Constraints enter after synthesis, which reads only the clock period.
FLOW_SDC := flow/mrd_flow.sdc
SYNTH_INPUTS := $(VERILOG_FILES) $(DESIGN_CONFIG) flow/synth.mk
CONSTRAINT_INPUTS := $(RESULTS)/1_2_yosys.v $(FLOW_SDC) $(wildcard constraints/*.sdc)
FLOORPLAN_INPUTS := $(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.sdc $(DESIGN_CONFIG) flow/floorplan.mk \
  flow/outline.tcl flow/notch.tcl flow/floorplan.tcl flow/pins.tcl flow/scan_insert.tcl flow/pdn.tcl \
  flow/pdn_cuts.tcl flow/pdn_straps.tcl flow/grid_split.tcl
PLACE_INPUTS := $(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc $(DESIGN_CONFIG) flow/place.mk \
  flow/placement.tcl flow/notch.tcl flow/scan_stitch.tcl flow/resize.tcl flow/detail_place.tcl
CTS_INPUTS := $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc $(DESIGN_CONFIG) flow/cts.mk flow/clock_tree.tcl \
  flow/post_cts.tcl flow/clock_raise.tcl flow/clock_leaves.tcl $(FLOW_SDC) $(wildcard constraints/*.sdc)
ROUTE_INPUTS := $(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc $(DESIGN_CONFIG) flow/route.mk flow/global_route_pre.tcl \
  flow/global_route.tcl
ECO_ROUTE_INPUTS := $(RESULTS)/5_2_route.odb $(RESULTS)/5_1_grt.sdc $(DESIGN_CONFIG) flow/route.mk flow/eco_route.tcl \
  flow/eco_router.tcl
ECO_INPUTS := $(RESULTS)/5_4_eco_routed.odb $(RESULTS)/5_1_grt.sdc $(DESIGN_CONFIG) flow/eco.tcl flow/eco_router.tcl \
  flow/eco_clock.tcl flow/clock_raise.tcl
VT_INPUTS := $(RESULTS)/5_4_eco.odb $(RESULTS)/5_1_grt.sdc $(DESIGN_CONFIG) flow/eco_vt.tcl $(FLOW_SDC) \
  $(wildcard constraints/*.sdc)
POWER_ECO_INPUTS := $(RESULTS)/5_4_vt.odb $(RESULTS)/5_1_grt.sdc $(DESIGN_CONFIG) flow/eco_power.tcl flow/eco_router.tcl \
  $(FLOW_SDC) $(wildcard constraints/*.sdc)
FINAL_INPUTS := $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc $(DESIGN_CONFIG) flow/finish.mk flow/final_report.tcl \
  flow/final_timing.tcl

.PHONY: all synth floorplan place cts route final image route-image report clock-report port-skew port-figures check-supply drc-die drc-seeds drc-windows check-floorplan floorplan-faults flow-checks flow-check-flow flow-check-func flow-check-shift ci-flow clean-flow lane-gating FORCE
all: place

$(STAMPS)/synth.hash: FORCE
	@scripts/stamp.sh $@ "$(SYNTH_DONT_USE)" $(SYNTH_INPUTS)

$(STAMPS)/constraints.hash: $(RESULTS)/1_2_yosys.v FORCE
	@scripts/stamp.sh $@ "" $(CONSTRAINT_INPUTS)

$(STAMPS)/floorplan.hash: $(RESULTS)/1_synth.odb FORCE
	@scripts/stamp.sh $@ "$(DONT_USE)" $(FLOORPLAN_INPUTS)

$(STAMPS)/place.hash: $(RESULTS)/2_floorplan.odb FORCE
	@scripts/stamp.sh $@ "$(DONT_USE)" $(PLACE_INPUTS)

$(STAMPS)/cts.hash: $(RESULTS)/3_place.odb FORCE
	@scripts/stamp.sh $@ "$(DONT_USE)" $(CTS_INPUTS)

$(STAMPS)/route.hash: $(RESULTS)/4_cts.odb FORCE
	@scripts/stamp.sh $@ "$(DONT_USE)" $(ROUTE_INPUTS)

$(STAMPS)/eco_route.hash: $(RESULTS)/5_3_fillcell.odb FORCE
	@scripts/stamp.sh $@ "$(DONT_USE) $(ECO_ROUTE_REPAIR_LIMIT)" $(ECO_ROUTE_INPUTS)

$(STAMPS)/eco.hash: $(RESULTS)/5_4_eco_routed.odb FORCE
	@scripts/stamp.sh $@ "$(DONT_USE) $(ECO_TIMING_ROUTE_LIMIT) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN)" $(ECO_INPUTS)

$(STAMPS)/vt.hash: $(RESULTS)/5_4_eco.odb FORCE
	@scripts/stamp.sh $@ "$(ECO_VT_TARGET) $(ECO_VT_HOLD_FLOOR) $(ECO_VT_RECOVER_FLOOR)" $(VT_INPUTS)

$(STAMPS)/power_eco.hash: $(RESULTS)/5_4_vt.odb FORCE
	@scripts/stamp.sh $@ "$(ECO_POWER_SETUP_FLOOR) $(ECO_POWER_HOLD_FLOOR) $(ECO_POWER_SIZES) $(ECO_POWER_GATES)" $(POWER_ECO_INPUTS)

$(STAMPS)/final.hash: $(RESULTS)/5_route.odb FORCE
	@scripts/stamp.sh $@ "$(DONT_USE)" $(FINAL_INPUTS)

# SYNTHESIS
synth: $(RESULTS)/1_synth.odb

$(RESULTS)/1_2_yosys.v: $(STAMPS)/synth.hash
	$(ORFS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" do-yosys-canonicalize do-yosys

$(RESULTS)/1_synth.odb: $(STAMPS)/constraints.hash
	cp $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

# FLOORPLAN, SCAN FLOPS, PINS, DETECTOR REGION, POWER GRID
floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.hash
	$(ORFS) do-floorplan

# GLOBAL PLACEMENT, SCAN CHAINS, SETUP REPAIR, DETAILED PLACEMENT
place: $(RESULTS)/3_place.odb

$(RESULTS)/3_place.odb: $(STAMPS)/place.hash
	$(ORFS) do-place
	$(MAKE) --no-print-directory image

# CLOCK TREE AND TIMING REPAIR
cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.hash
	$(ORFS) do-cts

# GLOBAL ROUTE, DETAILED ROUTE, FILLERS
# The global route is kept as a database of its own, so that a failed detailed route starts from it
route: $(RESULTS)/5_route.odb

$(RESULTS)/5_1_grt.odb: $(STAMPS)/route.hash
	$(ORFS) do-5_1_grt

$(RESULTS)/5_3_fillcell.odb: $(RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell

# ROUTE ECO: the router's violations routed again (flow/eco_route.tcl)
$(RESULTS)/5_4_eco_routed.odb: $(STAMPS)/eco_route.hash
	$(ORFS) run RUN_SCRIPT=flow/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_route

# TIMING ECO: setup and hold left after routing, repaired on extracted parasitics (flow/eco.tcl)
$(RESULTS)/5_4_eco.odb: $(STAMPS)/eco.hash
	$(ORFS) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco

# THRESHOLD-VOLTAGE ECO: cells on the worst setup paths take their SLVT twin, which has the same
# outline and pins, so that nothing is routed again (flow/eco_vt.tcl)
$(RESULTS)/5_4_vt.odb: $(STAMPS)/vt.hash
	$(ORFS) run RUN_SCRIPT=flow/eco_vt.tcl RUN_LOG_NAME_STEM=5_4_vt

# CLOCK POWER ECO: the builder's BUFx12 that run at every read count made smaller where timing and
# clock slew allow, and their nets routed again (flow/eco_power.tcl)
$(RESULTS)/5_4_power.odb: $(STAMPS)/power_eco.hash
	$(ORFS) run RUN_SCRIPT=flow/eco_power.tcl RUN_LOG_NAME_STEM=5_4_power

# The grid is complete from the floorplan on, so the routed database is the clock power ECO's
$(RESULTS)/5_route.odb: $(RESULTS)/5_4_power.odb
	cp $(RESULTS)/5_4_power.odb $@
	cp $(RESULTS)/5_1_grt.sdc $(RESULTS)/5_route.sdc

# EXTRACTION, FINAL REPORT, GDS
final: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(STAMPS)/final.hash
	$(ORFS) do-finish
	$(ORFS) do-gds

# PICTURE OF THE PLACEMENT
# Qt here writes JPEG but not PNG
image:
	mkdir -p $(REPORTS)
	LAYOUT_DB=$(RESULTS)/3_place.odb LAYOUT_IMAGE=$(REPORTS)/placement.jpg QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -gui -exit scripts/save_layout_image.tcl
	convert $(REPORTS)/placement.jpg $(WORK_HOME)/$(FLOW_VARIANT)_placement.png

# PICTURE OF THE ROUTED LAYOUT
# doc/images/mrd_route.png is this picture of the run that the README names
route-image:
	mkdir -p $(REPORTS)
	LAYOUT_DB=$(RESULTS)/6_final.odb LAYOUT_VIEW=route LAYOUT_IMAGE=$(REPORTS)/route.jpg QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -gui -exit scripts/save_layout_image.tcl
	convert $(REPORTS)/route.jpg -resize 640x640 -colors 256 $(WORK_HOME)/$(FLOW_VARIANT)_route.png

# CHECKS AND RECORD
# On the database as it stands; ci-flow builds it first
report:
	$(ORFS) run RUN_SCRIPT=scripts/flow_report.tcl RUN_LOG_NAME_STEM=flow_report

# Clock slew at the register clock pins and the widest leaves, on REPORT_STAGE (default 4_cts)
clock-report:
	$(ORFS) run RUN_SCRIPT=scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_report

# Clock arrival at the port registers against their mean, on REPORT_STAGE (default 4_cts)
port-skew:
	$(ORFS) run RUN_SCRIPT=scripts/port_skew.tcl RUN_LOG_NAME_STEM=port_skew

# Clock arrival and port slack of the functional mode, and the scan enable's paths in the shift mode,
# on the hand-off views
port-figures:
	$(VIEWS_RUN) RUN_SCRIPT=scripts/port_figures.tcl RUN_LOG_NAME_STEM=port_figures_func PORT_FIGURES_MODE=func
	$(VIEWS_RUN) RUN_SCRIPT=scripts/port_figures.tcl RUN_LOG_NAME_STEM=port_figures_shift PORT_FIGURES_MODE=shift

# The flow's rule deck on the whole final GDS, its markers by rule against those of the flow's stock
# design gcd, built once into its own folder (scripts/drc_die.py). A record, not a sign-off.
STOCK_WORK := $(abspath $(WORK_HOME))/stock
drc-die:
	test -f $(STOCK_WORK)/results/asap7/gcd/base/6_final.gds || $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(FLOW_HOME)/designs/asap7/gcd/config.mk WORK_HOME=$(STOCK_WORK) NUM_CORES=1 > $(STOCK_WORK).log 2>&1
	python3 scripts/drc_die.py $(STOCK_WORK)/results/asap7/gcd/base/6_final.gds $(REPORTS)/drc_stock
	python3 scripts/drc_die.py $(RESULTS)/6_final.gds $(REPORTS)/drc_die --baseline $(REPORTS)/drc_stock/drc.lyrdb

# Sign-off's deck on further random draws of the die's windows: one `signoff run --only drc --seed N`
# for each seed, in its own folder. drc-windows maps the windows that the full run and those draws
# have checked (scripts/drc_windows.py). A record for review; the full run alone judges the design.
DRC_SEEDS ?= 1
DRC_SEED_CORES ?= 4
PYTHON_EXE ?= python3
drc-seeds:
	mkdir -p build/signoff
	status=0; \
	for seed in $(DRC_SEEDS); do \
	  signoff run signoff/mrd.toml --only drc --seed $$seed --out build/signoff/drc.seed$$seed \
	    -j $(DRC_SEED_CORES) > build/signoff/drc.seed$$seed.log 2>&1 || status=1; \
	  echo "seed $$seed: $$(grep ' drc ' build/signoff/drc.seed$$seed.log | tail -1)"; \
	done; \
	exit $$status

drc-windows:
	$(PYTHON_EXE) scripts/drc_windows.py $(SIGNOFF_OUT) $(wildcard build/signoff/drc.seed*/) \
	  --gds $(RESULTS)/6_final.gds --map $(REPORTS)/drc_windows.txt

# VDD to VSS shorts on every metal layer of CHECK_STAGE (default 6_final)
check-supply:
	$(ORFS) run RUN_SCRIPT=scripts/check_supply.tcl RUN_LOG_NAME_STEM=check_supply

check-floorplan:
	status=0; \
	$(ORFS) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_2 CHECK_STAGE=2_floorplan || status=1; \
	$(ORFS) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_3 CHECK_STAGE=3_place || status=1; \
	exit $$status

# No clock edge at an unused lane's gates, on the RTL: a check that sign-off's bench, which sees only
# the ports, cannot make (scripts/lane_gating.sh)
lane-gating:
	scripts/lane_gating.sh

# The floorplan check on copies of the floorplan database, one with a planted fault that it must catch
floorplan-faults:
	WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT) FLOW_HOME=$(FLOW_HOME) tests/faults/floorplan_faults.sh

# Each set of constraints is checked, and the target fails if any failed
FLOW_CHECKS := flow-check-flow flow-check-func flow-check-shift
flow-checks:
	$(MAKE) --no-print-directory -k $(FLOW_CHECKS)

flow-check-flow:
	$(ORFS) run RUN_SCRIPT=scripts/check_flow.tcl RUN_LOG_NAME_STEM=check_flow

flow-check-func flow-check-shift: flow-check-%:
	$(ORFS) run RUN_SCRIPT=scripts/check_flow.tcl RUN_LOG_NAME_STEM=check_flow_$* CHECK_SDC=constraints/mrd_$*.sdc

# The checks on the placed design read it only and write their own logs, so they run side by side,
# each output kept whole; signoff's early run goes beside them, its output printed after
CI_EARLY_LOG := build/signoff/mrd.ci-flow.log
ci-flow: place
	mkdir -p $(dir $(CI_EARLY_LOG))
	status=0; \
	signoff run signoff/mrd.toml --early $(RESULTS)/3_place.odb --out build/signoff/mrd.ci-flow -j $(NUM_CORES) \
	  > $(CI_EARLY_LOG) 2>&1 & early=$$!; \
	$(MAKE) --no-print-directory -k -j 8 --output-sync=target $(FLOW_CHECKS) check-floorplan floorplan-faults report \
	  || status=1; \
	wait $$early || status=1; \
	cat $(CI_EARLY_LOG); \
	exit $$status

clean-flow:
	rm -rf $(RESULTS) $(REPORTS) $(STAMPS) $(WORK_HOME)/logs/asap7/mrd/$(FLOW_VARIANT) \
	  $(WORK_HOME)/objects/asap7/mrd/$(FLOW_VARIANT)

# HAND-OFF VIEWS AND SIGN-OFF
-include flow/handoff.mk

# OWN CHECKS ON THE ROUTED DATABASE
-include flow/checks.mk
