# Picture of a layout's DEF, in openroad with QT_QPA_PLATFORM=offscreen

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set platform [env_or PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set def $::env(PICTURE_DEF)
set image [env_or PICTURE_PNG [file rootname $def].png]

read_lef [env_or TECH_LEF $platform/lef/asap7_tech_1x_201209.lef]
foreach lef [env_or CELL_LEFS [glob $platform/lef/asap7sc7p5t_28_{L,SL}_1x_220121a.lef]] {
    read_lef $lef
}
foreach lef [env_or MACRO_LEFS [glob $platform/lef/{fakeram_256x64,fakeram7_256x32,fakeregfile_128x64}.lef]] {
    read_lef $lef
}
# The slice abstract, at the top
foreach lef [env_or PICTURE_LEFS {}] {
    read_lef $lef
}
read_def $def

# The supply straps cover most of the die, so they are left out, and the
# cells, macros, pins and signal wires stay readable. Without a window the
# display is set through save_image alone.
save_image -width [env_or PICTURE_WIDTH 1200] \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {{Misc/Scale bar} true} \
    $image
puts "picture $image"
