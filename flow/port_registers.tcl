# Port registers: the cells on a timing path from a data input or to an
# output, as sign-off counts them for its port skew. The scan enable and
# the asynchronous reset reach every register, and no port budget holds
# them, so their fanout does not count; nor do the clock ports.
proc port_register_cells {} {
    set skipped {scan_en rst_n}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend skipped [get_full_name $source]
        }
    }
    set data_ports {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni $skipped} {
            lappend data_ports $port
        }
    }
    concat [get_fanout -from $data_ports -endpoints_only -only_cells] \
        [get_fanin -to [all_outputs] -startpoints_only -only_cells]
}
