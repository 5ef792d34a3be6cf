# SLOW CORNER LIBRARIES
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {RVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {INVBUF_ AO_ OA_ SIMPLE_} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}${vt}_SS_nldm_*.lib.gz]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
