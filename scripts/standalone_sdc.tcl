# ------------------------------------------------------------------------
# standalone_sdc.tcl: hand-off SDC without helper procedures
# ------------------------------------------------------------------------

# ACTION=write reads a mode's SDC on the routed database at SS, TT and
# FF, records what every helper call returned, and writes the SDC with
# those results in place of the calls. ACTION=check (in sta) reads such
# an SDC on the view netlist alone and fails on any error, warning or
# helper procedure.

set action $env(ACTION)
set design $env(DESIGN)
set sdc    $env(SDC)
set corners {SS TT FF}

set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
proc read_kit_libraries {corner args} {
    global lib_dir
    foreach vt {LVT RVT SLVT} {
        read_liberty {*}$args $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty {*}$args $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        read_liberty {*}$args $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty {*}$args $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty {*}$args $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    read_liberty {*}$args $lib_dir/fakeram_256x64.lib
    if {$::design eq "kolding_feu"} {
        read_liberty {*}$args $::env(CHANNEL_VIEW_DIR)/feu_channel_[string tolower $corner].lib
    }
}

# ------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------

if {$action eq "check"} {
    sta::suppress_msg_id 1212
    read_kit_libraries SS
    read_verilog $env(NETLIST)
    link_design $design
    set procs_before [info procs]

    sta::redirect_string_begin
    set failed [catch {read_sdc $sdc} message]
    set log [sta::redirect_string_end]
    puts -nonewline $log

    set faults {}
    if {$failed} {
        lappend faults "read_sdc stopped: $message"
    }
    foreach line [regexp -all -inline -line {^.*(?:Warning|Error).*$} $log] {
        lappend faults $line
    }
    foreach name [info procs] {
        if {$name ni $procs_before} {
            lappend faults "procedure $name defined by the SDC"
        }
    }
    if {![llength [all_clocks]]} {
        lappend faults "no clock defined"
    }
    if {[llength $faults]} {
        puts "CHECK standalone_sdc FAIL $sdc"
        foreach fault $faults {
            puts "  $fault"
        }
        exit 1
    }
    puts "CHECK standalone_sdc PASS $sdc: [llength [all_clocks]] clocks on $env(NETLIST)"
    exit 0
}

# ------------------------------------------------------------------------
# Design at three corners
# ------------------------------------------------------------------------

set output $env(OUTPUT)
set_thread_count [expr {[info exists env(THREADS)] ? $env(THREADS) : 1}]
source $env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
define_corners {*}[string tolower $corners]
foreach corner $corners {
    read_kit_libraries $corner -corner [string tolower $corner]
}
read_db $env(DB)
foreach corner $corners {
    read_spef -corner [string tolower $corner] $env(SPEF)
}

# ------------------------------------------------------------------------
# Helper results while the SDC is read
# ------------------------------------------------------------------------

# A procedure defined by a file that the SDC sources is a helper. Each
# call is recorded with its result, and a call whose result changes
# during the read cannot be written out.
set helper_files   [dict create]
set helper_results [dict create]
set known_procs    [info procs]

proc helper_left {command code result operation} {
    set key [regsub -all {\s+} [string trim $command] " "]
    if {[dict exists $::helper_results $key] && [dict get $::helper_results $key] ne $result} {
        error "$key returned [dict get $::helper_results $key] and later $result"
    }
    dict set ::helper_results $key $result
}

proc source_left {command code result operation} {
    set defined {}
    foreach name [info procs] {
        if {$name ni $::known_procs} {
            lappend defined $name
            lappend ::known_procs $name
            trace add execution $name leave helper_left
        }
    }
    if {[llength $defined]} {
        dict set ::helper_files [lindex $command 1] $defined
    }
}

set ::clock_tree_built 1
trace add execution source leave source_left
read_sdc $sdc
trace remove execution source leave source_left
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------
# Results as SDC words
# ------------------------------------------------------------------------

# A pin as the view netlist spells it: the flat instance's hierarchy
# dividers and bus brackets are escaped
proc netlist_name {object type} {
    set name [get_full_name $object]
    if {[string first "\\" $name] >= 0} {
        return $name
    }
    if {$type eq "Pin" && [regexp {^(.*)/([^/]+)$} $name -> instance pin]} {
        return "[string map {/ \\/ [ \\[ ] \\]} $instance]/$pin"
    }
    return [string map {[ \\[ ] \\]} $name]
}

proc sdc_words {result} {
    if {[string is double -strict $result]} {
        return [format %.1f $result]
    }
    set commands {Pin get_pins Port get_ports Clock get_clocks Instance get_cells Net get_nets}
    set words {}
    foreach word $result {
        if {[regexp {^_[0-9a-f]+_p_(\w+)$} $word -> type] && [dict exists $commands $type]} {
            lappend words "\[[dict get $commands $type] {[netlist_name $word $type]}\]"
        } elseif {[string is double -strict $word]} {
            lappend words [format %.1f $word]
        } else {
            lappend words $word
        }
    }
    return "\[list [join $words]\]"
}

# ------------------------------------------------------------------------
# Standalone text
# ------------------------------------------------------------------------

set channel [open $sdc]
set text [read $channel]
close $channel

set helpers [concat {*}[dict values $helper_files]]
set notes {}
foreach helper $helpers {
    foreach {call arguments} [regexp -all -inline "\\\[$helper\\s+(\[^\]\[\]*)\\\]" $text] {
        set key [regsub -all {\s+} [string trim "$helper $arguments"] " "]
        if {![dict exists $helper_results $key]} {
            error "$sdc: \[$key\] was never called with these words, so it cannot be written out"
        }
        set words [sdc_words [dict get $helper_results $key]]
        set text [string map [list $call $words] $text]
        lappend notes [list $key $words]
    }
}

# Every line that sourced a helper file goes, and nothing else may source
set lines {}
foreach line [split [string trimright $text \n] \n] {
    if {[regexp {^\s*source\s+(\S+)} $line -> file]} {
        if {![dict exists $helper_files $file]} {
            error "$sdc sources $file, which defines no helper"
        }
        continue
    }
    lappend lines $line
}
set text [regsub -all {\n{3,}} [join $lines \n] "\n\n"]
foreach helper $helpers {
    if {[regexp -line "^\[^#\]*\\m$helper\\M" $text]} {
        error "$sdc still calls $helper after substitution"
    }
}

# The source file's banner is replaced by the generated file's own
if {![regexp {^#\s*-+\n#\s*\S+\.sdc:\s*([^\n]*)\n#\s*-+\n} $text banner description]} {
    error "$sdc has no banner"
}
set text [string range $text [string length $banner] end]
set rule "# [string repeat - 72]"

set header [list $rule "# [file tail $output]: $description, standalone" $rule ""]
set run [expr {[info exists env(RUN)] && $env(RUN) ne "" ? "run $env(RUN), " : ""}]
lappend header "# Written by scripts/standalone_sdc.tcl from $sdc on" "#   ${run}$env(DB)" \
    "#   with $env(SPEF) at [join $corners {, }]."
lappend header "# Each helper call of the source is replaced by its result:"
foreach note $notes {
    lassign $note key words
    lappend header "#   \[$key\] -> $words"
    if {[regexp {^at_mean_arrival\s+(\S+)} $key -> clock]} {
        set means [lmap corner $corners {format "%s %.1f" $corner [mean_clock_arrival $clock [string tolower $corner]]}]
        lappend header "#     mean $clock arrival at the registers (ps): [join $means {, }]"
        set pin [lindex [dict get $helper_results $key] end]
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        set pin_times [lmap corner $corners {
            format "%s %.1f" $corner [sta::time_sta_ui [dict get $times $clock [string tolower $corner]]]
        }]
        lappend header "#     reference pin arrival (ps): [join $pin_times {, }]"
    }
}

file mkdir [file dirname $output]
set channel [open $output w]
puts $channel [join $header \n]
puts $channel ""
puts $channel [string trimleft $text \n]
close $channel
puts "standalone SDC written: $output ([llength $notes] helper results)"
