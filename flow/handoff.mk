# HAND-OFF
# The views that the chip integration receives, built from the routed final views into
# $(OUT)/handoff. make handoff reads every view back in the tool that uses it and stops at the
# first FAIL line. make pins-doc HANDOFF_RUN=<run> renews doc/pins.rst from the pin table.
HANDOFF = $(OUT)/handoff
HANDOFF_FINAL = $(OUT)/eco2/final
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_LOGS = $(HANDOFF)/logs
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func bist shift
HANDOFF_MODEL_MODES = func bist
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_OPENROAD = PLATFORM_DIR=$(PLATFORM_DIR) openroad -threads 1 -no_init -no_splash -exit
HANDOFF_STA = sta -threads 1 -no_init -no_splash -exit
HANDOFF_SHOW = grep -v -e '^\[INFO' -e '^\[WARNING STA-1212' -e '^\[WARNING STA-1111'

HANDOFF_GDS = $(HANDOFF)/gds/nyons_fvu.gds
HANDOFF_LEF = $(HANDOFF)/lef/nyons_fvu.lef
HANDOFF_NETLIST = $(HANDOFF)/netlist/nyons_fvu.v
HANDOFF_LVS = $(HANDOFF)/netlist/nyons_fvu_lvs.v
HANDOFF_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/spef/nyons_fvu_$(corner).spef)
HANDOFF_SDCS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF)/sdc/nyons_fvu_$(mode)_$(corner).sdc))
HANDOFF_LIBS = $(foreach mode,$(HANDOFF_MODEL_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF)/lib/nyons_fvu_$(mode)_$(corner).lib))
HANDOFF_PINS = $(HANDOFF)/pins/pins.csv
HANDOFF_PINS_DOC = $(HANDOFF)/pins/pins.rst
HANDOFF_CHAINS = $(HANDOFF)/scan/scan_chains.csv
HANDOFF_MODELS_REPORT = $(HANDOFF)/reports/models.txt
HANDOFF_VIEWS = $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_NETLIST) $(HANDOFF_LVS) $(HANDOFF_SPEFS) \
  $(HANDOFF_SDCS) $(HANDOFF_LIBS) $(HANDOFF_PINS) $(HANDOFF_PINS_DOC) $(HANDOFF_CHAINS)

# LIBERTY FOR TIMING
# The kit's ICG cells carry the condition 'when : "(ENA) + (!ENA * SE)"' on their clock arcs.
# With SE held at 1, as in shift mode, OpenSTA passes no clock edge through them, so the
# 9,905 registers behind clock gates had no clock in the hand-off's shift sessions (r29: the
# mean clock arrival that places the port budgets was taken over the 12,743 ungated registers
# alone, 314.9 ps at SS against 323.8 ps over all 22,648, and the shift file named another
# reference register than sign-off). Sign-off times them through a copy of the kit's SEQ
# files without that condition. The hand-off's timing sessions read such copies, made at run
# time in its work folder; the kit's files are not changed.
HANDOFF_LIBERTY = $(HANDOFF_WORK)/liberty
HANDOFF_SEQ_COPIES = $(foreach vt,L R SL,$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF_LIBERTY)/asap7sc7p5t_SEQ_$(vt)VT_$(corner)_nldm_220123.lib))
HANDOFF_TIMING_LIBS = $(foreach lib,$(FLOW_LIBS),$(if $(findstring _SEQ_,$(lib)),$(HANDOFF_LIBERTY)/$(notdir $(lib)),$(lib)))

# Each copy must lose the condition on each of its ICG cells' arcs, and nothing else.
$(HANDOFF_LIBERTY)/asap7sc7p5t_SEQ_%.lib: $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_%.lib
	@mkdir -p $(@D)
	@sed '/^ *when : "(ENA) + (!ENA \* SE)";$$/d' $< > $@.tmp
	@removed=$$(( $$(wc -l < $<) - $$(wc -l < $@.tmp) )); \
	  conditions=$$(grep -c 'when : "(ENA) + (!ENA \* SE)";' $<); \
	  if [ $$removed -lt 1 ] || [ $$removed -ne $$conditions ]; then \
	    echo "handoff-liberty: FAIL, $$removed lines removed from $< for $$conditions ICG conditions"; rm -f $@.tmp; exit 1; fi
	@mv $@.tmp $@

