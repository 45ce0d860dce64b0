# ==========================================================================
# cts_tree.tcl   Router hook after the clock trees
# ==========================================================================

# The gated branches come out of the builder up to half a nanosecond apart
# from the plain ones, so the tree is evened out against the skew bound
# before timing is repaired.
repair_clock_tree -max_skew $::max_skew
