source $::env(RDEC_ROOT)/flow/setup.tcl

# One corner a session: with several loaded, every view would get the slow corner's
# clock-to-output.
set corner $::env(VIEWS_CORNER)
open_stage $::env(VIEWS_ODB) -corners [list $corner] -no_wire_rc
read_spef $::env(VIEWS_SPEF)

# The model SDC has no set_driving_cell, which write_timing_model would add to every arc, and
# no axi_clk, so that clk reaches the AXI registers through their gate.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

report_clock_latency

# SKELETON
# write_timing_model gives the pins, buses, capacitances and clock tree paths. Its arcs are
# replaced below, because it takes the late capture latency for setup and the early one for
# hold, and it writes the late clock-to-output only. Checked against the flat run 07 at TT, its
# view was up to 30 ps optimistic in setup at the inputs and 247 ps in hold at the outputs.
write_timing_model -library_name rdec_$corner -cell_name rdec $::env(VIEWS_SKELETON)
set skeleton [open $::env(VIEWS_SKELETON)]
set text [read $skeleton]
close $skeleton
if {![regexp {lu_table_template\(template_1\)\s*\{[^\}]*index_1\("([^"]+)"\)} $text -> index]} {
    error "timing_model: no load index in the skeleton"
}
set loads [lmap value [split $index ,] { string trim $value }]

set arcs [open $::env(VIEWS_OUT) w]
puts $arcs "# port,kind,transition,index,value,slew"

# INPUT CONSTRAINTS
# Each arc is the data delay from the pin plus the check margin, less the capture clock
# latency, at the worst endpoint. The rst_n bound is a set_max_delay that ignores clock
# latency, so a path delay end keeps the latency out of its arc.
proc input_arc {port transition side} {
    set worst ""
    foreach end [find_timing_paths -${transition}_from $port -path_delay $side -group_path_count 1] {
        if {[$end is_output_delay] || [$end is_unconstrained]} {
            error "timing_model: [get_full_name $port] reaches [get_full_name [$end pin]] without a register"
        }
        set path [$end path]
        set data [expr {[$end data_arrival_time] - [[$path start_path] arrival]}]
        set latency [expr {[$end is_path_delay] ? 0.0 : [$end target_clk_delay]}]
        set arc [expr {$side eq "max" ? $data + [$end margin] - $latency : $latency + [$end margin] - $data}]
        if {$worst eq "" || $arc > $worst} { set worst $arc }
    }
    return $worst
}

set inputs 0
foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] ne "X"} continue
    foreach {side kind} {max setup min hold} {
        foreach transition {rise fall} {
            set arc [input_arc $port $transition $side]
            if {$arc eq ""} continue
            puts $arcs [format "%s,%s,%s,,%.4f," $name $kind $transition [sta::time_sta_ui $arc]]
            incr inputs
        }
    }
}

# CLOCK TO OUTPUT
# Arrivals at each output for every load of the table, early and late, counted from the clk
# edge at the port, so the tree's insertion delay is inside. The timer keeps the output nets'
# reduced parasitics from the first load it saw, and a smaller load later still counts the
# larger one, so the parasitics are read again after each set_load.
set outputs 0
foreach load $loads {
    set_load $load [all_outputs]
    read_spef $::env(VIEWS_SPEF)
    sta::worst_slack_cmd max
    foreach port [all_outputs] {
        set name [get_full_name $port]
        set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
        foreach {side kind} {max late min early} {
            foreach transition {rise fall} {
                set path [sta::vertex_worst_arrival_path_rf $vertex $transition $side]
                if {$path eq "NULL" || $path eq ""} continue
                set start [get_full_name [[$path start_path] pin]]
                if {![regexp {^\S+ \S+ \S+ clk \^ } [$path tag]] || [llength [get_ports -quiet $start]]} {
                    error "timing_model: $name is reached from $start ([$path tag]), not from a register on a rising clk edge"
                }
                puts $arcs [format "%s,%s,%s,%s,%.4f,%.4f" $name $kind $transition $load \
                    [sta::time_sta_ui [$path arrival]] [sta::time_sta_ui [$vertex slew $transition $side]]]
                incr outputs
            }
        }
    }
}
close $arcs
puts "timing_model: $inputs input constraints, $outputs clock-to-output entries over [llength $loads] loads"