# $(1) script, $(2) log, $(3) the script's inputs as environment settings
handoff_step = mkdir -p $(@D) $(HANDOFF_LOGS) $(HANDOFF_WORK) && echo "  $(2)" && \
  $(3) $(HANDOFF_OPENROAD) flow/$(1).tcl > $(HANDOFF_LOGS)/$(2).log 2>&1 \
  || { $(HANDOFF_SHOW) $(HANDOFF_LOGS)/$(2).log | tail -n 20; rm -f $@; exit 1; }

.PHONY: handoff handoff-views handoff-readback pins-doc

handoff: handoff-readback $(HANDOFF_MODELS_REPORT)
	@echo "handoff: views in $(HANDOFF)"

handoff-views: $(HANDOFF_VIEWS)

# COPIES
$(HANDOFF_GDS): $(HANDOFF_FINAL)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_NETLIST): $(HANDOFF_FINAL)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

# The kit has one extraction rule set, so the flow's extraction serves every corner. The
# corners' files are links to one copy.
$(HANDOFF)/spef/nyons_fvu_SS.spef: $(HANDOFF_FINAL)/6_final.spef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/spef/nyons_fvu_%.spef: $(HANDOFF)/spef/nyons_fvu_SS.spef
	ln -f $< $@

# FROM THE DATABASE
$(HANDOFF_LEF): $(HANDOFF_FINAL)/6_final.odb flow/handoff_lef.tcl
	@$(call handoff_step,handoff_lef,lef,CHECK_INPUT=$< HANDOFF_OUTPUT=$@)

$(HANDOFF_LVS): $(HANDOFF_FINAL)/6_final.odb flow/handoff_netlist.tcl
	@$(call handoff_step,handoff_netlist,netlist_lvs,CHECK_INPUT=$< HANDOFF_OUTPUT=$@)

$(HANDOFF_PINS): $(HANDOFF_FINAL)/6_final.odb flow/handoff_pins.tcl
	@$(call handoff_step,handoff_pins,pins,CHECK_INPUT=$< HANDOFF_OUTPUT=$@)

$(HANDOFF_PINS_DOC): $(HANDOFF_PINS) flow/handoff_pins_doc.py
	@python3 flow/handoff_pins_doc.py $< $@ --run $(or $(HANDOFF_RUN),"(unnamed)")

$(HANDOFF_CHAINS): $(HANDOFF_FINAL)/6_final.odb flow/handoff_scan.tcl
	@$(call handoff_step,handoff_scan,scan,CHECK_INPUT=$< HANDOFF_OUTPUT=$@)

# CONSTRAINTS
# One session a mode and corner with the project's SDC, written out with every value
# resolved. The port budgets count from the register nearest the mean clock arrival, which
# differs between corners (r29's func files: a register at SS whose early arrival at FF lay
# 25 ps before the capture register's late one gave hold -10.1 ps at FF), so each corner has
# its own file, as sign-off places the budgets at each corner's own mean.
handoff_mode = $(word 1,$(subst _, ,$(1)))
handoff_corner = $(word 2,$(subst _, ,$(1)))

$(HANDOFF)/sdc/nyons_fvu_%.sdc: $(HANDOFF_NETLIST) $(HANDOFF_SPEFS) $(SDC_FILE) $(HANDOFF_SEQ_COPIES) \
    flow/handoff_constraints.tcl
	@$(call handoff_step,handoff_constraints,sdc_$*,SIGNOFF_MODE=$(call handoff_mode,$*) \
	  HANDOFF_CORNER=$(call handoff_corner,$*) FLOW_LIBS="$(HANDOFF_TIMING_LIBS)" CHECK_INPUT=$(HANDOFF_NETLIST) \
	  HANDOFF_SPEF=$(HANDOFF)/spef/nyons_fvu_$(call handoff_corner,$*).spef HANDOFF_OUTPUT=$@ HANDOFF_WORK=$(HANDOFF_WORK))

# TIMING MODELS

