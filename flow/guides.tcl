# Check of the global router's guides, for the global-route stages

# Stop if a guide lies on a layer above the top routing layer
proc check_guide_layers {} {
    global out global_route_ceiling_layers
    if {![info exists global_route_ceiling_layers]} {
        return
    }
    set file $out/reports/guides.txt
    write_guides $file
    set source [open $file]
    set count 0
    set lines 0
    while {[gets $source line] >= 0} {
        incr lines
        if {[lindex [split [string trim $line]] end] in $global_route_ceiling_layers} {
            incr count
        }
    }
    close $source
    file delete $file
    if {!$lines} {
        error "no guides written"
    }
    if {$count} {
        error "$count guides on $global_route_ceiling_layers, above the top routing layer"
    }
    puts "Guides: $lines lines, none on $global_route_ceiling_layers"
}
