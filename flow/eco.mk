# POST-ROUTE ECO
# Between route and final, four passes, each in a session of its own on its input's
# parasitics, extracted in a session before it, with incremental global routes: the clock pass
# swaps cells of near-critical paths to SLVT, splits the clock leaves over the slew target,
# gives the late port registers a leaf of their own and moves clock gates off a V1 spacing
# conflict. Its database is then routed in detail and extracted, only for parasitics: the SS
# pass reads that extraction whole, and the FF and shift passes read its part for the clock
# nets that the clock pass changed (flow/spef_nets.py) over their own input's, so that every
# pass times the changed clock tree on routed parasitics. The passes go on from the clock
# pass's own database, because the resizer cannot repair on the routed one (RSZ-0074 on
# net73651, the enable net of a clock gate that the pass moved, in r23's first attempt). The
# SS pass repairs slew and setup, the FF pass hold in the flow's mode and the shift pass hold
# in shift mode. All changed nets are then routed in detail, extracted and timed in the
# single-corner view.
include flow/timing_view.mk

ECO_SCRIPTS = $(addprefix flow/,corner_libs.tcl clock_report.tcl eco_extract.tcl eco.tcl corners.tcl eco_route.tcl spef_nets.py)
ECO = $(OUT)/eco

.PHONY: eco eco-route eco-hold
eco: $(FLOW_REPORTS)/eco_view/timing_view.txt

$(FLOW_REPORTS)/eco_view/timing_view.txt: $(OUT)/route_hold.odb flow/timing_view.tcl flow/corner_libs.tcl
	@$(call timing_view,$(OUT)/route_hold.odb,$(OUT)/route_hold.spef,$(FLOW_REPORTS)/eco_view)

$(OUT)/route_eco.odb: eco-route
eco-route: route
	$(call stage,eco,$(OUT)/route.odb $(ECO_SCRIPTS) flow/config.mk $(SDC_FILE),\
	  mkdir -p $(ECO) && : > $(ECO_CARRIED) && \
	  $(call run_step,eco_extract,$(OUT)/route.odb,$(ECO)/route.spef) && \
	  mv $(LOGS)/eco_extract.log $(LOGS)/eco_extract_route.log && \
	  echo "  eco clock" && $(call run_eco,$(OUT)/route.odb,$(ECO)/eco_clock.odb,eco_clock,ECO_CORNER=SS ECO_MODE=clock ECO_SPEF=$(ECO)/route.spef) && \
	  $(call eco_route,$(ECO)/eco_clock.odb,$(ECO)/eco_clock_routed.odb,eco_clock_route,clock,$(ECO_CARRIED)) && \
	  python3 flow/spef_nets.py $(ECO)/eco_clock_routed.spef $(ECO)/eco_clock_nets.txt $(ECO)/eco_clock_nets.spef && \
	  echo "  eco SS" && $(call run_eco,$(ECO)/eco_clock.odb,$(ECO)/eco_SS.odb,eco_SS,ECO_CORNER=SS ECO_SPEF=$(ECO)/eco_clock_routed.spef) && \
	  $(call run_step,eco_extract,$(ECO)/eco_SS.odb,$(ECO)/eco_SS.spef) && \
	  echo "  eco FF" && $(call run_eco,$(ECO)/eco_SS.odb,$(ECO)/eco_FF.odb,eco_FF,ECO_CORNER=FF ECO_SPEF=$(ECO)/eco_SS.spef ECO_CLOCK_SPEF=$(ECO)/eco_clock_nets.spef) && \
	  $(call run_step,eco_extract,$(ECO)/eco_FF.odb,$(ECO)/eco_FF.spef) && \
	  echo "  eco shift" && $(call run_eco,$(ECO)/eco_FF.odb,$(ECO)/eco_shift.odb,eco_shift,ECO_CORNER=FF ECO_MODE=shift ECO_SPEF=$(ECO)/eco_FF.spef ECO_CLOCK_SPEF=$(ECO)/eco_clock_nets.spef) && \
	  $(call eco_route,$(ECO)/eco_shift.odb,$(OUT)/route_eco.odb,eco_route,clock SS FF shift,$(ECO_CARRIED)),\
	  $(OUT)/route_eco.odb)

# $(1) input database, $(2) output database, $(3) log, $(4) the pass's settings. A pass stopped by RSZ-0074 (a net whose
# global route misses a pin) has written the net to its list, $(ECO)/$(3)_stale_nets.txt, and
# runs again in a new session with the nets of the list dont_touch, at most five sessions; the
# stopped sessions' logs are kept as $(3)_stopped_N.log.
run_eco = : > $(ECO)/$(3)_stale_nets.txt; \
  for session in 1 2 3 4 5; do \
    if $(4) ECO_STALE_NETS_FILE=$(ECO)/$(3)_stale_nets.txt FLOW_INPUT=$(1) FLOW_OUTPUT=$(2) \
      $(OPENROAD) flow/eco.tcl > $(LOGS)/$(3).log 2>&1; then break; fi; \
    if [ $$session = 5 ] || ! grep -q "stale global route: RSZ-0074 on net" $(LOGS)/$(3).log; then \
      tail -n 30 $(LOGS)/$(3).log; exit 1; \
    fi; \
    mv $(LOGS)/$(3).log $(LOGS)/$(3)_stopped_$$session.log; \
    echo "  $(3): stopped by RSZ-0074 on $$(tail -n 1 $(ECO)/$(3)_stale_nets.txt), runs again with it dont_touch"; \
  done

