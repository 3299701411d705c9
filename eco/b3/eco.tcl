# ----------------------------------------------------------------------
# eco.tcl    NaN flag rewired onto the spine's spares
# ----------------------------------------------------------------------

source flow/lib/flow.tcl
source flow/$flow_block/setup.tcl

read_lef -tech $::env(KIT_TECH_LEF)
foreach file [concat $::env(KIT_CELL_LEF) $::env(FLOW_LEF)] {
    read_lef -library $file
}
read_def $::env(FLOW_INPUT)

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------

# The table in mapping.tcl takes each spare by name and names the net of
# each of its pins. A net that B2 has is tapped, any other name is a new
# net of the change. Nothing is placed, sized or removed.
set touched  [dict create]
set extended [dict create]
set used     {}
set changes  {}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        fail "eco: no instance $name"
    }
    return $inst
}

proc find_or_create_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        lappend ::changes [list net $name]
    } elseif {![dict exists $::touched $name]} {
        dict set ::extended $name 1
    }
    dict set ::touched $name $net
    return $net
}

proc move_pin {inst pin name} {
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} {
        fail "eco: [$inst getName] has no pin $pin"
    }
    set old [$term getNet]
    set old_name [expr {$old eq "NULL" ? "-" : [$old getName]}]
    set net [find_or_create_net $name]
    if {$old ne "NULL"} {
        dict set ::touched $old_name $old
        dict unset ::extended $old_name
        $term disconnect
    }
    $term connect $net
    lappend ::changes [list connect [$inst getName] $pin $old_name $name]
}

# A spare taken into use: every input leaves the cluster's tie
proc spare {name args} {
    set inst [find_inst $name]
    if {![string match spare_* $name] || $inst in $::used} {
        fail "eco: $name is not a free spare"
    }
    lappend ::used $inst
    lappend ::changes [list spare $name [[$inst getMaster] getName]]
    foreach {pin net} $args {
        move_pin $inst $pin $net
    }
    foreach term [$inst getITerms] {
        if {![$term isInputSignal]} continue
        set net [$term getNet]
        if {$net eq "NULL"} {
            fail "eco: input [[$term getMTerm] getName] of $name is left open"
        }
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [string match spare_*_tie* [[$driver getInst] getName]]} {
                fail "eco: input [[$term getMTerm] getName] of $name is left on its tie"
            }
        }
    }
}

# A start cell's input moved to a net of the change
proc reconnect {name pin net} {
    move_pin [find_inst $name] $pin $net
}

# A tapped net that keeps its wire gains only a branch. One whose old
# wire blocks the new pin is routed again whole.
proc reroute {name} {
    if {![dict exists $::extended $name]} {
        fail "eco: $name is not a tapped net of B2"
    }
    dict unset ::extended $name
}

source eco/b3/mapping.tcl

# ----------------------------------------------------------------------
# List of changes
# ----------------------------------------------------------------------

set file [open $flow_dir/eco.changes w]
puts $file "# spare INSTANCE MASTER | connect INSTANCE PIN OLD_NET NEW_NET | net NET"
foreach change $changes {
    puts $file [join $change " "]
    puts "eco: [join $change " "]"
}
close $file

set by_cluster [dict create]
foreach inst $used {
    regexp {^spare_(s\d+)_([a-z0-9]+)_\d+$} [$inst getName] - cluster kind
    dict lappend by_cluster $cluster $kind
}
foreach cluster [lsort [dict keys $by_cluster]] {
    puts "eco: $cluster [lsort [dict get $by_cluster $cluster]]"
}
set pins [llength [lsearch -all -index 0 $changes connect]]
puts "eco: [llength $used] spares used, $pins pins connected, [llength [lsearch -all -index 0 $changes net]] new nets"

# ----------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------

# A tie left with no load keeps no wire and is not routed
foreach name [dict keys $touched] {
    set net [dict get $touched $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        dict unset touched $name
        dict unset extended $name
        puts "eco: $name has no load left and loses its wire"
    }
}

# Every other wire is held, the neighbours of the spares too
set near_insts {}
source eco/b2/route.tcl
