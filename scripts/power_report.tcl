foreach lef $::env(OWN_LEFS) {
    read_lef $lef
}
foreach lib $::env(OWN_LIBS) {
    read_liberty $lib
}
read_def $::env(OWN_DEF)
read_sdc $::env(OWN_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# A layout without signal wires has nothing to extract, so its wires are
# estimated from the placement and the figures say so.
if {$::env(OWN_SPEF) ne ""} {
    read_spef $::env(OWN_SPEF)
} else {
    source $::env(OWN_SET_RC)
    estimate_parasitics -placement
}

# POWER OF THE RUN
read_saif -scope $::env(OWN_SCOPE) $::env(OWN_SAIF)
puts "OWN RUN $::env(OWN_RUN)"
report_activity_annotation
report_power -digits 6
puts "OWN END $::env(OWN_RUN)"

# POWER OF EACH CELL
# With OWN_INSTANCES set, every cell with a logic function goes into a table
# with its power and the wire and pin capacitance of the nets that it drives,
# which the breakdown by unit and kind reads.
if {[info exists ::env(OWN_INSTANCES)] && $::env(OWN_INSTANCES) ne ""} {
    set scene [sta::cmd_scene]
    set table [open $::env(OWN_INSTANCES) w]
    puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\twire_f\tpin_f"
    set rows 0
    foreach inst [get_cells *] {
        set master [get_property $inst ref_name]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
            continue
        }
        set wire 0.0
        set pins 0.0
        foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
            # A spare gate's output has no net.
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq "" || $net eq "NULL"} {
                continue
            }
            set wire [expr {$wire + [$net wire_capacitance $scene max]}]
            set pins [expr {$pins + [$net pin_capacitance $scene max]}]
        }
        puts $table [join [concat [list [get_full_name $inst] $master] [sta::instance_power $inst $scene] \
                                  [list $wire $pins]] "\t"]
        incr rows
    }
    close $table
    puts "OWN INSTANCES $rows"
}
