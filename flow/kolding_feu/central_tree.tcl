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
# registers that overlap: in run R1 the registers of each pair solver entry
# spanned 26 to 33 by 45 to 50 um, with the middles of all 48 boxes within
# 10 x 3 um, and those of each point FIFO entry 22 to 38 by 37 to 71 um,
# with their middles within 3.5 x 15 um. Run T10's router left 46
# violations and 9 shorts where their trees' roots start. Each unit's gates are set out on a grid over
# the middle half of its registers' box, in the order of their placed
# rows. Padding does not serve: legalisation crashes with more than 6
# sites of it.
set unit_gates [dict create]
set gate_points {}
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
        lappend gate_points $gate [list $x $y]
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

# ------------------------------------------------------------------------
# Entry trees set out again
# ------------------------------------------------------------------------

# The tree builder moves every clock gate to the middle of its output
# net's box, which undoes the grid, and since the entries' boxes nearly
# coincide, every entry tree of a unit gets the same shape: in run R1 the
# 48 pair solver gates and root buffers stood within 10 x 3 um (x = 422.6
# to 432.3 um) and their 192 leaf buffers (BUFx16f) in four stacks, one per
# quadrant of the box, and from the router's second iteration on, 84 to
# 100% of its violations lay in the central section between x = 400 and
# 460 um. Each gate goes back to
# its grid point with its tree's root buffer, and each leaf buffer to the
# mean of its own sinks. The trees keep their cells and nets; the
# legaliser of the next stage places them, and that stage times them.
proc tree_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc set_out_entry_trees {gate_points} {
    set roots  0
    set leaves 0
    foreach {gate point} $gate_points {
        lassign $point x y
        $gate setLocation $x $y
        foreach root_pin [tree_loads [[$gate findITerm GCLK] getNet]] {
            set root [$root_pin getInst]
            if {![string match clkbuf_* [$root getName]]} continue
            $root setLocation $x $y
            incr roots
            foreach leaf_pin [tree_loads [output_net $root]] {
                set leaf [$leaf_pin getInst]
                set net  [output_net $leaf]
                if {![string match clkbuf_* [$leaf getName]] || $net eq "NULL"} continue
                set sum_x 0.0
                set sum_y 0.0
                set sinks [tree_loads $net]
                foreach sink $sinks {
                    set box [[$sink getInst] getBBox]
                    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
                    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
                }
                if {[llength $sinks] == 0} continue
                set master [$leaf getMaster]
                $leaf setLocation [expr {int($sum_x / [llength $sinks] - [$master getWidth] / 2.0)}] \
                    [expr {int($sum_y / [llength $sinks] - [$master getHeight] / 2.0)}]
                incr leaves
            }
        }
    }
    puts "Entry trees set out again: $roots root buffers on their gates' grid points, $leaves leaf buffers at their sinks' mean"
}
set_out_entry_trees $gate_points

write_db $build_dir/cts/central.odb
