# Layout picture

source [file dirname [info script]]/open.tcl

read_db $out/repair.odb
file mkdir $out/images

# Show cells and macros, without the supply nets
save_image -width 1600 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} \
    $out/images/placed.png
puts "Wrote $out/images/placed.png"
