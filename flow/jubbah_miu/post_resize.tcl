# ----------------------------------------------------------------------
# post_resize.tcl    Setup repair on the placed top, before legalizing
# ----------------------------------------------------------------------

# The stock flow repairs setup only once the clock tree is built. The
# die-wide crossbar paths are sized and buffered here already, so that
# placed timing is read after the same repair that the tree step runs.
repair_timing_helper -setup
