# ECO 2: THE INSET'S LAST ROW AT THE INSET'S ARM
# The RTL and testbench changes are patches on copies of ECO 1's sources. The copies are
# synthesized as the ECO's reference netlist, and eco/eco2/eco.tcl copies the changed
# registers' fan-in cone from it into ECO 1's routed database.
ECO2 = $(OUT)/eco2
ECO2_SOURCES = $(ECO2)/src
ECO2_PATCHES = $(ECO1_PATCHES) eco/eco2/rtl.patch eco/eco2/tb.patch

.PHONY: eco2-sources
eco2-sources:
	@rm -rf $(ECO2_SOURCES) && mkdir -p $(ECO2_SOURCES) && cp -r rtl tb model $(ECO2_SOURCES)/ && \
	for file in $(ECO2_PATCHES); do \
	  patch -s -p1 -d $(ECO2_SOURCES) < $$file || { echo "eco2-sources: $$file does not apply"; exit 1; }; \
	done

# SYNTHESIS OF THE PATCHED RTL
# The same synthesis as the frozen design's, on the patched copy. Its netlist is the ECO's
# reference for equivalence.
ECO2_VERILOG = $(addprefix $(ECO2_SOURCES)/,$(VERILOG_FILES))
ECO2_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/config.mk WORK_HOME=$(ECO2)/orfs FLOW_VARIANT=base \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)" VERILOG_FILES="$(ECO2_VERILOG)"
ECO2_RESULTS = $(ECO2)/orfs/results/asap7/$(DESIGN_NAME)/base

.PHONY: eco2-synth
eco2-synth: eco2-sources
	$(call stage,eco2_synth,$(ECO2_VERILOG) eco/eco2/design.json flow/config.mk $(SDC_FILE) flow/synth_canonicalize.tcl,\
	  echo "  yosys eco2"; $(ECO2_ORFS) clean_synth > /dev/null && \
	  $(ECO2_ORFS) synth > $(LOGS)/eco2_synth.log 2>&1 || { tail -n 30 $(LOGS)/eco2_synth.log; exit 1; }; \
	  mkdir -p $(ECO2)/synth && cp $(ECO2_RESULTS)/1_2_yosys.v $(ECO2)/synth/1_synth.v,\
	  $(ECO2)/synth/1_synth.v)

# LAYOUT
# On ECO 1's routed database before fill: the netlist edit with an incremental global route, a
# detailed route of the changed nets as in the ECO passes (flow/eco.mk), then fill, views and
# GDS as in the final stage, with reports of their own.
ECO2_FINAL = $(ECO2)/final
ECO2_REPORTS = $(ECO2)/reports
ECO2_LYT = $(ECO2_FINAL)/klayout.lyt

.PHONY: eco2 eco2-edit eco2-route eco2-final
eco2-edit: eco1-route eco2-synth
	$(call stage,eco2_edit,$(ECO1)/route.odb $(ECO2)/synth/1_synth.v eco/eco2/cone.py eco/eco2/eco.tcl flow/config.mk,\
	  echo "  eco2 edit"; mkdir -p $(ECO2) && \
	  python3 eco/eco2/cone.py $(ECO2)/synth/1_synth.v $(ECO2)/cone.tcl u_frame_control.inset_last_row 13 && \
	  ECO2_CONE=$(ECO2)/cone.tcl FLOW_INPUT=$(ECO1)/route.odb FLOW_OUTPUT=$(ECO2)/edit.odb \
	    $(OPENROAD) eco/eco2/eco.tcl > $(LOGS)/eco2_edit.log 2>&1 || { tail -n 30 $(LOGS)/eco2_edit.log; exit 1; },\
	  $(ECO2)/edit.odb)

eco2-route: eco2-edit
	$(call stage,eco2_route,$(ECO2)/edit.odb flow/eco_route.tcl $(ECO_CARRIED),\
	  $(call eco_route,$(ECO2)/edit.odb,$(ECO2)/route.odb,eco2_route,,),\
	  $(ECO2)/route.odb)

eco2-final: eco2-route
	$(call stage,eco2_final,$(ECO2)/route.odb $(FINAL_SCRIPTS) flow/config.mk $(SDC_FILE),\
	  mkdir -p $(ECO2_FINAL) $(ECO2_REPORTS) && \
	  echo "  eco2 finish" && FLOW_REPORTS=$(ECO2_REPORTS) FLOW_INPUT=$(ECO2)/route.odb FLOW_OUTPUT=$(ECO2_FINAL)/6_final.odb \
	    $(OPENROAD) flow/finish.tcl > $(LOGS)/eco2_finish.log 2>&1 || { tail -n 30 $(LOGS)/eco2_finish.log; exit 1; }; \
	  cp $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(ECO2_FINAL)/tech.lef && \
	  python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(ECO2_LYT) --reference-dir $(ECO2_FINAL) --lef-files $(ECO2_FINAL)/tech.lef \
	    $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	    $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(ADDITIONAL_LEFS) > $(LOGS)/eco2_klayout_tech.log 2>&1 && \
	  echo "  eco2 gds" && \
	  GDS_ALLOW_EMPTY="fakeram.*" klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(ECO2_FINAL)/6_final.def \
	    -rd in_files="$(FINAL_GDS)" -rd seal_file= \
	    -rd out_file=$(ECO2_FINAL)/6_final.gds -rd tech_file=$(ECO2_LYT) \
	    -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/eco2_gds.log 2>&1 || { tail -n 30 $(LOGS)/eco2_gds.log; exit 1; },\
	  $(ECO2_FINAL)/6_final.gds)

# The ECO's layout with its reference netlist and its routed timing as sign-off judges it
eco2: eco2-final eco2-synth $(ECO2_REPORTS)/timing_view/timing_view.txt

$(ECO2_REPORTS)/timing_view/timing_view.txt: $(ECO2_FINAL)/6_final.gds flow/timing_view.tcl flow/corner_libs.tcl
	@$(call timing_view,$(ECO2_FINAL)/6_final.odb,$(ECO2_FINAL)/6_final.spef,$(ECO2_REPORTS)/timing_view)
