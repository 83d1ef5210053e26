# HAND-OFF VIEWS
# The views are made from the final database as it stands, as the checks are, and the signoff target
# builds that database first. VIEWS_PARASITICS = estimate lets the scripts run on an unrouted
# database, and the views' check then fails on purpose.
VIEWS_DIR := $(WORK_HOME)/views/$(FLOW_VARIANT)
VIEWS_REPORTS := $(REPORTS)/views
VIEWS_DATABASE ?= $(RESULTS)/6_final.odb
VIEWS_GDS ?= $(RESULTS)/6_final.gds
VIEWS_PARASITICS ?= extract
VIEWS_MODES := func shift
VIEWS_CORNERS := slow fast

VIEWS_RUN = $(ORFS) run VIEWS_DIR=$(VIEWS_DIR) VIEWS_REPORTS=$(VIEWS_REPORTS) \
  VIEWS_DATABASE=$(VIEWS_DATABASE) VIEWS_PARASITICS=$(VIEWS_PARASITICS)

.PHONY: views check-views signoff

# Every session runs even when an earlier one failed, and the check then names what is missing.
# The power reports of make power are kept, since check-views refuses them unless they come from
# the database that the views record. The check here leaves them out, because power may run later.
views:
	rm -rf $(VIEWS_REPORTS) $(filter-out $(VIEWS_DIR)/mrd_power_%.rpt,$(wildcard $(VIEWS_DIR)/*))
	mkdir -p $(VIEWS_DIR) $(VIEWS_REPORTS)
	status=0; \
	sha256sum $(VIEWS_DATABASE) > $(VIEWS_REPORTS)/database.txt || status=1; \
	cp $(VIEWS_GDS) $(VIEWS_DIR)/mrd.gds || status=1; \
	$(VIEWS_RUN) RUN_SCRIPT=flow/views/physical.tcl RUN_LOG_NAME_STEM=views_physical || status=1; \
	for mode in $(VIEWS_MODES); do \
	  for step in write reread; do \
	    $(VIEWS_RUN) RUN_SCRIPT=flow/views/constraints.tcl RUN_LOG_NAME_STEM=views_$${mode}_sdc_$$step \
	      VIEWS_MODE=$$mode VIEWS_STEP=$$step || status=1; \
	  done; \
	done; \
	for corner in $(VIEWS_CORNERS); do \
	  $(VIEWS_RUN) RUN_SCRIPT=flow/views/timing_model.tcl RUN_LOG_NAME_STEM=views_model_$$corner \
	    VIEWS_CORNER=$$corner || status=1; \
	done; \
	python3 flow/views/check_views.py $(VIEWS_DIR) $(VIEWS_REPORTS) --without-power || status=1; \
	exit $$status

# The views with the three power reports of make power beside them
check-views:
	python3 flow/views/check_views.py $(VIEWS_DIR) $(VIEWS_REPORTS)

# SIGN-OFF
# From a clean checkout: the flow through GDS, then the command in full side by side with the views
# and the project's own checks, which each take a few threads. Every part runs even when an earlier
# one failed, and later parts then see the database as it stands. check-views comes last, because
# power writes its reports into the views folder after the views are made. The command counts as
# passed only with SIGNOFF PASS, because OPEN and PARTIAL also exit with 0. Its output goes to
# build/signoff/mrd.log, since a run empties its own folder. It judges the variant that make built.
SIGNOFF_OUT := build/signoff/mrd

signoff:
	@status=0; summary=""; \
	if $(MAKE) --no-print-directory final; then result=PASS; else result=FAIL; status=1; fi; \
	summary="$$summary$$result  make final\n"; \
	rm -f $(SIGNOFF_OUT)/report.json $(SIGNOFF_OUT).code; \
	mkdir -p $(dir $(SIGNOFF_OUT)); \
	( signoff run signoff/mrd.toml -D variant=$(FLOW_VARIANT) --out $(SIGNOFF_OUT) -j $(NUM_CORES) $(SIGNOFF_ARGS) > $(SIGNOFF_OUT).log 2>&1; \
	  echo $$? > $(SIGNOFF_OUT).code ) & \
	command=$$!; \
	for part in views check-floorplan check-supply power vt-share scan-shift check-views; do \
	  if $(MAKE) --no-print-directory $$part; then result=PASS; else result=FAIL; status=1; fi; \
	  summary="$$summary$$result  make $$part\n"; \
	done; \
	wait $$command; \
	code=$$(cat $(SIGNOFF_OUT).code 2>/dev/null || echo none); \
	verdict=$$(python3 -c "import json; print(json.load(open('$(SIGNOFF_OUT)/report.json'))['verdict'])" 2>/dev/null || echo none); \
	tail -1 $(SIGNOFF_OUT).log; \
	if [ "$$code" = 0 ] && [ "$$verdict" = PASS ]; then result=PASS; else result=FAIL; status=1; fi; \
	summary="$$summary$$result  signoff run signoff/mrd.toml (verdict $$verdict, exit $$code, log $(SIGNOFF_OUT).log)\n"; \
	echo; echo "SUMMARY"; printf "%b" "$$summary"; \
	exit $$status
