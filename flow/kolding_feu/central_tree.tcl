# ------------------------------------------------------------------------
# central_tree.tcl: stock trees of the central section and ring_clk
# ------------------------------------------------------------------------

source flow/kolding_feu/corners.tcl
set_thread_count 4

read_db [stage_db place]
read_sdc constraints/kolding_feu_func.sdc
set_dont_use $dont_use
source $platform_dir/setRC.tcl
# The platform's clock wire estimate is 51 ohm/um. The central tree is
# short and routes on M4 and M5.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
file mkdir $build_dir/cts

# The stock tree builder balances the central section's gated branches
# against its free flops, which it does not do below a trunk of its own.
# The partitions and stations are taken off clk while it runs and are
# hung on the trunk in the next step. The builder cannot run twice in one
# session (CTS-0065), hence a session of its own.
set taken 0
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [regexp {^u_(north|south)_\d+/} [$inst getName]]} {
        $iterm disconnect
        incr taken
    }
}
puts "Taken off clk: $taken pins"

# ------------------------------------------------------------------------
# Entry clock gates
# ------------------------------------------------------------------------

# The 80 entry clock gates of the pair solver and the point FIFO gate
# registers that are spread over the whole section, so the placer puts
# them all at its centre, which is also the column of an M5 strap pair.
# Run T10's router left 46 violations and 9 shorts in that column, where
# their trees' roots start. Each unit's gates are set out on a grid over
# the middle half of its registers' box, in the order of their placed
# rows, before the trees are built. Padding does not serve: legalisation
# crashes with more than 6 sites of it.
set unit_gates [dict create]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        dict lappend unit_gates [lindex [split [$inst getName] /] 0] $inst
    }
}
dict for {unit gates} $unit_gates {
    if {[llength $gates] < 4} continue
    set x0 Inf
    set y0 Inf
    set x1 -Inf
    set y1 -Inf
    foreach gate $gates {
        foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
            set box [[$iterm getInst] getBBox]
            set x [$box xMin]
            set y [$box yMin]
            set x0 [expr {min($x0, $x)}]
            set y0 [expr {min($y0, $y)}]
            set x1 [expr {max($x1, $x)}]
            set y1 [expr {max($y1, $y)}]
        }
    }
    set width  [expr {($x1 - $x0) / 2.0}]
    set height [expr {($y1 - $y0) / 2.0}]
    set columns [expr {int(ceil(sqrt([llength $gates] * $width / $height)))}]
    set rows    [expr {int(ceil(double([llength $gates]) / $columns))}]
    set order [lsort -command {apply {{a b} {
        set ay [[$a getBBox] yMin]
        set by [[$b getBBox] yMin]
        expr {$ay != $by ? $ay - $by : [[$a getBBox] xMin] - [[$b getBBox] xMin]}
    }}} $gates]
    set index 0
    foreach gate $order {
        set column [expr {$index % $columns}]
        set row    [expr {$index / $columns}]
        set x [expr {int($x0 + $width / 2.0 + ($column + 0.5) * $width / $columns)}]
        set y [expr {int($y0 + $height / 2.0 + ($row + 0.5) * $height / $rows)}]
        $gate setLocation $x $y
        incr index
    }
    puts [format "Clock gates of %s: %d on a %d x %d grid over %.1f x %.1f um" $unit [llength $gates] \
        $columns $rows [ord::dbu_to_microns [expr {int($width)}]] [ord::dbu_to_microns [expr {int($height)}]]]
}
detailed_placement

# ------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------

clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable -repair_clock_nets

write_db $build_dir/cts/central.odb
