# ---------------------------------------------------------------------------
# top_route_hook.tcl : laypnr repair settings for the top's route
# ---------------------------------------------------------------------------

# No limit asks for crosstalk repair, which put 5,324 buffers on 4,838 top
# nets (282 buffers on 272 nets without it).
set_signoff_parts -noise_cures 0
