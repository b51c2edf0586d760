# Timing set-up shared by the sessions after global routing: the mode's constraints, read once
# the parasitics are in, and the two corrections that a repair session needs beyond them.

# MODE CONSTRAINTS
# The port budgets count from the register nearest the mean clock arrival (at_mean_arrival),
# which is chosen when the SDC is read. Sign-off reads its parasitics first, so a session reads
# the SDC only after its wires are estimated or extracted; read before, the choice fell on
# another register, and one AXI input's hold in shift mode read 9.4 ps apart (run 09's layout).
#
# In shift mode scan_en is held at 1, which also holds the test enable of every clock gate at 1,
# and OpenSTA then passes no rising edge through the gate: the registers behind the 13 gates
# (the AXI registers among them) go untimed in the session, while sign-off times them. In run 09
# the shift hold repair so saw none of the AXI inputs, and sign-off found 15 of them 1.5 ps
# short. The session therefore holds the flip-flops' scan enables at 1 in place of the port,
# and leaves the gates' test enables free, with their paths from scan_en untimed, since those
# are constant in the mode. The sign-off constraints are not changed.
proc read_mode_sdc {mode} {
    global rdec_root
    set ::clock_tree_built 1
    read_sdc $rdec_root/constraints/rdec_$mode.sdc
    if {$mode eq "shift"} {
        set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
        set flops [get_cells -hierarchical -filter "ref_name =~ SDF*"]
        if {[llength $gates] == 0 || [llength $flops] == 0} {
            error "read_mode_sdc: [llength $gates] clock gates and [llength $flops] scan flip-flops found"
        }
        unset_case_analysis [get_ports scan_en]
        set_case_analysis 1 [get_pins -of_objects $flops -filter "name == SE"]
        set_false_path -through [get_pins -of_objects $gates -filter "name == SE"]
        puts "read_mode_sdc: shift, scan enables of [llength $flops] flip-flops held at 1, [llength $gates] gates left free"
    }
}

# SETUP GUARD AT THE FAST CORNER
# Hold is repaired at FF, where only the FF delays are loaded, so the repair's setup margin
# would be read on data paths about half as slow as at SS: in run 09 it let six hold buffers
# (172 ps at SS) onto axi_clk_en's path, which has 117 ps inside the block at SS. Here the late
# data paths are derated by the ratio of their SS to FF delays, so the setup slack that the
# hold repair guards approaches that at SS. The ratio is the median over the 500 worst setup
# register inputs on clk at SS of their data path's delay at SS over its delay here (ports,
# which carry their budgets, and the resets' bounds are left out); the SS session writes
# the endpoints and delays (write_guard_paths). Cells and wires of late data paths are both
# derated, since the ratio is taken over whole paths; clock paths and early paths are not, so
# hold is timed as before.
proc data_path_delay {path_end} {
    set points [get_property $path_end points]
    expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}
}

proc write_guard_paths {file_name} {
    set file [open $file_name w]
    foreach path_end [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1] {
        set pin [get_property $path_end endpoint]
        set clock [$path_end target_clk]
        if {[$pin is_top_level_port] || $clock eq "NULL" || [get_name $clock] ne "clk"} continue
        puts $file "[get_full_name $pin] [data_path_delay $path_end]"
    }
    close $file
}

proc guard_setup_at_fast_corner {file_name} {
    set ratios {}
    set file [open $file_name]
    foreach line [split [read $file] \n] {
        if {[llength $line] != 2} continue
        lassign $line pin slow
        set pins [get_pins -quiet $pin]
        if {[llength $pins] != 1} continue
        set path_end [lindex [find_timing_paths -path_delay max -to $pins] 0]
        if {$path_end eq ""} continue
        set fast [data_path_delay $path_end]
        if {$fast > 0} { lappend ratios [expr {$slow / $fast}] }
    }
    close $file
    if {[llength $ratios] < 100} {
        error "guard_setup_at_fast_corner: only [llength $ratios] of the endpoints in $file_name timed here"
    }
    set ratio [lindex [lsort -real $ratios] [expr {[llength $ratios] / 2}]]
    if {$ratio < 1.2 || $ratio > 4.0} {
        error "guard_setup_at_fast_corner: SS to FF ratio $ratio is out of range"
    }
    set before [worst_slack -max]
    set_timing_derate -late -data -cell_delay -net_delay [expr {1.05 * $ratio}]
    puts [format "guard: SS to FF ratio %.2f over %d paths; late data paths derated by %.2f; worst setup %.1f -> %.1f ps" \
        $ratio [llength $ratios] [expr {1.05 * $ratio}] $before [worst_slack -max]]
    return $ratio
}