# A detailed route of this block takes about 23 GB, so each attempt starts only with
# ECO_ROUTE_MEMORY_GB available. An attempt stopped by DRT-1231 names its net, and the next
# one destroys that net's wires as well. ECO_ROUTE_NETS are destroyed from the first attempt:
# _003297_, whose scan input upscaler_half.column_ends[4][49]/SI stopped the first detailed
# route of the ECO with DRT-1231 in r20, r21 and r22 alike, and routed clean on the retry, at
# a cost of about 15 minutes a run; net48931_tree_0_989 and net48931_tree_0_860, scan-enable
# nets of the half-line capture registers made at placement, which stopped r25's routes at
# half_line[3].u_sram.rdata[102]/SE (every route of its ECO and hold pass) and
# half_line[0].u_sram.rdata[28]/SE (its last ECO route), about 18 minutes an attempt.
# Each net that stops a route is carried to the later routes of the ECO and of its hold pass
# (ECO_CARRIED, ECO_CARRIED_NETS), which destroy its wires from their first attempt: in r25
# the same net stopped each of them again.
ECO_ROUTE_ATTEMPTS ?= 4
ECO_ROUTE_MEMORY_GB ?= 28
ECO_ROUTE_NETS ?= _003297_ net48931_tree_0_989 net48931_tree_0_860
ECO_CARRIED = $(ECO)/route_carried_nets.txt

# $(1) input database, $(2) output database (its extraction beside it, .spef), $(3) log name,
# $(4) the passes whose congestion reports the route checks, $(5) the file that takes the
# carried nets for the routes after it (none for the hold pass's route, the last)
eco_route = nets="$(ECO_ROUTE_NETS)"; carried="$$(cat $(ECO_CARRIED))" || exit 1; routed=0; \
  for attempt in $$(seq $(ECO_ROUTE_ATTEMPTS)); do \
    available=$$(free -g | awk "/^Mem:/ {print \$$7}"); \
    if [ $$available -lt $(ECO_ROUTE_MEMORY_GB) ]; then \
      echo "eco_route: $$available GB available, $(ECO_ROUTE_MEMORY_GB) GB needed"; exit 1; \
    fi; \
    echo "  $(3) $$attempt, rerouting $$nets$${carried:+, carried $$carried}"; \
    if ECO_ROUTE_NAME=$(3) ECO_ROUTE_PASSES="$(4)" ECO_REROUTE_NETS="$$nets" ECO_CARRIED_NETS="$$carried" \
      FLOW_INPUT=$(1) FLOW_OUTPUT=$(2) \
      openroad -threads $(ROUTE_CORES) -no_init -no_splash -exit flow/eco_route.tcl > $(LOGS)/$(3)_$$attempt.log 2>&1; then \
      routed=1; break; \
    fi; \
    if [ ! -s $(FLOW_REPORTS)/eco_route_retry.txt ]; then tail -n 30 $(LOGS)/$(3)_$$attempt.log; exit 1; fi; \
    carried="$$carried $$(cat $(FLOW_REPORTS)/eco_route_retry.txt)"; \
  done; \
  [ $$routed = 1 ] || { echo "eco_route: DRT-1231 in each of $(ECO_ROUTE_ATTEMPTS) attempts"; exit 1; }$(if $(5),; \
  echo $$carried > $(5))

# POST-ROUTE HOLD PASS
# On the ECO's routed database and extraction (flow/eco_hold.tcl): an SS session lists the
# endpoints near a setup miss, and an FF session swaps the hold buffers of the endpoints near
# a hold miss for delay cells, timed on the routed parasitics. The swapped cells' nets are then
# routed in detail and extracted. With no swap, the ECO's database and extraction go on as
# they are.
ECO_HOLD_SCRIPTS = $(addprefix flow/,corner_libs.tcl clock_report.tcl eco_hold.tcl v1_cuts.tcl corners.tcl eco_route.tcl)
$(OUT)/route_hold.odb: eco-hold
eco-hold: eco-route
	$(call stage,eco_hold,$(OUT)/route_eco.odb $(OUT)/route_eco.spef $(ECO_CARRIED) $(ECO_HOLD_SCRIPTS) flow/config.mk $(SDC_FILE),\
	  mkdir -p $(ECO) && \
	  echo "  eco hold SS" && ECO_CORNER=SS ECO_SPEF=$(OUT)/route_eco.spef $(call run_eco_hold,eco_hold_SS) && \
	  echo "  eco hold FF" && ECO_CORNER=FF ECO_SPEF=$(OUT)/route_eco.spef $(call run_eco_hold,eco_hold_FF) && \
	  if [ -s $(ECO)/hold_swaps.txt ]; then \
	    $(call eco_route,$(ECO)/eco_hold.odb,$(OUT)/route_hold.odb,eco_hold_route,); \
	  else \
	    cp $(OUT)/route_eco.odb $(OUT)/route_hold.odb && cp $(OUT)/route_eco.spef $(OUT)/route_hold.spef; \
	  fi,\
	  $(OUT)/route_hold.odb)

# $(1) log
run_eco_hold = FLOW_INPUT=$(OUT)/route_eco.odb FLOW_OUTPUT=$(ECO)/eco_hold.odb $(OPENROAD) flow/eco_hold.tcl \
  > $(LOGS)/$(1).log 2>&1 || { tail -n 30 $(LOGS)/$(1).log; exit 1; }
