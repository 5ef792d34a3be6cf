# CONSTRAINTS
# A warning while they are read, such as a name that matches nothing, stops the flow.
utl::teeStringBegin
read_sdc $::env(SDC)
set sdc_messages [utl::teeStringEnd]
set sdc_warnings [regexp -all -inline {\[WARNING [^\n]*} $sdc_messages]
if {[llength $sdc_warnings]} {
    error "constraints: [join $sdc_warnings {; }]"
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
