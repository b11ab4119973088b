source $env(FLOW_DIR)/settings.tcl
read_db $env(FLOW_IN)

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: ring fed by the pads, TopMetal1 north to south, TopMetal2
# east to west, Metal1 rails under the rows
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths {10.0} -spacings {5.0} \
    -core_offsets {6.0} -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# upright macros: Metal5 straps across their upright Metal4 supply pins
define_pdn_grid -macro -name macro_upright -cells {RM_IHPSG13_.*} -orient {R0 MX MY R180} \
    -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid macro_upright -layer Metal5 -width 2.4 -pitch 25.2 -offset 6.0
add_pdn_connect -grid macro_upright -layers {Metal4 Metal5}
add_pdn_connect -grid macro_upright -layers {Metal5 TopMetal1}

# turned macros: their Metal4 pins run east to west under Metal5, so a
# denser set of TopMetal1 straps drops via stacks straight onto them
define_pdn_grid -macro -name macro_turned -cells {RM_IHPSG13_.*} -orient {R90 R270 MXR90 MYR90} \
    -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid macro_turned -layer TopMetal1 -width 2.2 -pitch 25.2 -offset 6.0
add_pdn_connect -grid macro_turned -layers {Metal4 TopMetal1}
add_pdn_connect -grid macro_turned -layers {TopMetal1 TopMetal2}

pdngen

# every supply pin on a net, and each core supply a connected grid
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "power grid: [$inst getName]/[[$iterm getMTerm] getName] is on no net"
        }
    }
}
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -dont_require_terminals -error_file $results/reports/grid_$net.rpt
}

save_stage 4_power_grid
