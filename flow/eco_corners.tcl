# Slow, typical and fast corners for the ECO's timing. Sign-off times hold at the typical corner
# as well, and the ECO must keep hold there too.
proc read_eco_corner_views {} {
    global platform_dir vt_flavors delay_ram_master tap_ram_master dont_use_cells
    define_corners slow typical fast
    foreach {corner tag} {slow SS typical TT fast FF} {
        foreach vt $vt_flavors {
            foreach part {AO_*_211120 INVBUF_*_220122 OA_*_211120 SEQ_*_220123 SIMPLE_*_211120} {
                set pattern asap7sc7p5t_[string map [list * ${vt}_${tag}_nldm] $part].lib*
                foreach lib [glob $platform_dir/lib/NLDM/$pattern] { read_liberty -corner $corner $lib }
            }
        }
        read_liberty -corner $corner $platform_dir/lib/NLDM/$delay_ram_master.lib
        read_liberty -corner $corner $platform_dir/lib/NLDM/$tap_ram_master.lib
    }
    set_dont_use $dont_use_cells
}
