# REGISTER ARRAYS
# Unpacked arrays here are flip-flops, not RAMs. Map them before synthesis widens them, so that
# their flip-flops keep the indices of the RTL, as the sign-off read of the RTL names them.
memory_collect
memory_map

# CLOCK GATE ENABLE
# The AXI clock gate's enable register and u_raster.axi_edge_next both sample axi_phase, and
# opt_merge would fold them into one. Keep both, so the gate's enable keeps its own register.
setattr -set keep 1 w:phase_q w:axi_edge_next %u %ci1 t:\$dff %i
