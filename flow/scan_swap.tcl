source $env(FLOW_DIR)/settings.tcl
read_db $env(FLOW_IN)

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findInst u_pad_scan_en] findITerm p2c]
set scan_enable_net [$scan_enable getNet]
if {$scan_enable_net eq "NULL"} {
    error "scan swap: scan_en drives nothing"
}

# every flop takes its scan twin, with the enable on scan_en; the twin has
# two more pins, so it is a new instance under the old name
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $name]} continue
    set instance [$inst getName]
    $inst rename $instance.plain
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $name]] $instance]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$twin findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    odb::dbInst_destroy $inst
    [$twin findITerm SCE] connect $scan_enable_net
    incr swapped
}

# a flop left without a twin would drop out of the chains
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad]} continue
    if {[$master isSequential] && ![string match sg13g2_sdf* [$master getName]] &&
        ![string match *gcp* [$master getName]]} {
        error "scan swap: [$inst getName] ([$master getName]) has no scan twin"
    }
}
puts "scan swap: $swapped flops"
global_connect

save_stage 3_scan_swap
