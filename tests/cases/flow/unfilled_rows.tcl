# ----------------------------------------------------------------------
# unfilled_rows.tcl    finish stage with its fill taken out again
# ----------------------------------------------------------------------

# Run as an extra of the finish stage; the row check must stop it.
remove_fillers
