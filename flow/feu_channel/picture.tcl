# ------------------------------------------------------------------------
# picture.tcl: dump placed partition shapes for its picture
# ------------------------------------------------------------------------

read_db $::env(DB)
set block [ord::get_db_block]
set out [open $::env(DUMP) w]

# Outline
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# Instances by unit
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock]} {
        set kind sram
    } elseif {[string match TAPCELL* [$master getName]]} {
        set kind tap
    } else {
        set kind [lindex [split $name /] 0]
        if {![string match u_* $kind] || [string match u_bank* $kind]} {
            set kind top
        }
    }
    puts $out "inst $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Signal pins
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        puts $out "pin [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}

# M5 supply straps
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
                puts $out "strap $net [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            }
        }
    }
}

close $out
