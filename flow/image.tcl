# Layout picture

source [file dirname [info script]]/open.tcl

set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "repair"}]
set name [dict get {repair placed final routed} $stage]
read_db $out/$stage.odb
file mkdir $out/images

# Show cells and macros, without the supply nets
save_image -width 900 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} \
    $out/images/$name.png
puts "Wrote $out/images/$name.png"
