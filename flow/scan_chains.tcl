source $env(FLOW_DIR)/settings.tcl
read_db $env(FLOW_IN)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc input_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return $iterm }
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# scan-group gates by root and group
set gates [dict create]
set gate_of_net [dict create]
foreach inst [$block getInsts] {
    if {[regexp {u_gate_(core|link|spi)([0-9])[./]u_cell$} [$inst getName] -> root group]} {
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block scan_gclk_$root$group]
            [$inst findITerm GCLK] connect $net
        }
        dict set gates $root $group $net
        dict set gate_of_net [$net getName] $root
    }
}
foreach root {core link spi} {
    if {![dict exists $gates $root] || [dict size [dict get $gates $root]] != $groups} {
        error "scan chains: the $root root lacks its $groups group gates"
    }
}

# the pin that carries a sink to its group gate, and the root above it,
# through buffers and functional clock gates
proc clock_path {clock_pin} {
    global gate_of_net
    set pin $clock_pin
    while 1 {
        set net [$pin getNet]
        if {$net eq "NULL"} { return "" }
        if {[dict exists $gate_of_net [$net getName]]} {
            return [list [dict get $gate_of_net [$net getName]] $pin]
        }
        set source [driver_of $net]
        if {$source eq ""} { return "" }
        set inst [$source getInst]
        set cell [[$inst getMaster] getName]
        if {[string match *gcp* $cell]} {
            set pin [$inst findITerm CLK]
        } elseif {[regexp {_(buf|inv)_} $cell]} {
            set pin [input_of $inst]
        } else {
            return ""
        }
    }
}

# items that move between groups together: a flop on its own, or every
# flop behind one functional clock gate
set items [dict create]
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set path [clock_path [$inst findITerm CLK]]
    if {$path eq ""} {
        error "scan chains: [$inst getName] is clocked from no scan-group gate"
    }
    lassign $path root pin
    set key [$pin getInst]
    dict lappend items $key $inst
    dict set item_root $key $root
    dict set item_pin $key $pin
}
set spare_flops 0
dict for {key members} $items {
    if {[string match spare_* [$key getName]]} { incr spare_flops [llength $members] }
}
puts "scan chains: [dict size $items] items, $spare_flops spare flops behind their clusters' gates"

# tail flops: the register behind each out_d pad, through buffers and
# inverters; a register reset to one stores the complement, since no flop
# of the kit has a set pin alone, so its scan-out is inverted
proc register_behind {pin} {
    set net [$pin getNet]
    while 1 {
        set source [driver_of $net]
        if {$source eq ""} { return "" }
        set inst [$source getInst]
        set cell [[$inst getMaster] getName]
        if {[string match sg13g2_sdf* $cell]} { return $inst }
        if {![regexp {_(buf|inv)_} $cell]} { return "" }
        set net [[input_of $inst] getNet]
    }
}

set chains [expr {$groups * $chains_per_group}]
set tails [dict create]
set pinned [dict create]
for {set chain 0} {$chain < $chains} {incr chain} {
    set tail [register_behind [[$block findInst u_pad_out_d_$chain] findITerm c2p]]
    if {$tail eq ""} {
        error "scan chains: no register drives out_d\[$chain\]"
    }
    dict for {key members} $items {
        if {[lsearch $members $tail] >= 0} { set tail_item $key }
    }
    if {[dict get $item_root $tail_item] ne "core"} {
        error "scan chains: the out_d\[$chain\] register is not on the core root"
    }
    set group [expr {$chain / $chains_per_group}]
    if {[dict exists $pinned $tail_item] && [dict get $pinned $tail_item] != $group} {
        error "scan chains: one clock gate holds the tails of two groups"
    }
    dict set pinned $tail_item $group
    dict set tails $tail $chain
}

