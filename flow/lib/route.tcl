# Routing procedures

# Every row gap filled. Rows carry the implant of their cells, so each Vt needs its own fill.
proc fill_rows {} {
    set fillers {}
    foreach vt {L R SL} {
        foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
            lappend fillers ${name}_ASAP7_75t_$vt
        }
    }
    filler_placement $fillers
}

# Detailed route with its violations counted from the router's report. A level's
# routing settings may cap the router's iterations with route_iterations.
proc route_and_count {report} {
    set iterations 30
    if {[info exists ::route_iterations]} {
        set iterations $::route_iterations
    }
    detailed_route -output_drc $report -droute_end_iter $iterations -verbose 1
    set channel [open $report]
    set count [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    return $count
}

# Long-wire repeaters at the strength of their wire. repair_design picks BUFx2 for them,
# and on the top's first route those drove 25 to 30 fF, leaving 0.375 ns of slew at the
# next repeater and the path monitor's scan inputs 72 ps short at SS.
proc size_wire_repeaters {strength} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match wire* [$inst getName]]} continue
        set name [[$inst getMaster] getName]
        if {![regsub {^BUFx[0-9]+f?_} $name "BUF${strength}_" stronger] || $stronger eq $name} continue
        set master [[ord::get_db] findMaster $stronger]
        if {$master eq "NULL" || ![$inst swapMaster $master]} {
            error "size_wire_repeaters: [$inst getName] does not take $stronger"
        }
        incr count
    }
    puts "size_wire_repeaters: $count repeaters now $strength"
}
