# ----------------------------------------------------------------------
# trial.tcl    metal-only compare mapped onto the spine's spares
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
# Change
# ----------------------------------------------------------------------

# A change of B1's size: the result port register's outputs compared
# with +infinity (0x7F800000) while the valid bit is set, into a spare
# flop. Every input comes from a flop's QN, so a bit that must be 1
# arrives low when it matches and a bit that must be 0 arrives high.
proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        fail "trial: no instance $name"
    }
    return $inst
}
set high {}
set low  {}

for {set bit 0} {$bit < 31} {incr bit} {
    set flop [find_inst "u_collector.res_data\[$bit\]\$_DFFE_PP_"]
    if {(0x7F800000 >> $bit) & 1} {
        lappend low $flop
    } else {
        lappend high $flop
    }
}
lappend low [find_inst "u_collector.output_valid\$_SDFFE_PP0P_"]

# Free spares by kind, taken nearest to the middle of what they join
set pool [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_(s\d+)_([a-z0-9]+)_\d+$} [$inst getName] - cluster kind]} continue
    if {$kind in {link tiehi tielo}} continue
    dict lappend pool $kind $inst
}
proc net_middle {nets} {
    set xs {}
    set ys {}
    foreach net $nets {
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                lassign [[$term getInst] getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
proc take_spare {kind x y} {
    set best ""
    set best_distance 1e12
    set pool_kind $kind
    foreach inst [dict get $::pool $pool_kind] {
        lassign [$inst getLocation] left bottom
        set distance [expr {abs($left - $x) + abs($bottom - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        fail "trial: no free $kind spare"
    }
    dict set ::pool $pool_kind [lsearch -all -inline -not -exact [dict get $::pool $pool_kind] $best]
    lappend ::used $best
    return $best
}

set touched  [dict create]
set extended [dict create]
set used     {}
set count   0
# A gate of the tree, its spare taken nearest to the middle of its
# inputs' drivers. An input from a driver farther than this is first
# taken through a spare buffer beside the driver, since a metal-only
# change cannot size the weak gates up.
set long_wire 15.0

# A source of the port register takes a gate's input only within this
# stub's length of its driver, and otherwise a spare buffer beside it
set stub_length 2.0
set source_nets [dict create]
proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    fail "trial: net [$net getName] has no driver"
}
proc new_net {} {
    set net [odb::dbNet_create [ord::get_db_block] trial_[incr ::count]]
    dict set ::touched [$net getName] $net
    return $net
}
proc rewire {term net} {
    dict set ::touched [[$term getNet] getName] [$term getNet]
    $term disconnect
    $term connect $net
    dict set ::touched [$net getName] $net
}
proc use_gate {kind inputs} {
    lassign [net_middle $inputs] x y
    set gate [take_spare $kind $x $y]
    lassign [$gate getLocation] gate_x gate_y
    set pins [lmap term [$gate getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
    foreach term $pins net $inputs {
        lassign [[driver_of $net] getLocation] driver_x driver_y
        set limit [expr {[dict exists $::source_nets [$net getName]] ? $::stub_length : $::long_wire}]
        if {(abs($driver_x - $gate_x) + abs($driver_y - $gate_y)) / double($::micron) > $limit} {
            set buffer [take_spare buf $driver_x $driver_y]
            rewire [$buffer findITerm A] $net
            set net [new_net]
            [$buffer findITerm Y] connect $net
        }
        rewire $term $net
    }
    set output [new_net]
    [$gate findITerm Y] connect $output
    return $output
}

# Each bit comes from one of two sources: the flop's own output, or the
# copy that a buffer of B1's repair drives from it where that copy's wire
# is short. The first level's gates stand beside the flops they join and
# are the only load that the change adds to either source.
set copy_length 15.0
proc wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0.0
    }
    set length 0
    set shape  [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {![$shape isVia]} {
            incr length [expr {max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin])}]
        }
    }
    return [expr {$length / double($::micron)}]
}
proc source_of {flop} {
    set own [[$flop findITerm QN] getNet]
    foreach term [$own getITerms] {
        set inst [$term getInst]
        if {[$term isInputSignal] && [string match BUF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
            set copy [[$inst findITerm Y] getNet]
            if {[wire_length $copy] <= $::copy_length} {
                dict set ::sources_used [$flop getName] "copy [$copy getName] of [$inst getName]"
                return $copy
            }
        }
    }
    dict set ::sources_used [$flop getName] "own output [$own getName]"
    return $own
}
set sources_used [dict create]
set high [lmap flop $high {source_of $flop}]
set low  [lmap flop $low {source_of $flop}]
foreach net [concat $high $low] {
    dict set touched [$net getName] $net
    dict set extended [$net getName] 1
    dict set source_nets [$net getName] 1
}

# Nets in order of their driver's place along the strip, so that each
# gate joins neighbours
proc along_strip {nets} {
    return [lsort -command {apply {{a b} {
        expr {[lindex [net_middle [list $a]] 0] - [lindex [net_middle [list $b]] 0]}
    }}} $nets]
}

# Level by level, neighbours of one polarity are joined: two nets high
# on a match by a NAND2, two nets low on a match by a NOR2, each giving
# the other polarity. An odd net waits for the next level, and the last
# two, if of both polarities, meet through an inverter.
set level 0
while {[llength $high] + [llength $low] > 1} {
    if {[llength $high] == 1 && [llength $low] == 1} {
        lappend high [use_gate inv $low]
        set low {}
    }
    set next_high {}
    set next_low  {}
    foreach {polarity nets} [list high [along_strip $high] low [along_strip $low]] {
        for {set index 0} {$index + 1 < [llength $nets]} {incr index 2} {
            set pair [lrange $nets $index [expr {$index + 1}]]
            if {$polarity eq "high"} {
                lappend next_low [use_gate nand2 $pair]
            } else {
                lappend next_high [use_gate nor2 $pair]
            }
        }
        if {[llength $nets] % 2} {
            lappend next_$polarity [lindex $nets end]
        }
    }
    set high $next_high
    set low  $next_low
    incr level
}
if {[llength $low]} {
    set match [use_gate inv $low]
} else {
    set match [lindex $high 0]
}
puts "trial: compare tree of $level levels"

# The match into a spare flop of a port cluster
lassign [net_middle [list $match]] x y
set flop [take_spare flop $x $y]
rewire [$flop findITerm D] $match
puts "trial: [llength $used] spares used, [expr {[llength $used] - 1}] gates into [$flop getName]"

# ----------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------

set near_insts $used
source eco/b2/route.tcl

set file [open $flow_reports/trial.rpt w]
dict for {flop source} $sources_used {
    puts $file "$flop from its $source"
}
foreach inst $used {
    puts $file "used [$inst getName] [[$inst getMaster] getName]"
}
close $file
