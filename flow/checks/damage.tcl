# ----------------------------------------------------------------------
# damage.tcl    applies one bad-input case to a copy of a level
# ----------------------------------------------------------------------

foreach lef $env(CHECK_LEF) {
    read_lef $lef
}
read_def $env(CHECK_INPUT)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
source $env(CHECK_CASE)

write_def $env(CHECK_OUTPUT)
