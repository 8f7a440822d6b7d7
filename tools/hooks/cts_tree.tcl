# ============================================================================
# cts_tree.tcl : skew limit of the router's tree builder
# ============================================================================

# laypnr's clock_tree_synthesis spends skew on timing unless -max_skew bounds
# it, which the port registers' spread around the mean arrival cannot take.
lappend tree_options -max_skew $clock_skew_limit
