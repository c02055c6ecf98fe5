# =============================================================================
# dont_use.tcl - barred cells for steps that repair before placement
# =============================================================================

# The stock floorplan and post-placement repair steps read no dont-use list,
# and took RVT flops and barred xp67 hold buffers without it
set_dont_use $::env(DONT_USE_CELLS)
