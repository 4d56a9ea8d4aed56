# Picture of a top layout from its DEF

source [file join [file dirname [info script]] settings.tcl]
set def [kit_setting PICTURE_DEF $out/place/$design.def]
set image [kit_setting PICTURE_PNG [file rootname $def].png]

kit_read_lefs
read_lef $slice_lef
read_def $def

# Supply wires hidden, so that cells and slices show
save_image -width 2400 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $image
