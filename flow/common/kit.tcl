# ASAP7 views for both levels

proc kit_setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set ::kit_platform [kit_setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set ::kit_site asap7sc7p5t
set ::kit_tap_cell TAPCELL_ASAP7_75t_L
set ::kit_macros [kit_setting MACROS {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64}]

# LEF
proc kit_read_lefs {} {
    set lef $::kit_platform/lef
    read_lef [kit_setting TECH_LEF $lef/asap7_tech_1x_201209.lef]
    set cells [kit_setting CELL_LEFS \
        "$lef/asap7sc7p5t_28_L_1x_220121a.lef $lef/asap7sc7p5t_28_SL_1x_220121a.lef"]
    foreach file $cells {
        read_lef $file
    }
    set macros [kit_setting MACRO_LEFS [lmap name $::kit_macros { string cat $lef/$name.lef }]]
    foreach file $macros {
        read_lef $file
    }
}

# Liberty
# LVT comes first, because the first library sets the units (ps, fF). The
# memories have one view only, which serves every corner.
proc kit_liberty_files {corner} {
    set dir $::kit_platform/lib/NLDM
    set variable [dict get {ss SLOW_LIBS ff FAST_LIBS tt TYPICAL_LIBS} $corner]
    set tag [string toupper $corner]
    set files {}
    foreach vt {LVT SLVT} {
        lappend files \
            $dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib \
            $dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
            $dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
            $dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
            $dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    }
    set files [kit_setting $variable $files]
    set macros [kit_setting MACRO_LIBS [lmap name $::kit_macros { string cat $dir/$name.lib }]]
    return [concat $files $macros]
}

proc kit_read_corners {corners} {
    if {[llength $corners] > 1} {
        define_corners {*}$corners
        foreach corner $corners {
            foreach file [kit_liberty_files $corner] {
                read_liberty -corner $corner $file
            }
        }
    } else {
        foreach file [kit_liberty_files $corners] {
            read_liberty $file
        }
    }
}

# Wire estimates
# The platform's clock wire value (51 ohm/um) is far above M5's 19, where
# the tree is routed, so clock wires are estimated from M5.
proc kit_wire_rc {clock_layer} {
    source $::kit_platform/setRC.tcl
    set_wire_rc -clock -layer $clock_layer
}

# Tracks
proc kit_tracks {} {
    source $::kit_platform/openRoad/make_tracks.tcl
}

# Cells that layout may not add
# The x1p and xp cells are the platform's own bar. Flip-flops without a scan
# twin, scan flops and clock gates come only from the netlist.
proc kit_dont_use {} {
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFL* DFFASR* DHL* DLL* SDF* ICG*}
}
