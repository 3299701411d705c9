# ----------------------------------------------------------------------
# touched.tcl    metal-only change against its start, pin by pin
# ----------------------------------------------------------------------

set level  $env(CHECK_LEVEL)
set misses 0

proc miss {item text} {
    global misses
    incr misses
    puts [format "miss  %-14s %s" $item $text]
}

proc pass {item text} {
    puts [format "pass  %-14s %s" $item $text]
}

proc note {item text} {
    puts [format "note  %-14s %s" $item $text]
}

proc judge {item faults text} {
    if {[llength $faults]} {
        miss $item "$text, [llength $faults] faults, first [lindex $faults 0]"
        foreach fault [lrange $faults 1 4] {
            note $item $fault
        }
    } else {
        pass $item $text
    }
}

# ----------------------------------------------------------------------
# List of changes
# ----------------------------------------------------------------------

# One change a line: spare INSTANCE MASTER, connect INSTANCE PIN OLD NEW
# or net NET, where a net of - is no net. A line of any other form stops
# the check, because a change that is not read is not judged.
set changes_file $env(CHECK_CHANGES)
if {![file exists $changes_file]} {
    error "touched: no list of changes $changes_file"
}
set spares    [dict create]
set connects  [dict create]
set new_nets  [dict create]
set file      [open $changes_file]
set number    0
while {[gets $file line] >= 0} {
    incr number
    set fields [regexp -inline -all {\S+} [regsub {#.*$} $line {}]]
    if {![llength $fields]} continue
    set where "$changes_file line $number"
    switch -- [lindex $fields 0]/[llength $fields] {
        spare/3 {
            lassign [lrange $fields 1 end] name master
            if {[dict exists $spares $name]} {
                error "touched: $where lists spare $name again"
            }
            dict set spares $name $master
        }
        connect/5 {
            lassign [lrange $fields 1 end] name pin old new
            if {[dict exists $connects $name/$pin]} {
                error "touched: $where lists pin $name/$pin again"
            }
            if {$old eq $new} {
                error "touched: $where moves $name/$pin from $old to itself"
            }
            dict set connects $name/$pin [list $old $new]
        }
        net/2 {
            set name [lindex $fields 1]
            if {[dict exists $new_nets $name] || $name eq "-"} {
                error "touched: $where lists net $name again or without a name"
            }
            dict set new_nets $name 1
        }
        default {
            error "touched: $where is not a change: $line"
        }
    }
}
close $file
puts "touched: $changes_file lists [dict size $spares] spares, [dict size $connects] pins, [dict size $new_nets] nets"

# ----------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------

# Each DEF goes into a database of its own, so that both stay open
proc read_layout {def lefs} {
    if {![file exists $def]} {
        error "touched: no layout $def"
    }
    set db [odb::dbDatabase_create]
    odb::read_lef $db $::env(KIT_TECH_LEF)
    foreach file [concat $::env(KIT_CELL_LEF) $lefs] {
        odb::read_lef $db $file
    }
    if {[odb::read_def [$db getTech] $def] eq "NULL"} {
        error "touched: $def could not be read"
    }
    [$db getChip] getBlock
}

set before [read_layout $env(CHECK_BASELINE) $env(CHECK_BASELINE_LEF)]
set after  [read_layout $env(CHECK_INPUT) $env(CHECK_LEF)]
puts "touched: $env(CHECK_BASELINE) against $env(CHECK_INPUT)"

# An instance pin's key is INSTANCE/PIN, split at the last slash
proc split_key {key} {
    regexp {^(.*)/([^/]+)$} $key -> name pin
    list $name $pin
}

proc net_name {net} {
    expr {$net eq "NULL" ? "-" : [$net getName]}
}

# ----------------------------------------------------------------------
# Instances
# ----------------------------------------------------------------------

# Every instance of either layout, fill, taps and tiles included, by
# name: master, location and orientation
set cell_faults {}
set kept        0
foreach inst [$after getInsts] {
    set name [$inst getName]
    set old  [$before findInst $name]
    if {$old eq "NULL"} {
        lappend cell_faults "$name added"
        continue
    }
    set master     [[$inst getMaster] getName]
    set old_master [[$old getMaster] getName]
    if {$master ne $old_master} {
        lappend cell_faults "$name resized from $old_master to $master"
    } elseif {[$inst getLocation] ne [$old getLocation] || [$inst getOrient] ne [$old getOrient]} {
        lappend cell_faults "$name moved from ([$old getLocation]) [$old getOrient] to ([$inst getLocation]) [$inst getOrient]"
    } else {
        incr kept
    }
}
foreach inst [$before getInsts] {
    if {[$after findInst [$inst getName]] eq "NULL"} {
        lappend cell_faults "[$inst getName] removed"
    }
}
set start_count [llength [$before getInsts]]
if {!$start_count} {
    error "touched: no instance in $env(CHECK_BASELINE)"
}
judge cells $cell_faults "$kept of $start_count instances of the start kept with master, place and orientation, fill and taps included"

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

# Every pin of an instance that both layouts hold, power pins included,
# with its net in each
set moved [dict create]
set pins  0
foreach inst [$after getInsts] {
    set old [$before findInst [$inst getName]]
    if {$old eq "NULL" || [[$inst getMaster] getName] ne [[$old getMaster] getName]} continue
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set old_term [$old findITerm $pin]
        incr pins
        set net     [net_name [$iterm getNet]]
        set old_net [net_name [$old_term getNet]]
        if {$net ne $old_net} {
            dict set moved [$inst getName]/$pin [list $old_net $net]
        }
    }
}

# Each moved pin must be listed with both nets, and each listed pin seen
set pin_faults {}
dict for {key nets} $moved {
    lassign $nets old_net net
    if {![dict exists $connects $key]} {
        lappend pin_faults "$key moved from $old_net to $net, not listed"
    } elseif {[dict get $connects $key] ne $nets} {
        lappend pin_faults "$key moved from $old_net to $net, listed from [join [dict get $connects $key] { to }]"
    }
}
dict for {key nets} $connects {
    if {![dict exists $moved $key]} {
        lappend pin_faults "$key listed from [join $nets { to }], found unchanged or absent"
    }
}
judge pins $pin_faults "[dict size $moved] of $pins pins on another net than in the start, [dict size $connects] listed"

# Ports keep their nets
set port_faults {}
foreach bterm [$after getBTerms] {
    set old [$before findBTerm [$bterm getName]]
    if {$old eq "NULL"} {
        lappend port_faults "[$bterm getName] added"
    } elseif {[net_name [$bterm getNet]] ne [net_name [$old getNet]]} {
        lappend port_faults "[$bterm getName] on [net_name [$bterm getNet]], the start's on [net_name [$old getNet]]"
    }
}
foreach bterm [$before getBTerms] {
    if {[$after findBTerm [$bterm getName]] eq "NULL"} {
        lappend port_faults "[$bterm getName] removed"
    }
}
judge ports $port_faults "[llength [$after getBTerms]] ports on the start's nets"

# ----------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------

# A net the start lacks must be listed, and no net of the start may go
set net_faults {}
set created    0
foreach net [$after getNets] {
    set name [$net getName]
    if {[$before findNet $name] ne "NULL"} {
        if {[dict exists $new_nets $name]} {
            lappend net_faults "$name listed as new, but the start has it"
        }
    } elseif {[dict exists $new_nets $name]} {
        incr created
    } else {
        lappend net_faults "$name new, not listed"
    }
}
foreach net [$before getNets] {
    if {[$after findNet [$net getName]] eq "NULL"} {
        lappend net_faults "[$net getName] removed"
    }
}
dict for {name -} $new_nets {
    if {[$after findNet $name] eq "NULL"} {
        lappend net_faults "$name listed as new, but absent"
    }
}
judge nets $net_faults "$created new nets of [dict size $new_nets] listed, none of the start removed"

# ----------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------

# A listed spare is a spine spare of its master with a listed pin. A
# pin listed on any other instance is an input of a start cell.
set spare_faults {}
set used_pins    [dict create]
dict for {key -} $connects {
    dict incr used_pins [lindex [split_key $key] 0]
}
dict for {name master} $spares {
    set inst [$after findInst $name]
    if {![regexp {^spare_s\d\d_(nand2|nor2|inv|aoi22|oai22|xnor2|buf|flop|gflop)_[1-9]\d*$} $name]} {
        lappend spare_faults "$name is not a spine spare's name"
    } elseif {$inst eq "NULL"} {
        lappend spare_faults "$name is not in the layout"
    } elseif {[[$inst getMaster] getName] ne $master} {
        lappend spare_faults "$name is [[$inst getMaster] getName], listed as $master"
    } elseif {![dict exists $used_pins $name]} {
        lappend spare_faults "$name listed with no pin"
    }
}
set start_pins 0
dict for {key nets} $connects {
    lassign [split_key $key] name pin
    if {[dict exists $spares $name]} continue
    if {[string match spare_* $name]} {
        lappend spare_faults "$key listed, but $name is not listed as a spare taken"
        continue
    }
    set inst [$after findInst $name]
    if {$inst eq "NULL"} continue
    set mterm [[$inst getMaster] findMTerm $pin]
    if {$mterm eq "NULL" || [$mterm getIoType] ne "INPUT"} {
        lappend spare_faults "$key of a start cell is not an input"
        continue
    }
    incr start_pins
}
judge spares $spare_faults "[dict size $spares] spares taken, $start_pins input pins of start cells reconnected"

if {![dict size $connects] && ![dict size $spares] && ![dict size $new_nets]} {
    note changes "the list holds no change"
}
note changes [format "%d spares used, %d pins reconnected (%d of start cells), %d nets created" \
                  [dict size $spares] [dict size $connects] $start_pins $created]

puts [format "%s touched: %s" $level [expr {$misses ? "$misses misses" : "every change listed, every cell in its place"}]]
exit [expr {$misses ? 1 : 0}]
