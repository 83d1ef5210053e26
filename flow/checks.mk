# OWN CHECKS ON THE FINAL DATABASE
# Each runs on the final database as it stands, builds nothing first and takes at most three threads.
# The full output goes to a report, the verdict line to the terminal, and a run without a verdict fails.
CHECKS_DATABASE ?= $(RESULTS)/6_final.odb
CHECKS_PARASITICS ?= $(RESULTS)/6_final.spef
CHECKS_REPORTS ?= $(REPORTS)
CHECKS_WORK ?= build/checks/$(FLOW_VARIANT)

# Chain opened in the scan shift's fault run
SCAN_BROKEN_CHAIN ?= 3

# IR DROP FEED POINTS
# Flip-chip bump array for signoff's [power] sources, from the grid that the floorplan builds.
# Pitch, pad and point step in um.
BUMP_DATABASE ?= $(RESULTS)/2_floorplan.odb
BUMP_PITCH ?= 50
BUMP_PAD ?= 25
BUMP_STEP ?= 2

.PHONY: power vt-share scan-shift scan-shift-fault bumps

# Prints the verdict line of report $(1) with prefix $(2), and fails unless it passes
check_verdict = line=$$(grep -h '^$(2) \(PASS\|FAIL\)' $(1) | tail -1); \
  if [ -z "$$line" ]; then echo "$(2) FAIL: no verdict, see $(1)"; exit 1; fi; \
  echo "$$line ($(1))"; \
  case "$$line" in "$(2) PASS"*) exit $$status ;; *) exit 1 ;; esac

# POWER
# The three reports of the hand-off go into the views folder, whose check compares the database
# that they record with its own (POWER_HANDOFF empty: none written). POWER_ARGS=--reuse takes the
# activity of an earlier run in CHECKS_WORK instead of simulating again.
POWER_HANDOFF ?= $(VIEWS_DIR)
POWER_ARGS ?=

# Without parasitics (CHECKS_PARASITICS empty) power falls back to placement estimates, which
# only a database before routing should use; the report names what was read
power:
	@test -f $(CHECKS_DATABASE) || { echo "POWER FAIL: no database $(CHECKS_DATABASE)"; exit 1; }
	@mkdir -p $(CHECKS_REPORTS) $(CHECKS_WORK)
	@status=0; \
	scripts/power/power.sh $(CHECKS_DATABASE) $(if $(CHECKS_PARASITICS),--spef $(CHECKS_PARASITICS)) \
	  --out $(CHECKS_WORK)/power $(if $(POWER_HANDOFF),--reports $(POWER_HANDOFF)) $(POWER_ARGS) \
	  > $(CHECKS_REPORTS)/power.rpt 2>&1 || status=$$?; \
	$(call check_verdict,$(CHECKS_REPORTS)/power.rpt,POWER)

vt-share:
	@test -f $(CHECKS_DATABASE) || { echo "VT SHARE FAIL: no database $(CHECKS_DATABASE)"; exit 1; }
	@mkdir -p $(CHECKS_REPORTS)
	@status=0; \
	scripts/vt_share.sh $(CHECKS_DATABASE) > $(CHECKS_REPORTS)/vt_share.rpt 2>&1 || status=$$?; \
	$(call check_verdict,$(CHECKS_REPORTS)/vt_share.rpt,VT SHARE)

scan-shift:
	@test -f $(CHECKS_DATABASE) || { echo "SCAN SHIFT FAIL: no database $(CHECKS_DATABASE)"; exit 1; }
	@mkdir -p $(CHECKS_REPORTS) $(CHECKS_WORK)
	@status=0; \
	scripts/scan_shift.sh $(CHECKS_DATABASE) --out $(CHECKS_WORK)/scan_shift > $(CHECKS_REPORTS)/scan_shift.rpt 2>&1 \
	  || status=$$?; \
	$(call check_verdict,$(CHECKS_REPORTS)/scan_shift.rpt,SCAN SHIFT)

# The same shift with one chain opened in the simulated netlist after its trace. It passes only
# when the shift fails on that chain and on no other.
scan-shift-fault:
	@test -f $(CHECKS_DATABASE) || { echo "SCAN SHIFT FAIL: no database $(CHECKS_DATABASE)"; exit 1; }
	@mkdir -p $(CHECKS_REPORTS) $(CHECKS_WORK)
	@scripts/scan_shift.sh $(CHECKS_DATABASE) --out $(CHECKS_WORK)/scan_shift_fault --break $(SCAN_BROKEN_CHAIN) \
	  > $(CHECKS_REPORTS)/scan_shift_fault.rpt 2>&1 || true; \
	report=$(CHECKS_REPORTS)/scan_shift_fault.rpt; \
	failed=$$(awk '$$1 ~ /^[0-9]+$$/ && NF == 5 && $$5 > 0 {print $$1}' $$report | tr '\n' ' '); \
	if grep -q '^SCAN SHIFT FAIL: 1 of ' $$report && [ "$$failed" = "$(SCAN_BROKEN_CHAIN) " ]; then \
	  echo "SCAN SHIFT FAULT SEEN: chain $(SCAN_BROKEN_CHAIN) opened, the shift failed on it alone ($$report)"; \
	else \
	  echo "SCAN SHIFT FAULT MISSED: chain $(SCAN_BROKEN_CHAIN) opened, failing chains: $${failed:-none} ($$report)"; \
	  exit 1; \
	fi

# Feed points of the bumps that land on the M9 straps, written as signoff's [power] sources into
# signoff/mrd.toml
bumps:
	@test -f $(BUMP_DATABASE) || { echo "BUMPS FAIL: no database $(BUMP_DATABASE)"; exit 1; }
	@mkdir -p $(CHECKS_REPORTS)
	@status=0; \
	BUMP_DESIGN=$(BUMP_DATABASE) BUMP_PITCH=$(BUMP_PITCH) BUMP_PAD=$(BUMP_PAD) BUMP_STEP=$(BUMP_STEP) \
	  BUMP_OUT=$(CHECKS_REPORTS)/bumps.toml openroad -no_init -exit -threads 1 scripts/power/bumps.tcl \
	  > $(CHECKS_REPORTS)/bumps.rpt 2>&1 || status=$$?; \
	line=$$(grep -h '^BUMPS \(DONE\|FAIL\)' $(CHECKS_REPORTS)/bumps.rpt | tail -1); \
	echo "$${line:-BUMPS FAIL: no result, see $(CHECKS_REPORTS)/bumps.rpt}"; \
	case "$$line" in "BUMPS DONE"*) ;; *) exit 1 ;; esac; \
	test $$status -eq 0 || exit 1; \
	python3 scripts/power/bumps_config.py $(CHECKS_REPORTS)/bumps.toml signoff/mrd.toml

