# LIBRARIES BY CORNER
# The stages from the clock tree on time setup at SS and hold at SS and FF; the timing views are
# written one corner to a session. Each corner reads the RVT and SLVT cells and the SRAM's only
# (typical) view.
set platform $::env(FLOW_HOME)/platforms/asap7

# The FF view of XOR2 and XNOR2 has an arc group that the SS view lacks, and the timer passes it
# by with a warning at every first timing update; the constraint check would take that warning
# for the SDC's.
suppress_message STA 1122
set corner_tags {slow SS typical TT fast FF}
define_corners {*}$corners
foreach corner $corners {
    set tag [dict get $corner_tags $corner]
    foreach vt {RVT SLVT} {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        foreach group {AO OA SIMPLE} {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
        }
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
}
