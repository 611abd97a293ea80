# ------------------------------------------------------------------------
# pdn.tcl: supply grid of the strip and its partitions
# ------------------------------------------------------------------------

source flow/kolding_feu/setup.tcl
read_db [stage_db floorplan]
set_dont_use $dont_use

# M8 and M9 come without resistance, which stops the drop analysis
# (PSM-0021). The resistances are those of the extraction rules. The
# capacitance is M7's, since no signal runs above M7.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------
# Standard-cell grid and top straps
# ------------------------------------------------------------------------

define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.120 -spacing 0.072 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch  5.4 -offset 1.0
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.160 -pitch 10.8 -offset 3.0
add_pdn_stripe -grid top -layer M8 -width 1.600 -spacing 1.600 -pitch 20.0 -offset 5.0
add_pdn_stripe -grid top -layer M9 -width 1.600 -spacing 1.600 -pitch 40.0 -offset 10.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Stock V6 arrays stand 34 nm apart and the deck wants 45
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M7 M8}
# Stock V8 arrays break the GDS wire check
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# ------------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------------

# M6 straps cross every partition's M5 straps and meet the M7 straps above
define_pdn_grid -macro -name partition -cells feu_channel -voltage_domains CORE \
    -halo {0 0 0 0} -grid_over_boundary
add_pdn_stripe -grid partition -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.0
add_pdn_connect -grid partition -layers {M5 M6}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.08 0.08}

pdngen

# ------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS

# Share of M6 and M7 routing tracks under supply straps. A track is lost
# where a strap, its spacing and half a wire cover it.
set block [ord::get_db_block]
set die   [$block getDieArea]
foreach layer_name {M6 M7} {
    set layer   [[ord::get_db_tech] findLayer $layer_name]
    set spacing [$layer getSpacing]
    set width   [$layer getWidth]
    set covered 0.0
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} continue
                if {[$layer getDirection] eq "HORIZONTAL"} {
                    set across [$box getDY]
                    set along  [$box getDX]
                } else {
                    set across [$box getDX]
                    set along  [$box getDY]
                }
                set covered [expr {$covered + double($across + 2 * $spacing + $width) * $along}]
            }
        }
    }
    set share [expr {100.0 * $covered / ([$die dx] * double([$die dy]))}]
    puts [format "Supply share of %s tracks: %.1f%%" $layer_name $share]
    if {$share > 20.0} {
        error "supply straps take more than a fifth of the $layer_name tracks"
    }
}

write_db  [stage_db pdn]
write_def $build_dir/pdn/$design.def
