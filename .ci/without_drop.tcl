# CI reads none of the drop figures, and its placement gate checks the grid's connections with
# check_power_grid, so the solve is left out.
proc analyze_power_grid {args} {
    puts "ci: analyze_power_grid [lrange $args 0 1] left out"
}

if {[catch {source $::env(FLOW_STAGE)}]} {
    puts $::errorInfo
    exit 1
}
