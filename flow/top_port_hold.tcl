# PORT HOLD WITH TWO CORNERS
# The port budgets count from a register's clock arrival, and with the slow and fast corners in
# one session the timer mixes the corners in that register's latency: on the routed top of
# commit 2326bf0, hold from s_data[124] read -2.0 ps with both corners loaded and +10.2 ps with
# the fast corner alone, as sign-off times it. The ECO put a 46 ps hold buffer on s_valid, and
# setup on the stream inputs fell from +81.2 to +8.8 ps at SS. Hold repair with both corners
# loaded therefore leaves the ports' paths out, and the ECO repairs them with one corner to a
# session (flow/top_eco_ports.tcl). These false paths scope the repair only and never reach
# sign-off.
proc leave_port_hold {} {
    set_false_path -hold -from [all_inputs -no_clocks]
    set_false_path -hold -to [all_outputs]
}
