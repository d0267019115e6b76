# Stand-in for OpenROAD in tests/faults/eco_sessions.mk: appends a new net to the pass's list
# and ends as a pass of flow/eco.tcl ends when RSZ-0074 stops its repair, for the first
# FAULT_STOPS sessions; the next session ends with exit code 0.
stopped=$(wc -l < "$ECO_STALE_NETS_FILE")
if [ "$stopped" -ge "$FAULT_STOPS" ]; then echo "stand-in pass ends"; exit 0; fi
net="stub_net_$(( $(wc -l < "$ECO_STALE_NETS_FILE") + 1 ))"
echo "$net" >> "$ECO_STALE_NETS_FILE"
echo "[ERROR RSZ-0074] stand-in for a net whose global route misses a pin"
echo "stale global route: RSZ-0074 on net $net, written to $ECO_STALE_NETS_FILE; the pass runs again with it dont_touch"
exit 1
