export DESIGN_NAME = nyons_fvu
export PLATFORM = asap7

# SOURCES
export VERILOG_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export SDC_FILE = flow/nyons_fvu.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_CANONICALIZE_TCL = flow/synth_canonicalize.tcl

MACROS = fakeram_256x128 fakeram7_256x256 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# SYNTHESIS
# LVT comes first, so flops and clock buffers are LVT. The kit's adder map and the generic
# ABC pass in synth are left out, because the slow-corner map of ABC alone is faster here.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 941
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0

# The platform sets DONT_USE_CELLS itself, so the flow passes this list on the command line.
# DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# PLACE AND ROUTE
# Libraries of the slow corner, in the flavours that synthesis used
FLOW_SLOW_LIBS = $(foreach vt,L R SL,\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz) \
  $(ADDITIONAL_LIBS)

FLOW_MIN_LAYER = M2
FLOW_MAX_LAYER = M7
FLOW_PLACE_DENSITY = 0.62
FLOW_SCAN_CHAINS = 24
