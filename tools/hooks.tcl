# ----------------------------------------------------------------------
# hooks.tcl    layout tool options beyond OpenROAD's commands
# ----------------------------------------------------------------------

# laypnr's clock_tree_synthesis spends skew on the data paths unless
# -max_skew bounds it. OpenROAD's has no such option, and a change of
# tool makes this return nothing.
proc clock_tree_skew_options {skew} {
    list -max_skew $skew
}
