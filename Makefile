SHELL = /bin/bash
NUM_CORES ?= 4
BUILD_DIR ?= build
DIRECTIONS ?=
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

include flow/config.mk

# Another DIRECTIONS gives a synthesis variant of its own, beside the main build
VARIANT = $(if $(DIRECTIONS),directions_$(DIRECTIONS),base)
OUT = $(BUILD_DIR)/$(DESIGN_NAME)$(if $(DIRECTIONS),_directions_$(DIRECTIONS))
STEPS = $(OUT)/steps
LOGS = $(OUT)/logs

export TMPDIR ?= /tmp
export QT_QPA_PLATFORM = offscreen
export PLATFORM_DIR
export FLOW_SDC = $(SDC_FILE)
export FLOW_LIBS = $(FLOW_SLOW_LIBS)
export FLOW_DONT_USE FLOW_MIN_LAYER FLOW_MAX_LAYER FLOW_PLACE_DENSITY FLOW_SCAN_CHAINS
export FLOW_REPORTS = $(OUT)/reports

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/config.mk WORK_HOME=$(OUT)/orfs FLOW_VARIANT=$(VARIANT) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  $(if $(DIRECTIONS),VERILOG_TOP_PARAMS="DIRECTIONS $(DIRECTIONS)")
ORFS_RESULTS = $(OUT)/orfs/results/asap7/$(DESIGN_NAME)/$(VARIANT)
ORFS_REPORTS = $(OUT)/orfs/reports/asap7/$(DESIGN_NAME)/$(VARIANT)
OPENROAD = openroad -threads $(NUM_CORES) -no_init -no_splash -exit