# CLOCK SINKS
# The registers and macros that a clock buffer drives, directly or through further clock
# buffers, and the worst slack of a kind over their data inputs (setup_in, hold_in) or their
# outputs (setup_out). Slack that no path sets reads as 1e30.
proc clock_sinks {inst} {
    set sinks {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set sink [$iterm getInst]
        set master [$sink getMaster]
        if {[$master isBlock] || [regexp {^(DFF|SDF)} [$master getName]]} {
            lappend sinks $sink
        } elseif {[regexp {^BUF} [$master getName]] && [[$sink findITerm Y] getNet] ne "NULL"} {
            lappend sinks {*}[clock_sinks $sink]
        }
    }
    return $sinks
}

proc sink_slack {sinks kind} {
    set worst 1e30
    foreach sink $sinks {
        foreach iterm [$sink getITerms] {
            if {[$iterm getNet] eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
            set pin_name [[$iterm getMTerm] getName]
            if {[regexp {^(CLK|clk|rclk|wclk)$} $pin_name]} continue
            set output [$iterm isOutputSignal]
            if {$kind eq "setup_out" ? !$output : $output} continue
            set value [get_property [get_pins [$sink getName]/$pin_name] [expr {$kind eq "hold_in" ? "slack_min" : "slack_max"}]]
            if {[string is double -strict $value] && $value < $worst} { set worst $value }
        }
    }
    return $worst
}

# DELAY BUFFER AHEAD OF A CLOCK BUFFER
# A buffer of the given master between a clock buffer's input and the net that fed it, placed
# on the clock buffer for the next legalization. insert_buffer was not used here: in the
# global-route session it stopped with a floating-point exception in the detailed placer's
# legal-position search (dpl::Opendp::pointOffMacro) at the first leaf.
proc delay_ahead {inst master_name name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "delay_ahead: no master $master_name" }
    set input [$inst findITerm A]
    set feed [$input getNet]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $input disconnect
    $input connect $net
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    return $buffer
}

# HOLD REPAIR, SCAN INPUTS APART
# The scan chains are ordered on the tree (flow/scan_order.py), so a scan input's hop mostly
# stays on one leaf, where it has about 19 ps of hold at FF with no cell between (the median of
# the released layout's unbuffered hops within a leaf; the tenth percentile 16 ps) and about
# 48 ps at SS. The margins of the data inputs, 20 ps at FF and 15 at SS, exceed that, and in
# release 1.2 they put 6,973 hold buffers on hops that timed with positive hold. So the data
# inputs are repaired first with the scan inputs left out, and the scan inputs then with their
# own margin. Extracted against the global-route estimate, the released layout's unbuffered
# scan hops at FF read 3.8 ps worse or better in 19 of 20 cases; the scan margin covers that.
proc scan_input_pins {} {
    set pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "name == SI"]
    if {[llength $pins] == 0} { error "scan_input_pins: no scan input found" }
    return $pins
}

proc repair_hold_scan_apart {margin scan_margin args} {
    set scan_inputs [scan_input_pins]
    set_false_path -hold -to $scan_inputs
    set before [llength [[ord::get_db_block] getInsts]]
    repair_timing -hold -hold_margin $margin {*}$args
    set middle [llength [[ord::get_db_block] getInsts]]
    unset_path_exceptions -hold -to $scan_inputs
    repair_timing -hold -hold_margin $scan_margin {*}$args
    set after [llength [[ord::get_db_block] getInsts]]
    puts [format "repair_hold_scan_apart: %d cells for data inputs at %.0f ps, %d for %d scan inputs at %.0f ps" \
        [expr {$middle - $before}] $margin [expr {$after - $middle}] [llength $scan_inputs] $scan_margin]
}
