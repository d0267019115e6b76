include = "signoff/nyons_fvu.limits.toml"
design = "eco/eco2/design.json"
patience = 4

[files]
synth = "build/nyons_fvu/eco2/synth/1_synth.v"
odb = "build/nyons_fvu/eco2/final/6_final.odb"
gds = "build/nyons_fvu/eco2/final/6_final.gds"

# ECO 2 ON ECO 1'S ROUTED DATABASE
[frozen]
start = "build/nyons_fvu/eco1/route.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "_089108__tree_0_9_buffer", "_148468_", "_148469_", "_148471_", "_148472_", "_148483_",
  "_148484_", "_148485_", "_148486_", "_148487_", "_148488_", "_148489_", "_148490_", "_148491_",
  "_148492_", "_148493_", "_148494_", "_148495_", "_148496_", "_148497_", "_148498_", "_148499_",
  "_148501_", "_148502_", "_148504_", "_148505_", "_148506_", "_148507_", "_148508_", "_148509_",
  "_148510_", "_148513_", "_148514_", "_148515_", "_148516_", "_148517_", "_148518_", "_148519_",
  "_148520_", "_148521_", "_148522_", "_148523_", "_148524_", "_148525_", "_148526_", "_148527_",
  "_148528_", "_148529_", "_148530_", "_148531_", "_148532_", "_148533_", "_148534_", "_148535_",
  "_148536_", "_148537_", "_148538_", "_148539_", "_148540_", "_148541_", "_148542_", "_181770_",
  "_181771_", "_181772_", "_181774_", "_181775_", "_181776_", "_181777_", "_181778_", "_181779_"
]
reason = "ECO 2 copies inset_last_row's new fan-in cone into free sites and removes the old cone (the cells under except), so every other start cell keeps its place, and the clock tree, pins and outline stay as they are; the start is ECO 1's routed database before fill, which the ECO's final stage places again"

# ECO 2'S TARGETS
# The old cone of inset_last_row (70 cells) is the only thing removed, and no other cell
# moves or changes size.
[[goal]]
figure = "cells_removed"
max = 70

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

# MODES
[[mode]]
name = "func"
sdc = ["flow/nyons_fvu.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/nyons_fvu.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/nyons_fvu.sdc"]

# TEST, CLOCK AND RESET PORTS IN FUNC AND BIST
# The specification budgets the test ports only in shift. In func and bist the scan ports carry
# no function and are held to the layer streams' budget, as the SDC times them, and the clock
# and reset pins have the same driver as every other input.
[[timing.port]]
name = "scan_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "clk"
modes = ["func", "bist"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
modes = ["func", "bist"]
driver = "BUFx2_ASAP7_75t_R"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by placement after global placement"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "responses are OKAY (0) or SLVERR (2) only, so bit 0 of each response is always 0 (interface note, AXI4-Lite)"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words and address bits [1:0] are ignored (interface note, AXI4-Lite)"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "asynchronous reset pin, synchronized in three stages on clk and on axi_clk"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode holds both synchronized resets inactive while the chains shift"

# POWER
[power]
workload = "test=workload"
mode = "func"

# FAULTS OF THE PROJECT'S OWN CHECKS
# Planted in the synthesized netlist and the placed database, the views that make checks and
# make ci judge
[[fault]]
name = "netlist_all_slvt"
build = "sed -E 's/_ASAP7_75t_(L|R)\\b/_ASAP7_75t_SL/g' build/nyons_fvu/synth/1_synth.v > build/nyons_fvu/synth/slvt.v && mv -f build/nyons_fvu/synth/slvt.v build/nyons_fvu/synth/1_synth.v"
command = "make check-vt"
says = "check-vt: FAIL, SLVT 100.00%"
needs = ["build/nyons_fvu/synth/1_synth.v"]

[[fault]]
name = "capture_buffered"
build = "openroad -no_init -no_splash -exit tests/faults/capture_buffer.tcl"
command = "make check-capture"
says = "other load fault_capture_buffer/A (BUFx2_ASAP7_75t_R)"
needs = ["build/nyons_fvu/synth/1_synth.v"]

[[fault]]
name = "reset_tied_inactive"
build = "openroad -no_init -no_splash -exit tests/faults/reset_tied.tcl"
command = "make check-four-state"
says = "unknown control samples"
needs = ["build/nyons_fvu/synth/1_synth.v"]

[[fault]]
name = "scan_enable_tied"
build = "openroad -no_init -no_splash -exit tests/faults/scan_enable_tied.tcl"
command = "make check-scan"
says = "chains do not shift as traced"
needs = ["build/nyons_fvu/place.odb"]

# check-floorplan would remake the placement first, so -o place judges the one in the build
[[fault]]
name = "cell_in_macro_halo"
build = "openroad -no_init -no_splash -exit tests/faults/halo_cell.tcl"
command = "make -o place check-floorplan"
says = "sits in the halo of"
needs = ["build/nyons_fvu/place.odb"]

[[fault]]
name = "scan_chain_cut"
build = "openroad -no_init -no_splash -exit tests/faults/chain_cut.tcl"
command = "make -o place check-floorplan"
says = "breaks after"
needs = ["build/nyons_fvu/place.odb"]

# check-channels is judged on a stand-in: the placed database with one hold cell added outside
# the channels, which passes (make ci); the fault adds another hold cell in a channel first.
[[fault]]
name = "hold_cell_in_channel"
build = "openroad -no_init -no_splash -exit tests/faults/channel_hold.tcl"
command = "make check-channels-stand-in"
says = "check-channels: FAIL, 1 hold cells in macro channels"
needs = ["build/nyons_fvu/place.odb"]

# check-v1 is judged on a stand-in DEF of one clock gate and one routed V1, which passes; the
# patch moves the V1 to where the router left it beside clk_icg_31_11 in r20.
[[fault]]
name = "v1_corner_spacing"
patch = "tests/faults/v1_corner.patch"
command = "make check-v1 V1_INPUT=tests/faults/v1_stand_in.def"
says = "check-v1: FAIL, 1 V1 pairs closer than 23 nm"

# check-clocks misses its limits on the routed block (see signoff/pending), so its fault is
# planted in a stand-in clock tree that meets them in every mode at both corners.
[[fault]]
name = "clock_leaf_detour"
patch = "tests/faults/clock_detour.patch"
command = "make check-clocks CLOCKS_INPUT=tests/faults/clock_tree.v CLOCKS_SPEF=tests/faults/clock_tree.spef"
says = "check-clocks: FAIL in func at slow"
