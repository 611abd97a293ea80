# ------------------------------------------------------------------------
# power.tcl: channel partition power grid, M1 to M5
# ------------------------------------------------------------------------

source flow/common/platform.tcl
source flow/feu_channel/settings.tcl
set_thread_count $thread_count

read_db $build_dir/floorplan/$design.odb

# ------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ------------------------------------------------------------------------
# Standard cell grid
# ------------------------------------------------------------------------

# The M5 straps are the partition's supply pins. The top reaches them
# with M6 straps, so nothing here goes above M5.
define_pdn_grid -name core -pins $strap_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $strap_offset -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strap_layer]

# ------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------

# The SRAM supplies are horizontal M4 rails across the whole macro. The
# M5 straps run on over the SRAMs and take vias down to every rail.
define_pdn_grid -name sram -macro -cells $sram_master \
    -halo [list $sram_halo $sram_halo $sram_halo $sram_halo]
add_pdn_connect -grid sram -layers [list M4 $strap_layer]

pdngen

# Only taps sit on the rails yet, so every shape and tap must connect
check_power_grid -net VDD
check_power_grid -net VSS

file mkdir $build_dir/power
write_db $build_dir/power/$design.odb