# groups: bands of equal flop count from south to north, tails pinned
set total 0
set ranked {}
dict for {key members} $items {
    set y 0
    foreach inst $members { incr y [lindex [centre $inst] 1] }
    lappend ranked [list [expr {$y / [llength $members]}] $key]
    incr total [llength $members]
}
set target [expr {double($total) / $groups}]
set filled [lrepeat $groups 0]
dict for {key group} $pinned {
    lset filled $group [expr {[lindex $filled $group] + [llength [dict get $items $key]]}]
}
set group 0
set item_group [dict create]
foreach entry [lsort -integer -index 0 $ranked] {
    set key [lindex $entry 1]
    if {[dict exists $pinned $key]} {
        dict set item_group $key [dict get $pinned $key]
        continue
    }
    while {$group < $groups - 1 && [lindex $filled $group] >= $target} { incr group }
    dict set item_group $key $group
    lset filled $group [expr {[lindex $filled $group] + [llength [dict get $items $key]]}]
}

# A gated item can carry a band past its share by up to its own size, so
# items along each boundary move to the neighbouring band until every band
# holds its share within a few flops: the northernmost items of a full band
# go north, the southernmost of the next band come south, each only if it
# fits in what is left to move.
set balance_slack 4
puts "scan chains: group flops before balancing $filled"

proc movers_of {group order amount} {
    global item_group items pinned
    set found {}
    foreach entry $order {
        if {$amount <= 0} break
        set key [lindex $entry 1]
        set size [llength [dict get $items $key]]
        if {[dict get $item_group $key] == $group && $size <= $amount && ![dict exists $pinned $key]} {
            lappend found $key
            incr amount -$size
        }
    }
    return $found
}

set south_first [lsort -integer -index 0 $ranked]
set north_first [lsort -integer -decreasing -index 0 $ranked]
for {set group 0} {$group < $groups - 1} {incr group} {
    set share [expr {round(($group + 1) * $target) - round($group * $target)}]
    set excess [expr {[lindex $filled $group] - $share}]
    if {$excess > 0} {
        set movers [movers_of $group $north_first $excess]
        set destination [expr {$group + 1}]
    } else {
        set movers [movers_of [expr {$group + 1}] $south_first [expr {-$excess}]]
        set destination $group
    }
    foreach key $movers {
        set source [dict get $item_group $key]
        set size [llength [dict get $items $key]]
        dict set item_group $key $destination
        lset filled $source [expr {[lindex $filled $source] - $size}]
        lset filled $destination [expr {[lindex $filled $destination] + $size}]
    }
    if {abs([lindex $filled $group] - $share) > $balance_slack} {
        error "scan chains: group $group holds [lindex $filled $group] flops against its share of $share"
    }
}
puts "scan chains: group flops $filled"

# hang each item below its group's gate on its own root
set moved 0
dict for {key group} $item_group {
    set pin [dict get $item_pin $key]
    set net [dict get $gates [dict get $item_root $key] $group]
    if {[$pin getNet] ne $net} {
        $pin disconnect
        $pin connect $net
        incr moved
    }
}
puts "scan chains: $moved clock pins moved to their group's gate"

# chains: each group split into bands of equal count from south to north,
# each chain running west to east in a serpentine and ending on its tail.
# Link and spi flops come between two runs of core flops, so that every
# change of root is a crossing with the core, which the constraints bound.
proc serpentine {flops} {
    set ranked {}
    foreach inst $flops {
        lassign [centre $inst] x y
        set column [expr {$x / (40 * $::dbu)}]
        lappend ranked [list $column [expr {$column % 2 ? -$y : $y}] $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $ranked]] { lindex $entry 2 }
}

# a segment that ends before a lockup latch must not end on a synchronizer's
# first stage, or the latch becomes a second load of that stage
proc away_from_first_stage {members} {
    set last [expr {[llength $members] - 1}]
    if {$last < 1 || ![string match {*u_sync*stage1*} [[lindex $members $last] getName]]} {
        return $members
    }
    for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
        if {![string match {*u_sync*stage1*} [[lindex $members $index] getName]]} {
            set moved [lindex $members $index]
            return [concat [lreplace $members $index $index] [list $moved]]
        }
    }
    error "scan chains: a segment holds only first stages of synchronizers"
}

