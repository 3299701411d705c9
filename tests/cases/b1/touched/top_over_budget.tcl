# ----------------------------------------------------------------------
# top_over_budget.tcl    one instance more touched than the budget allows
# ----------------------------------------------------------------------

set expected_miss touched

# B1's own changes and limit, from its run of the check
set file [open $env(CHECK_TOUCHED)]
set changed [dict create]
set touched 0
foreach line [split [string trim [read $file]] \n] {
    lassign $line kind name
    if {$kind eq "limit"} {
        set limit $name
        continue
    }
    incr touched
    dict set changed $name 1
}
close $file
set needed [expr {$limit + 1 - $touched}]

# Untouched standard cells, each moved by one site
set step  [[[lindex [$block getRows] 0] getSite] getWidth]
set moved 0
foreach inst [$block getInsts] {
    if {$moved >= $needed} break
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    if {[dict exists $changed [$inst getName]]} continue
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $step}] $y
    incr moved
}
if {$moved != $needed} {
    error "moved $moved of $needed cells"
}
puts "case: $touched touched by B1, $moved more moved, [expr {$touched + $moved}] against a limit of $limit"
