# ECO 1: ACTIVE_END AT THE FRAME'S START EDGE
# The RTL and testbench changes are patches on copies of the frozen sources. The copies are
# synthesized as the ECO's reference netlist, and eco/eco1/eco.tcl copies the changed
# registers' fan-in cone from it into the frozen design's routed database.
ECO1 = $(OUT)/eco1
ECO1_SOURCES = $(ECO1)/src
ECO1_PATCHES = eco/eco1/rtl.patch eco/eco1/tb.patch

.PHONY: eco1-sources
eco1-sources:
	@rm -rf $(ECO1_SOURCES) && mkdir -p $(ECO1_SOURCES) && cp -r rtl tb model $(ECO1_SOURCES)/ && \
	for file in $(ECO1_PATCHES); do \
	  patch -s -p1 -d $(ECO1_SOURCES) < $$file || { echo "eco1-sources: $$file does not apply"; exit 1; }; \
	done

# SYNTHESIS OF THE PATCHED RTL
# The same synthesis as the frozen design's, on the patched copy. Its netlist is the ECO's
# reference for equivalence.
ECO1_VERILOG = $(addprefix $(ECO1_SOURCES)/,$(VERILOG_FILES))
ECO1_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/config.mk WORK_HOME=$(ECO1)/orfs FLOW_VARIANT=base \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)" VERILOG_FILES="$(ECO1_VERILOG)"
ECO1_RESULTS = $(ECO1)/orfs/results/asap7/$(DESIGN_NAME)/base

.PHONY: eco1-synth
eco1-synth: eco1-sources
	$(call stage,eco1_synth,$(ECO1_VERILOG) eco/eco1/design.json flow/config.mk $(SDC_FILE) flow/synth_canonicalize.tcl,\
	  echo "  yosys eco1"; $(ECO1_ORFS) clean_synth > /dev/null && \
	  $(ECO1_ORFS) synth > $(LOGS)/eco1_synth.log 2>&1 || { tail -n 30 $(LOGS)/eco1_synth.log; exit 1; }; \
	  mkdir -p $(ECO1)/synth && cp $(ECO1_RESULTS)/1_2_yosys.v $(ECO1)/synth/1_synth.v,\
	  $(ECO1)/synth/1_synth.v)

# LAYOUT
# On the frozen design's database after its hold pass: the netlist edit with an incremental
# global route, a detailed route of the changed nets as in the ECO passes (flow/eco.mk), then
# fill, views and GDS as in the final stage, with reports of their own.
ECO1_FINAL = $(ECO1)/final
ECO1_REPORTS = $(ECO1)/reports
ECO1_LYT = $(ECO1_FINAL)/klayout.lyt

.PHONY: eco1 eco1-edit eco1-route eco1-final
eco1-edit: eco-hold eco1-synth
	$(call stage,eco1_edit,$(OUT)/route_hold.odb $(ECO1)/synth/1_synth.v eco/eco1/cone.py eco/eco1/eco.tcl flow/config.mk,\
	  echo "  eco1 edit"; mkdir -p $(ECO1) && python3 eco/eco1/cone.py $(ECO1)/synth/1_synth.v $(ECO1)/cone.tcl && \
	  ECO1_CONE=$(ECO1)/cone.tcl FLOW_INPUT=$(OUT)/route_hold.odb FLOW_OUTPUT=$(ECO1)/edit.odb \
	    $(OPENROAD) eco/eco1/eco.tcl > $(LOGS)/eco1_edit.log 2>&1 || { tail -n 30 $(LOGS)/eco1_edit.log; exit 1; },\
	  $(ECO1)/edit.odb)

eco1-route: eco1-edit
	$(call stage,eco1_route,$(ECO1)/edit.odb flow/eco_route.tcl $(ECO_CARRIED),\
	  $(call eco_route,$(ECO1)/edit.odb,$(ECO1)/route.odb,eco1_route,,),\
	  $(ECO1)/route.odb)

eco1-final: eco1-route
	$(call stage,eco1_final,$(ECO1)/route.odb $(FINAL_SCRIPTS) flow/config.mk $(SDC_FILE),\
	  mkdir -p $(ECO1_FINAL) $(ECO1_REPORTS) && \
	  echo "  eco1 finish" && FLOW_REPORTS=$(ECO1_REPORTS) FLOW_INPUT=$(ECO1)/route.odb FLOW_OUTPUT=$(ECO1_FINAL)/6_final.odb \
	    $(OPENROAD) flow/finish.tcl > $(LOGS)/eco1_finish.log 2>&1 || { tail -n 30 $(LOGS)/eco1_finish.log; exit 1; }; \
	  cp $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(ECO1_FINAL)/tech.lef && \
	  python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(ECO1_LYT) --reference-dir $(ECO1_FINAL) --lef-files $(ECO1_FINAL)/tech.lef \
	    $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	    $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(ADDITIONAL_LEFS) > $(LOGS)/eco1_klayout_tech.log 2>&1 && \
	  echo "  eco1 gds" && \
	  GDS_ALLOW_EMPTY="fakeram.*" klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(ECO1_FINAL)/6_final.def \
	    -rd in_files="$(FINAL_GDS)" -rd seal_file= \
	    -rd out_file=$(ECO1_FINAL)/6_final.gds -rd tech_file=$(ECO1_LYT) \
	    -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/eco1_gds.log 2>&1 || { tail -n 30 $(LOGS)/eco1_gds.log; exit 1; },\
	  $(ECO1_FINAL)/6_final.gds)

# The ECO's layout with its reference netlist and its routed timing as sign-off judges it
eco1: eco1-final eco1-synth $(ECO1_REPORTS)/timing_view/timing_view.txt

$(ECO1_REPORTS)/timing_view/timing_view.txt: $(ECO1_FINAL)/6_final.gds flow/timing_view.tcl flow/corner_libs.tcl
	@$(call timing_view,$(ECO1_FINAL)/6_final.odb,$(ECO1_FINAL)/6_final.spef,$(ECO1_REPORTS)/timing_view)
