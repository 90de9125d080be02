# ---------------------------------------------------------------------------
# top_layout.mk : router settings of the top's layout
# ---------------------------------------------------------------------------

# Repair settings of the router's own, sourced by the top's route stage
TOP_ROUTE_HOOK := tools/top_route_hook.tcl