set lockup [$db findMaster $lockup_latch]
set tie [$db findMaster sg13g2_tiehi]
set order [dict create]
set lengths {}
for {set group 0} {$group < $groups} {incr group} {
    set flops {}
    dict for {key members} $items {
        if {[dict get $item_group $key] != $group} continue
        foreach inst $members {
            if {![dict exists $tails $inst]} { lappend flops [list [lindex [centre $inst] 1] $inst [dict get $item_root $key]] }
        }
    }
    set flops [lsort -integer -index 0 $flops]
    set count [llength $flops]
    for {set part 0} {$part < $chains_per_group} {incr part} {
        set chain [expr {$group * $chains_per_group + $part}]
        set first [expr {$count * $part / $chains_per_group}]
        set last [expr {$count * ($part + 1) / $chains_per_group - 1}]
        set segments [dict create link {} spi {} core {}]
        foreach entry [lrange $flops $first $last] {
            dict lappend segments [lindex $entry 2] [lindex $entry 1]
        }
        set core [serpentine [dict get $segments core]]
        dict for {tail index} $tails { if {$index == $chain} { lappend core $tail } }
        set half [expr {[llength [dict get $segments spi]] ? [llength $core] / 2 : 0}]
        set sequence {}
        foreach {root members} [list \
                link [away_from_first_stage [serpentine [dict get $segments link]]] \
                core [away_from_first_stage [lrange $core 0 [expr {$half - 1}]]] \
                spi [away_from_first_stage [serpentine [dict get $segments spi]]] \
                core [lrange $core $half end]] {
            if {[llength $members]} { lappend sequence $root $members }
        }
        dict set order $chain $sequence
    }
}

# stitch: scan-in pad, flops, a lockup latch at each change of root
proc output_net {inst pin name} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Each scan-in passes an AND with scan_en before the chain's first flop.
# Outside shift the scan-in is then a constant, so the link pin that it
# shares no longer reaches a register of another clock in func and capture,
# and the gate's delay serves the first flop's hold in shift.
set scan_in_gate [$db findMaster sg13g2_and2_1]
set scan_enable_net [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]

set report [open $results/reports/scan_chains.tsv w]
puts $report "chain\tgroup\tposition\troot\tinstance"
set latches 0
dict for {chain sequence} $order {
    set group [expr {$chain / $chains_per_group}]
    set gate [odb::dbInst_create $block $scan_in_gate scan_in_gate_$chain]
    [$gate findITerm A] connect [[[$block findInst u_pad_lnk_d_[expr {2 * $chain}]] findITerm p2c] getNet]
    [$gate findITerm B] connect $scan_enable_net
    lassign [centre [lindex [lindex $sequence 1] 0]] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    set net [output_net $gate X scan_in_$chain]
    set position 0
    set previous ""
    foreach {root members} $sequence {
        if {$previous ne ""} {
            set latch [odb::dbInst_create $block $lockup scan_lockup_${chain}_$position]
            set tie_cell [odb::dbInst_create $block $tie scan_lockup_tie_${chain}_$position]
            set high [odb::dbNet_create $block scan_lockup_high_${chain}_$position]
            [$tie_cell findITerm L_HI] connect $high
            [$latch findITerm RESET_B] connect $high
            [$latch findITerm D] connect $net
            [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
            lassign [centre $previous] x y
            foreach cell [list $latch $tie_cell] {
                $cell setLocation $x $y
                $cell setPlacementStatus PLACED
            }
            set net [output_net $latch Q scan_lockup_q_${chain}_$position]
            puts $report "$chain\t$group\t-\tlockup\t[$latch getName]"
            incr latches
        }
        foreach inst $members {
            [$inst findITerm SCD] connect $net
            puts $report "$chain\t$group\t$position\t$root\t[$inst getName]"
            set net [output_net $inst Q scan_q_[$inst getId]]
            set previous $inst
            incr position
        }
    }
    lappend lengths $position
}
close $report
global_connect

set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts "scan chains: lengths $lengths, $latches lockup latches"
if {$longest > 1.05 * $shortest} {
    error "scan chains: lengths $shortest to $longest differ by more than 5%"
}

save_stage 6_scan_chains
