# ============================================================================
# cts.tcl  Skew bound for laypnr's tree builder
# ============================================================================

# Without -max_skew the tree builder spends skew on setup: the slice's
# registers then spread over 113 ps, against 6 ps with the bound.
set ::hook_options(clock_tree_synthesis) [list -max_skew $::cts(max_skew)]
