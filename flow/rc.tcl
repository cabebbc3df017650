# ------------------------------------------------------------------
# rc.tcl: wire resistance and capacitance at both corners
# ------------------------------------------------------------------

# Taken from the kit's max and min extraction rules (calibre set) for
# a wire of least width with a neighbour at twice the least spacing on
# each side and metal above and below. The platform's own values lie
# 30 to 50% under these, and sign-off extracts with the same rules.
# Capacitance in pF/um, resistance in kohm/um.

#       layer  slow C     slow R     fast C     fast R
foreach {layer slow_c     slow_r     fast_c     fast_r} {
        li1    1.722e-04  4.549e-02  1.355e-04  2.557e-02
        met1   2.625e-04  8.323e-04  1.901e-04  4.684e-04
        met2   2.522e-04  8.323e-04  1.842e-04  4.684e-04
        met3   2.811e-04  1.161e-04  2.067e-04  6.349e-05
        met4   2.595e-04  1.161e-04  1.924e-04  6.349e-05
        met5   3.163e-04  1.208e-05  2.147e-04  7.179e-06
} {
    foreach scene $slow_scenes {
        set_layer_rc -corner $scene -layer $layer -capacitance $slow_c -resistance $slow_r
    }
    foreach scene $fast_scenes {
        set_layer_rc -corner $scene -layer $layer -capacitance $fast_c -resistance $fast_r
    }
}

# Via resistance in kohm a cut, the kit's figures. The technology LEF
# has none, so each cut layer of the database gets it too, in ohms,
# for the extraction of the later stages. With 0.38 and 0.006 ohm for
# via3 and via4, a clock trunk that changes track through about two
# hundred single via3 cuts read a third of its resistance (run r22).
foreach {via resistance} {
        mcon   9.3e-03
        via    4.5e-03
        via2   3.41e-03
        via3   3.41e-03
        via4   3.8e-04
} {
    foreach scene [concat $slow_scenes $fast_scenes] {
        set_layer_rc -corner $scene -via $via -resistance $resistance
    }
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$resistance * 1000.0}]
}

foreach scene [concat $slow_scenes $fast_scenes] {
    set_wire_rc -corner $scene -signal -layers {met3 met2}
    set_wire_rc -corner $scene -clock  -layers {met3 met4}
}
