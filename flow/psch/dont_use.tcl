# The approved cell list as dont-use for a step that reads a database and repairs without setting it.
# repair_timing_post_place.tcl is such a step: without this, hold repair took HB4xp67 buffers.
set_dont_use $::env(DONT_USE_CELLS)
