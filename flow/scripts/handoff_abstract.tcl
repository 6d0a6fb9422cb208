# MODEL SETTINGS
# The settings file that ABSTRACT_MODEL_TCL names is read first, so that the top's model times as the hand-off check's
# reference session does. The levels' own views come from abstract.tcl alone.
if {[info exists ::env(ABSTRACT_MODEL_TCL)] && $::env(ABSTRACT_MODEL_TCL) ne ""} {
    source $::env(ABSTRACT_MODEL_TCL)
}

source flow/scripts/abstract.tcl

# TRACE
# With ABSTRACT_TRACE_PORTS set, each port's worst hold and setup path in the model's session goes into
# ABSTRACT_TRACE_OUT. The model writer sets the port delays aside and keeps each port's largest margin over its
# endpoints, and that endpoint's path is the worst one here.
if {[info exists ::env(ABSTRACT_TRACE_PORTS)] && $::env(ABSTRACT_TRACE_PORTS) ne ""} {
    set settings none
    if {[info exists ::env(ABSTRACT_MODEL_TCL)] && $::env(ABSTRACT_MODEL_TCL) ne ""} {
        set settings [file tail $::env(ABSTRACT_MODEL_TCL)]
    }
    set trace [open $::env(ABSTRACT_TRACE_OUT) w]
    puts $trace "# model's session at the $corner corner, [file tail $::env(ABSTRACT_SDC)], settings: $settings"
    close $trace
    foreach port $::env(ABSTRACT_TRACE_PORTS) {
        foreach side {min max} {
            set trace [open $::env(ABSTRACT_TRACE_OUT) a]
            puts $trace "\n### $port [expr {$side eq {min} ? {hold} : {setup}}]"
            close $trace
            report_checks -from [get_ports $port] -path_delay $side -format full_clock_expanded \
                -fields {slew cap input_pins fanout} -digits 4 >> $::env(ABSTRACT_TRACE_OUT)
        }
    }
}
