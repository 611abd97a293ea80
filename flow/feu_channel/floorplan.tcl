# ------------------------------------------------------------------------
# floorplan.tcl: channel partition outline, SRAMs, taps and pins
# ------------------------------------------------------------------------

source flow/common/platform.tcl
source flow/feu_channel/settings.tcl
set_thread_count $thread_count

read_physical_views
read_corner_libraries SS
read_verilog $build_dir/synth/$design.v
link_design $design

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------
# Outline from the synthesized area
# ------------------------------------------------------------------------

proc master_area {master} {
    global dbu
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set cell_area  0.0
set scan_extra 0.0
set macro_area 0.0
set srams      {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        if {[$master getName] eq $sram_master} {
            lappend srams $inst
        }
        continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    set twin [scan_master_name [$master getName]]
    if {$twin ne ""} {
        set scan_extra [expr {$scan_extra + [master_area [$db findMaster $twin]] - [master_area $master]}]
    }
}
if {[llength $srams] != 4} {
    error "expected four $sram_master instances, found [llength $srams]"
}

# The core is sized for the middle of the expected growth from the scan
# netlist to routing. Taps are estimated as two end caps and one tap
# every tap_distance along each row.
set growth      [expr {($growth_low + $growth_high) / 2}]
set scan_area   [expr {$cell_area + $scan_extra}]
set tap_cell    [$db findMaster $tap_master]
set tap_area    [master_area $tap_cell]
set rough_core  [expr {($scan_area * (1 + $growth) + $macro_area) / $target_utilization}]
set rough_width [expr {sqrt($rough_core / $aspect_ratio)}]
set row_count   [expr {$aspect_ratio * $rough_width / 0.27}]
set tap_guess   [expr {$row_count * (2 + $rough_width / $tap_distance) * $tap_area}]
set core_target [expr {($scan_area * (1 + $growth) + $tap_guess + $macro_area) / $target_utilization}]

set core_width  [expr {floor(sqrt($core_target / $aspect_ratio) / $width_grid) * $width_grid}]
set core_height [expr {floor($aspect_ratio * $core_width / $height_grid) * $height_grid}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
    -site      asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

set core_left   $core_margin
set core_right  [expr {$core_margin + $core_width}]
set core_bottom $core_margin
set core_top    [expr {$core_margin + $core_height}]

# ------------------------------------------------------------------------
# SRAM stacks
# ------------------------------------------------------------------------

# Banks 0 and 1 stack on the west edge, mirrored so that their pins face
# east, and banks 2 and 3 on the east edge with their pins facing west.
# Both stacks are centred in height, on a 2.16 um grid that puts the
# SRAM pins on M4 tracks and the stack ends on row boundaries. The two
# SRAMs of a stack must not abut: the lowest read-data pin lies 48 nm
# above the SRAM's edge, too close to the obstruction of the SRAM below
# for any M4 wire.
set srams       [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
set sram_cell   [[lindex $srams 0] getMaster]
set sram_width  [expr {double([$sram_cell getWidth]) / $dbu}]
set sram_height [expr {double([$sram_cell getHeight]) / $dbu}]
set stack_pitch [expr {ceil(($sram_height + $sram_gap) / $height_grid) * $height_grid}]
set stack_base  [expr {round(($core_bottom + ($core_height - $stack_pitch - $sram_height) / 2) / $height_grid) * $height_grid}]

foreach inst $srams side {west west east east} level {1 0 1 0} {
    set y [expr {$stack_base + $level * $stack_pitch}]
    if {$side eq "west"} {
        place_macro -macro_name [$inst getName] -location [list $core_left $y] -orientation MY -exact
    } else {
        place_macro -macro_name [$inst getName] -location [list [expr {$core_right - $sram_width}] $y] -orientation R0 -exact
    }
    $inst setPlacementStatus FIRM
}

# ------------------------------------------------------------------------
# Taps and keep-outs
# ------------------------------------------------------------------------

cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo
tapcell \
    -distance       $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master  $tap_master

# Hard blockages over the halos keep repair and legalisation out of them
foreach inst $srams {
    set box [$inst getBBox]
    set halo [expr {round($sram_halo * $dbu)}]
    odb::dbBlockage_create $block \
        [expr {max([$box xMin] - $halo, round($core_left * $dbu))}] [expr {[$box yMin] - $halo}] \
        [expr {min([$box xMax] + $halo, round($core_right * $dbu))}] [expr {[$box yMax] + $halo}]
}

# ------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------

# M5 tracks that a strap pair, with spacing to a pin, leaves free. The
# first strap of each pair is centred at strap_offset from the core edge.
proc free_track {x} {
    global core_left strap_offset strap_pitch strap_width strap_spacing pin_width
    set pair  [expr {2 * $strap_width + $strap_spacing}]
    set clear [expr {0.06 + $pin_width / 2}]
    set phase [expr {fmod($x - $core_left - $strap_offset + $strap_width / 2, $strap_pitch)}]
    if {$phase < 0} {
        set phase [expr {$phase + $strap_pitch}]
    }
    return [expr {$phase > $pair + $clear && $phase < $strap_pitch - $clear}]
}

proc snap_track {x} {
    return [expr {0.012 + 0.048 * round(($x - 0.012) / 0.048)}]
}

# x of each pin, walking from start in direction (1 east, -1 west)
proc pack_pins {count start direction} {
    global pin_pitch
    set places {}
    set x [snap_track $start]
    while {[llength $places] < $count} {
        if {[free_track $x]} {
            lappend places $x
            set x [snap_track [expr {$x + $direction * $pin_pitch}]]
        } else {
            set x [expr {$x + $direction * 0.048}]
        }
    }
    return $places
}

proc place_group {bterms places edge} {
    global pin_layer pin_width pin_length die_height
    set y [expr {$edge eq "north" ? $die_height - $pin_length / 2 : $pin_length / 2}]
    foreach bterm $bterms x $places {
        place_pin -pin_name [$bterm getName] -layer $pin_layer -location [list $x $y] \
            -pin_size [list $pin_width $pin_length] -force_to_die_boundary
    }
}

# North edge: the clock at the middle, reset beside it, the groups to
# its west listed westward and those to its east eastward
set centre      [expr {$die_width / 2}]
set clock_ports [group_ports $block [dict get $north_groups clock]]
set places      [pack_pins [llength $clock_ports] $centre 1]
place_group $clock_ports $places north
set east_edge   [lindex $places end]

set west_edge $centre
foreach name {samples configuration} {
    set bterms [lreverse [group_ports $block [dict get $north_groups $name]]]
    set places [pack_pins [llength $bterms] [expr {$west_edge - $group_gap}] -1]
    place_group $bterms $places north
    set west_edge [lindex $places end]
}
foreach name {seeds scan} {
    set bterms [group_ports $block [dict get $north_groups $name]]
    set places [pack_pins [llength $bterms] [expr {$east_edge + $group_gap}] 1]
    place_group $bterms $places north
    set east_edge [lindex $places end]
}

# South edge: results then status, centred as a whole
set south_ports {}
foreach name {results status} {
    lappend south_ports [group_ports $block [dict get $south_groups $name]]
}
set start $centre
for {set pass 0} {$pass < 3} {incr pass} {
    set places {}
    set x $start
    foreach bterms $south_ports {
        set group_places [pack_pins [llength $bterms] $x 1]
        lappend places $group_places
        set x [expr {[lindex $group_places end] + $group_gap}]
    }
    set span [expr {[lindex $places end end] - [lindex $places 0 0]}]
    set start [expr {$centre - $span / 2}]
}
foreach bterms $south_ports group_places $places {
    place_group $bterms $group_places south
}

foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] belongs to no pin group"
    }
}

