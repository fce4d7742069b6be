# Input slew limit of a block's timing view
#
# write_timing_model gives each input pin a scalar setup and hold constraint, taken at an ideal input
# transition, and no max_transition. A top that reads the view then holds no slew limit on the nets that
# end at the block's inputs, so its repair leaves them as long as placement made them: in run pass-8
# the second revision's net into slice 0's rpt_ready (158 um, 7.7 kOhm) reached the pin at 828 ps,
# and the flat timing of the hierarchy read -164.0 ps of setup where the view passed the same path.
# Every such pin drives a kit cell inside the block, whose input pins carry the kit's limit of 320 ps
# (max_transition of the ASAP7 Liberty at every corner). The view takes that limit on each input pin,
# so that the top's repair and the sign-off electrical check hold the nets into the block to it.
set view_input_max_transition_ps 320

# Add the limit to every input pin and bus of the Liberty file at path, in place.
# Returns the number of input groups limited; a view without an input is an error.
proc limit_view_inputs {path limit} {
    set source [open $path]
    set text [read $source]
    close $source
    if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
        error "limit_view_inputs: $path does not count time in ps"
    }
    set count 0
    set lines {}
    foreach line [split $text "\n"] {
        lappend lines $line
        if {[regexp {^(\s*)direction\s*:\s*input\s*;\s*$} $line -> indent]} {
            lappend lines "${indent}max_transition : $limit;"
            incr count
        }
    }
    if {$count == 0} {
        error "limit_view_inputs: no input pin in $path"
    }
    set sink [open $path w]
    puts -nonewline $sink [join $lines "\n"]
    close $sink
    puts "Input slew limit of $limit ps on $count input pins and buses of $path"
    return $count
}
