# ---------------------------------------------------------------------------
# top_layout.mk : router settings of the top's layout
# ---------------------------------------------------------------------------

# Repair settings of the router's own, sourced by the top's route stage
TOP_ROUTE_HOOK := tools/top_route_hook.tcl

# Repair settings of the router's own, sourced by the I/O ECO before its
# repair of the moved outputs
ECO_REPAIR_HOOK := tools/eco_repair_hook.tcl
