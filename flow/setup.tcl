# PATHS AND THREADS
set rdec_root $::env(RDEC_ROOT)
set flow_build $::env(FLOW_BUILD)
set platform_dir $::env(PLATFORM_DIR)
set_thread_count $::env(NUM_CORES)

# LAYERS
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set power_layers {M8 M9}

# MACROS AND DONT-USE CELLS
set macro_masters {fakeram_256x64 fakeregfile_64x64 fakeram7_128x64}
set dont_use_patterns {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Liberty for one or more of SS, TT and FF. The macros have only their typical view,
# which is read into every corner.
proc read_corners {corners} {
    global platform_dir macro_masters dont_use_patterns
    define_corners {*}$corners
    foreach corner $corners {
        foreach flavour {LVT RVT SLVT} {
            foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${flavour}_${corner}_nldm_2*.lib*] {
                read_liberty -corner $corner $lib
            }
        }
        foreach macro $macro_masters {
            read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
        }
    }
    foreach pattern $dont_use_patterns {
        set_dont_use [get_lib_cells */$pattern]
    }
}

# PARASITICS ESTIMATE
proc set_flow_rc {} {
    global platform_dir
    source $platform_dir/setRC.tcl
    # The platform leaves M8 and M9 without resistance; these are the extraction rules' values.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

# STAGE DATABASE
# open_stage database ?-corners list? ?-no_wire_rc? ?-block? ?-db?
# The wire RC is set only with corners. The globals block and db are set only on request,
# since several stages fetch the block later, after reading their constraints.
proc open_stage {database args} {
    global block db
    set corners {}
    set wire_rc 1
    set fetch_block 0
    set fetch_db 0
    while {[llength $args]} {
        set args [lassign $args option]
        switch -- $option {
            -corners { set args [lassign $args corners] }
            -no_wire_rc { set wire_rc 0 }
            -block { set fetch_block 1 }
            -db { set fetch_db 1 }
            default { error "open_stage: unknown option $option" }
        }
    }
    read_db $database
    if {[llength $corners]} {
        read_corners $corners
        if {$wire_rc} { set_flow_rc }
    }
    if {$fetch_block} { set block [ord::get_db_block] }
    if {$fetch_db} { set db [ord::get_db] }
}

# STATIC DROP AT TT
# 4 mW for each 256x64 macro and 3 mW for each other one replace their Liberty power; placed
# cells add their typical power at the timer's default activity. The bump sources come from
# the pdn stage.
proc analyze_drop {stage} {
    global flow_build
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getName] eq "fakeram_256x64"} {
            set_pdnsim_inst_power -inst [$inst getName] -power 0.004
        } elseif {[$master isBlock]} {
            set_pdnsim_inst_power -inst [$inst getName] -power 0.003
        }
    }
    foreach net {VDD VSS} {
        analyze_power_grid -net $net -corner TT -vsrc $flow_build/$net.vsrc \
            -voltage_file $flow_build/${stage}_${net}_voltage.csv -error_file $flow_build/${stage}_${net}_grid_errors.txt
    }
}
