# ---------------------------------------------------------------------------
# eco_repair_hook.tcl : laypnr repair settings for the top's I/O ECO
# ---------------------------------------------------------------------------

# With its default cost of area, setup repair of the moved prediction
# outputs stopped after sizing alone, 95 ps short of its target, with
# RSZ-9933 (further steps gained less than they cost). The ECO is bounded by
# its count of changed cells, not by area, so area is priced lower and the
# repair takes its full effort (run R14).
set_opt_config -area_per_period 30 -effort high
