# Procedures of the ECO scripts

# Route an ECO's changed nets
# The caller has removed the changed nets' wires and ended the incremental global route. This
# procedure writes that database as RESULTS_DIR/NAME_unrouted.odb and runs eco_route.tcl on it in a
# session of its own, up to four times, until one attempt routes clean and writes 5_route.odb, filled
# and checked. The nets that were routed are listed in REPORTS_DIR/NAME_changed_nets.txt. Rules
# named in keep_rules stay on their nets while the router runs; every other non-default rule is
# lifted (see eco_route.tcl).
proc route_changed_nets {name changed keep_rules} {
    set database ${name}_unrouted.odb
    write_db $::env(RESULTS_DIR)/$database
    set changed_file $::env(REPORTS_DIR)/${name}_changed_nets.txt
    set file [open $changed_file w]
    puts $file [join $changed \n]
    close $file

    set status_file $::env(OBJECTS_DIR)/${name}_route_status.txt
    set started [clock seconds]
    set attempts 4
    for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
        file delete $status_file
        set ::env(ECO_ROUTE_ODB) $database
        set ::env(ECO_ROUTE_NAME) $name
        set ::env(ECO_ROUTE_ATTEMPT) $attempt
        set ::env(ECO_ROUTE_STATUS) $status_file
        set ::env(ECO_ROUTE_CHANGED) $changed_file
        set ::env(ECO_ROUTE_KEEP_RULES) $keep_rules
        exec {*}$::env(OPENROAD_CMD) -no_splash $::env(PROJECT_ROOT)/flow/common/eco_route.tcl \
            >@ stdout 2>@ stderr
        if {![file exists $status_file]} {
            utl::error FLW 80 "eco route: $name, the session of attempt $attempt wrote no status"
        }
        set file [open $status_file]
        set status [string trim [read $file]]
        close $file
        if {$status eq "routed"} {
            set file [open $changed_file]
            set routed [llength [lsearch -all -inline -not -exact [split [read $file] \n] {}]]
            close $file
            puts "eco route: $name, detailed route took [expr {([clock seconds] - $started) / 60}] min over $attempt\
                attempts, 0 violations, $routed nets routed"
            return
        }
        if {$status ne "retry"} {
            utl::error FLW 80 "eco route: $name, the session of attempt $attempt wrote status '$status'"
        }
    }
    utl::error FLW 70 "eco route: $name, the route still needed nets routed again after $attempts sessions"
}