# One session a mode and corner: with several corners loaded, the model of the fast corner
# takes the slow corner's clock-to-output and loses its hold figures.
$(HANDOFF)/lib/nyons_fvu_%.lib: $(HANDOFF_SDCS) $(HANDOFF_SPEFS) $(HANDOFF_NETLIST) flow/handoff_model.tcl
	@$(call handoff_step,handoff_model,model_$*,SIGNOFF_MODE=$(call handoff_mode,$*) \
	  HANDOFF_CORNER=$(call handoff_corner,$*) HANDOFF_SDC=$(HANDOFF)/sdc/nyons_fvu_$*.sdc \
	  FLOW_LIBS="$(HANDOFF_TIMING_LIBS)" \
	  HANDOFF_SPEF=$(HANDOFF)/spef/nyons_fvu_$(call handoff_corner,$*).spef CHECK_INPUT=$(HANDOFF_NETLIST) \
	  HANDOFF_OUTPUT=$@ HANDOFF_WORK=$(HANDOFF_WORK))

$(HANDOFF_MODELS_REPORT): $(HANDOFF_LIBS) flow/handoff_compare.py
	@mkdir -p $(@D)
	@python3 flow/handoff_compare.py --report $@ \
	  $(foreach mode,$(HANDOFF_MODEL_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	    $(mode):$(corner):$(HANDOFF)/lib/nyons_fvu_$(mode)_$(corner).lib:$(HANDOFF_WORK)/ports_$(mode)_$(corner).tsv)) \
	  || { mv $@ $(@D)/models.failed.txt; exit 1; }

# READBACK
# The abstract and the models in OpenROAD, the models again in OpenSTA, the netlist with the
# parasitics of every corner and the standalone SDC of every mode and corner in OpenSTA, the
# layout in KLayout. Each standalone SDC must give the worst slacks of the project's SDC in
# its mode at its corner.
handoff-readback: $(HANDOFF_VIEWS)
	@set -o pipefail; mkdir -p $(HANDOFF_LOGS); \
	signals=$$(( $$(grep -c -v ',supply$$' $(HANDOFF_PINS)) - 1 )); \
	HANDOFF_LEF=$(HANDOFF_LEF) HANDOFF_LIBS="$(HANDOFF_LIBS)" HANDOFF_SIGNAL_PINS=$$signals \
	  $(HANDOFF_OPENROAD) flow/handoff_read_views.tcl 2>&1 | tee $(HANDOFF_LOGS)/read_openroad.log \
	  | grep '^handoff-readback' && \
	HANDOFF_LIBS="$(HANDOFF_LIBS)" HANDOFF_SIGNAL_PINS=$$signals \
	  $(HANDOFF_STA) flow/handoff_read_views.tcl 2>&1 | tee $(HANDOFF_LOGS)/read_sta.log \
	  | grep '^handoff-readback' && \
	CHECK_INPUT=$(HANDOFF_LVS) $(HANDOFF_OPENROAD) flow/handoff_read_netlist.tcl 2>&1 \
	  | tee $(HANDOFF_LOGS)/read_lvs.log | grep '^handoff-readback' && \
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  SIGNOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_NETLIST=$(HANDOFF_NETLIST) \
	    FLOW_LIBS="$(HANDOFF_TIMING_LIBS)" \
	    HANDOFF_SPEF=$(HANDOFF)/spef/nyons_fvu_$$corner.spef HANDOFF_SDC=$(HANDOFF)/sdc/nyons_fvu_$${mode}_$$corner.sdc \
	    HANDOFF_PROJECT_SLACK=$(HANDOFF_WORK)/project_$${mode}_$$corner.txt \
	    $(HANDOFF_STA) flow/handoff_read_timing.tcl 2>&1 | tee $(HANDOFF_LOGS)/read_$${mode}_$$corner.log \
	    | grep '^handoff-readback' || exit 1; \
	done; done && \
	$(HANDOFF_PYTHON) flow/handoff_read_gds.py $(HANDOFF_GDS) nyons_fvu \
	  $$(awk '/^  SIZE/ {print $$2, $$4}' $(HANDOFF_LEF))

pins-doc: $(HANDOFF_PINS)
	@test -n "$(HANDOFF_RUN)" || { echo "pins-doc: name the run, e.g. make pins-doc HANDOFF_RUN=r12"; exit 1; }
	@python3 flow/handoff_pins_doc.py $< doc/pins.rst --run $(HANDOFF_RUN)
