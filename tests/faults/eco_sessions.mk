# Planted input for flow/eco.mk's stop after five sessions: a stand-in for OpenROAD that ends
# its first FAULT_STOPS sessions as a pass stopped by RSZ-0074 does, naming a new net each time,
# and ends the next one with exit code 0. Run from the project's root:
#   make -f tests/faults/eco_sessions.mk eco-sessions FAULT_OUT=<empty folder>
# With FAULT_STOPS = 5 (every session) the recipe must stop with exit code 1 after the fifth
# session (make: exit code 2), with four logs kept as eco_SS_stopped_N.log; with FAULT_STOPS = 1
# it must end with exit code 0 after the second session.
FAULT_OUT ?= /tmp/eco_sessions
export FAULT_STOPS ?= 5
OUT = $(FAULT_OUT)
LOGS = $(OUT)/logs
OPENROAD = bash tests/faults/eco_sessions_stub.sh
include flow/eco.mk

.PHONY: eco-sessions
eco-sessions:
	@mkdir -p $(ECO) $(LOGS) && $(call run_eco,in.odb,out.odb,eco_SS,ECO_CORNER=SS)
