# INPUTS
set rdec_root $::env(RDEC_ROOT)
set database $::env(CHECK_ODB)
set sdc_file $::env(CHECK_SDC)
set platform_dir $::env(PLATFORM_DIR)
set problems {}

read_db $database
foreach flavour {LVT RVT SLVT} {
    foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${flavour}_SS_nldm_2*.lib*] {
        read_liberty $lib
    }
}
foreach macro {fakeram_256x64 fakeregfile_64x64 fakeram7_128x64} {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
}

# CONSTRAINTS THAT MATCH NOTHING
# The SDC is read with its warnings counted; OpenSTA names every pattern that found no object.
set sdc_log [file rootname $::env(CHECK_LOG)]_sdc.log
sta::redirect_file_begin $sdc_log
set sdc_status [catch {read_sdc $sdc_file} sdc_error]
sta::redirect_file_end
set sdc_text [read [set handle [open $sdc_log]]]
close $handle
if {$sdc_status} {
    lappend problems "the SDC did not read: $sdc_error"
}
foreach line [split $sdc_text "\n"] {
    if {[regexp {not found|matches nothing|No such} $line]} {
        lappend problems "constraint matches nothing: [string trim $line]"
    }
}

# UNCONSTRAINED ENDPOINTS
# In shift mode the timer passes no clock edge through a clock gate whose test enable is held at 1,
# so the registers behind the gates show as unconstrained there. The shift run skips this test;
# the sign-off command's early run times those registers and judges both modes.
if {$::env(CHECK_UNCONSTRAINED)} {
    sta::redirect_file_begin [file rootname $::env(CHECK_LOG)]_setup.log
    check_setup -verbose -unconstrained_endpoints
    sta::redirect_file_end
    set setup_text [read [set handle [open [file rootname $::env(CHECK_LOG)]_setup.log]]]
    close $handle
    if {[regexp {unconstrained endpoints} $setup_text]} {
        lappend problems "unconstrained endpoints: [lindex [split [string trim $setup_text] "\n"] 0]"
    }
}

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
        lappend problems "macro [$inst getName] is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "macro [$inst getName] lies outside the core"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        lappend problems "macro [$inst getName] has orientation [$inst getOrient]"
    }
}
if {[catch {check_placement -verbose} placement_error]} {
    lappend problems "check_placement: $placement_error"
}

# SUPPLIES
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            lappend problems "supply pin [$inst getName]/[$mterm getName] is unconnected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} grid_error]} {
        lappend problems "check_power_grid $net: $grid_error"
    }
}

# VERDICT
set count [llength $problems]
foreach problem [lrange $problems 0 19] {
    puts "check_place: $problem"
}
if {$count > 0} {
    puts "check_place: FAIL, $count problems"
    exit 1
}
puts "check_place: PASS"
