# Technology and libraries for the openroad stages

set platform $::env(PLATFORM_DIR)
source $platform/liberty_suppressions.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach ram {fakeram7_128x64 fakeram_256x64} {
    read_lef $platform/lef/$ram.lef
}

# Slow corner only; hold is repaired after the clock tree
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*]
    }
}
foreach ram {fakeram7_128x64 fakeram_256x64} {
    read_liberty $platform/lib/NLDM/$ram.lib
}

set_thread_count 8