# A stage runs again only when the content of its inputs or its commands change.
# $(1) stage, $(2) input files, $(3) commands, $(4) the file it makes
define stage
	@mkdir -p $(STEPS) $(LOGS) $(FLOW_REPORTS)
	@key="$$(cat $(2) | sha256sum | cut -c1-64) $$(echo '$(3)' | sha256sum | cut -c1-64)"; \
	if [ -f $(4) ] && [ "$$key" = "$$(cat $(OUT)/$(1).key 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(OUT)/$(1).key; \
	  start=$$(date +%s); \
	  ( $(3) ) || exit 1; \
	  echo "$(1): $$(( $$(date +%s) - start )) s"; \
	  echo "$$key" > $(OUT)/$(1).key; \
	fi
endef

# $(1) script, $(2) input database, $(3) output database, $(4) threads if not NUM_CORES
run_step = echo "  $(1)"; FLOW_INPUT=$(2) FLOW_OUTPUT=$(3) \
  $(if $(4),openroad -threads $(4) -no_init -no_splash -exit,$(OPENROAD)) flow/$(1).tcl > $(LOGS)/$(1).log 2>&1 \
  || { tail -n 30 $(LOGS)/$(1).log; exit 1; }

FLOORPLAN_SCRIPTS = $(addprefix flow/,load.tcl floorplan.tcl macros.tcl pins.tcl tapcell.tcl pdn.tcl scan_swap.tcl)
PLACE_SCRIPTS = $(addprefix flow/,load.tcl global_place.tcl scan_stitch.tcl detail_place.tcl)
REPORT_SCRIPTS = $(addprefix flow/,load.tcl report.tcl report_timing.tcl)

.PHONY: synth floorplan global_place place report ci-flow check-floorplan

synth:
	$(call stage,synth,$(VERILOG_FILES) design.json flow/config.mk $(SDC_FILE) flow/synth_canonicalize.tcl,\
	  echo "  yosys"; $(ORFS) clean_synth > /dev/null && \
	  $(ORFS) synth > $(LOGS)/synth.log 2>&1 || { tail -n 30 $(LOGS)/synth.log; exit 1; }; \
	  mkdir -p $(OUT)/synth && \
	  cp $(ORFS_RESULTS)/1_2_yosys.v $(OUT)/synth/1_synth.v && \
	  cp $(ORFS_RESULTS)/1_synth.odb $(OUT)/synth.odb && \
	  cp $(ORFS_REPORTS)/synth_stat.txt $(FLOW_REPORTS)/synth_stat.txt,\
	  $(OUT)/synth.odb)

floorplan: synth
	$(call stage,floorplan,$(OUT)/synth.odb $(FLOORPLAN_SCRIPTS) flow/config.mk $(SDC_FILE),\
	  $(call run_step,floorplan,$(OUT)/synth.odb,$(STEPS)/2_1_floorplan.odb) && \
	  $(call run_step,macros,$(STEPS)/2_1_floorplan.odb,$(STEPS)/2_2_macros.odb) && \
	  $(call run_step,pins,$(STEPS)/2_2_macros.odb,$(STEPS)/2_3_pins.odb) && \
	  $(call run_step,tapcell,$(STEPS)/2_3_pins.odb,$(STEPS)/2_4_tapcell.odb) && \
	  $(call run_step,pdn,$(STEPS)/2_4_tapcell.odb,$(STEPS)/2_5_pdn.odb) && \
	  $(call run_step,scan_swap,$(STEPS)/2_5_pdn.odb,$(OUT)/floorplan.odb),\
	  $(OUT)/floorplan.odb)

global_place: floorplan
	$(call stage,global_place,$(OUT)/floorplan.odb $(PLACE_SCRIPTS) flow/config.mk $(SDC_FILE),\
	  $(call run_step,global_place,$(OUT)/floorplan.odb,$(STEPS)/3_1_global_place.odb) && \
	  $(call run_step,scan_stitch,$(STEPS)/3_1_global_place.odb,$(OUT)/global_place.odb),\
	  $(OUT)/global_place.odb)

place: global_place
	$(call stage,place,$(OUT)/global_place.odb $(PLACE_SCRIPTS) flow/config.mk $(SDC_FILE),\
	  $(call run_step,detail_place,$(OUT)/global_place.odb,$(OUT)/place.odb),\
	  $(OUT)/place.odb)

report: place
	$(call stage,report,$(OUT)/place.odb $(REPORT_SCRIPTS) flow/config.mk $(SDC_FILE),\
	  for mode in func bist shift; do \
	    echo "  timing $$mode"; \
	    SIGNOFF_MODE=$$mode FLOW_INPUT=$(OUT)/place.odb $(OPENROAD) flow/report_timing.tcl \
	      > $(LOGS)/report_$$mode.log 2>&1 || { tail -n 30 $(LOGS)/report_$$mode.log; exit 1; }; \
	  done && \
	  $(call run_step,report,$(OUT)/place.odb,) && \
	  grep -A 20 "Final congestion report" $(LOGS)/report.log > $(FLOW_REPORTS)/congestion.txt; \
	  touch $(FLOW_REPORTS)/done,\
	  $(FLOW_REPORTS)/done)

check-floorplan: place
	FLOW_INPUT=$(OUT)/place.odb $(OPENROAD) flow/check_floorplan.tcl

# Through global placement. Fails on an unconstrained endpoint, an SDC query that matches
# nothing, an illegal macro placement or an unconnected supply.
ci-flow: global_place
	@set -o pipefail; FLOW_INPUT=$(OUT)/global_place.odb $(OPENROAD) flow/ci_checks.tcl 2>&1 | tee $(LOGS)/ci_checks.log
	@! grep -E "(STA|ORD|ODB)-[0-9]+.*(not found|matches no|no .* match)" $(LOGS)/ci_checks.log

include flow/checks.mk

# CONTINUOUS INTEGRATION
# The bench, coverage and mutants run beside the flow. ci-flow checks the flow through global
# placement; the floorplan check and signoff's early run read the legalized placement, since
# keep-outs hold only after detailed placement.
# The design is the frozen one with ECO 1 and ECO 2 (eco/eco1, eco/eco2), so the function checks
# judge their patched copies of the RTL and testbench.
SIGNOFF = signoff run signoff/nyons_fvu_eco2.toml
CI_OUT = $(BUILD_DIR)/ci

.PHONY: ci
ci: eco2-sources
	@mkdir -p $(CI_OUT)
	@echo "signoff: lock, design, bench, coverage, mutants (log in $(CI_OUT)/function.log)"
	@( $(SIGNOFF) --only lock,design,bench,coverage,mutants -j 6 --out $(CI_OUT)/function \
	  > $(CI_OUT)/function.log 2>&1; echo $$? > $(CI_OUT)/function.status ) & \
	$(MAKE) --no-print-directory ci-flow NUM_CORES=8 && \
	$(MAKE) --no-print-directory place NUM_CORES=8 && \
	FLOW_INPUT=$(OUT)/place.odb $(OPENROAD) flow/check_floorplan.tcl && \
	$(MAKE) --no-print-directory check-capture check-vt check-four-state && \
	$(MAKE) --no-print-directory check-v1 V1_INPUT=tests/faults/v1_stand_in.def && \
	$(MAKE) --no-print-directory check-channels-stand-in && \
	$(SIGNOFF) --early $(OUT)/place.odb --out $(CI_OUT)/early; \
	flow=$$?; wait; cat $(CI_OUT)/function.log; \
	test $$flow -eq 0 && test "$$(cat $(CI_OUT)/function.status)" = 0

# SIGN-OFF
# Rebuilds every result from a clean checkout through the GDS, ECO 1 and ECO 2, then runs every
# check of signoff and the project's own checks on ECO 2's final views. Each part runs even when
# another fails, and the target fails if any did. The log of signoff is in
# $(BUILD_DIR)/signoff.log.
FINAL = $(OUT)/eco2/final
OWN_CHECKS = own-scan own-four-state own-capture own-vt own-floorplan own-clocks own-v1 own-channels

.PHONY: signoff own-checks $(OWN_CHECKS)
# SIGNOFF_ARGS adds options to the run, such as --release --record for a release.
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 6
signoff: final eco2
	@status=0; echo "signoff: every check (log in $(BUILD_DIR)/signoff.log)"; \
	$(SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(BUILD_DIR)/signoff.log 2>&1 || status=1; tail -n 60 $(BUILD_DIR)/signoff.log; \
	$(MAKE) --no-print-directory -k own-checks || status=1; exit $$status

own-checks: $(OWN_CHECKS)
own-scan:
	$(MAKE) --no-print-directory check-scan SCAN_INPUT=$(FINAL)/6_final.odb CHECK_WORK=$(FINAL)/checks
own-four-state:
	$(MAKE) --no-print-directory check-four-state FOUR_STATE_NETLIST=$(FINAL)/6_final.v CHECK_WORK=$(FINAL)/checks
own-capture:
	$(MAKE) --no-print-directory check-capture CAPTURE_INPUT=$(FINAL)/6_final.v
own-vt:
	$(MAKE) --no-print-directory check-vt VT_INPUT=$(FINAL)/6_final.odb
own-floorplan:
	CHECK_UTILIZATION_MAX=70 FLOW_INPUT=$(FINAL)/6_final.odb $(OPENROAD) flow/check_floorplan.tcl
own-clocks:
	$(MAKE) --no-print-directory check-clocks CLOCKS_INPUT=$(FINAL)/6_final.odb CLOCKS_SPEF=$(FINAL)/6_final.spef
own-v1:
	$(MAKE) --no-print-directory check-v1 V1_INPUT=$(FINAL)/6_final.def
own-channels:
	$(MAKE) --no-print-directory check-channels CHANNELS_INPUT=$(FINAL)/6_final.odb

# LAYOUT PICTURE
# make picture PICTURE_INPUT=<odb> PICTURE=runs/<name>.png
PICTURE_INPUT ?= $(OUT)/place.odb
PICTURE ?= $(OUT)/reports/place.png

.PHONY: picture
picture:
	FLOW_INPUT=$(PICTURE_INPUT) PICTURE=$(PICTURE) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl > /dev/null
	PICTURE=$(PICTURE) klayout -b -r flow/picture_scale.py
include flow/route.mk
include flow/eco.mk
include flow/handoff.mk
include eco/eco1/eco1.mk
include eco/eco2/eco2.mk