# ------------------------------------------------------------------------
# Report and save
# ------------------------------------------------------------------------

set tap_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
        incr tap_count
    }
}
set tap_total [expr {$tap_count * $tap_area}]
set core_area [expr {$core_width * $core_height}]

file mkdir $build_dir/floorplan
set report [open $build_dir/floorplan/floorplan.rpt w]
puts $report [format "%-34s %10.2f um2" "synthesized cell area"       $cell_area]
puts $report [format "%-34s %10.2f um2" "scan flop area added"        $scan_extra]
puts $report [format "%-34s %10.2f um2" "macro area"                  $macro_area]
puts $report [format "%-34s %10.2f um2 (%d cells)" "tap area" $tap_total $tap_count]
puts $report [format "%-34s %10.3f x %.3f um" "core"                  $core_width $core_height]
puts $report [format "%-34s %10.3f x %.3f um" "die"                   $die_width $die_height]
puts $report [format "%-34s %10.1f %%" "utilization, scan netlist"    [expr {100 * ($scan_area + $tap_total + $macro_area) / $core_area}]]
foreach grow [list $growth_low $growth $growth_high] {
    puts $report [format "%-34s %10.1f %%" "utilization, routed at +[expr {round(100 * $grow)}]%" \
        [expr {100 * ($scan_area * (1 + $grow) + $tap_total + $macro_area) / $core_area}]]
}
foreach inst $srams {
    set box [$inst getBBox]
    puts $report [format "%-34s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
close $report
puts [exec cat $build_dir/floorplan/floorplan.rpt]

write_db $build_dir/floorplan/$design.odb
