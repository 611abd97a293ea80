# ------------------------------------------------------------------------
# setup.tcl: kit views, partition views and paths of the top
# ------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir    $::env(TOP_BUILD)
set design       kolding_feu

proc stage_db {stage} {
    return $::build_dir/$stage/$::design.odb
}

# ------------------------------------------------------------------------
# Slow-corner timing views
# ------------------------------------------------------------------------

source $platform_dir/liberty_suppressions.tcl

set lib_dir $platform_dir/lib/NLDM
foreach flavour {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
read_liberty $::env(CHANNEL_LIB)

# Same list as synthesis, set once a design is loaded. Scan flops and clock
# gates are placed by script only.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# ------------------------------------------------------------------------
# Fences
# ------------------------------------------------------------------------

# Exclusive fence over one box (DBU) holding the given instances
proc fence {name box members} {
    set region [odb::dbRegion_create [ord::get_db_block] $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
    return $group
}
