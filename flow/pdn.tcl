# Power grid: M1 and M2 rails, M5 and M6 straps over cells and SRAMs, M7 straps as the supply pins

source [file join [file dirname [info script]] setup.tcl]
load_stage floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Straps: width, spacing, pitch and offset in um
set m5_strap {0.12 0.072 5.4 0.300}
set m6_strap {0.288 0.096 5.4 0.513}
set m7_strap [list 0.544 0.256 $m7_strap_pitch 1.0]
set m6_m7_cut_pitch {0.078 0.078}

# Core grid
define_pdn_grid -name core -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M7 $m7_strap] {
    lassign $strap width spacing pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset -extend_to_core_ring
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 arrays break the via spacing rule between the M6 and M7 straps
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# SRAM grid: their supply pins run on M4, so M5 and M6 straps cross them and join the core's M7
set sram_grids [list sram [list $delay_ram_master $tap_ram_master] {}]
# The tap SRAMs draw their current from few pin stripes, so a layout can give them denser straps
if {[info exists tap_ram_strap_pitch]} {
    set sram_grids [list sram [list $delay_ram_master] {} tap_sram [list $tap_ram_master] $tap_ram_strap_pitch]
}
foreach {grid masters pitches} $sram_grids {
    define_pdn_grid -name $grid -macro -cells $masters -halo [lrepeat 4 $macro_halo] -grid_over_boundary
    foreach {layer strap} [list M5 $m5_strap M6 $m6_strap] {
        lassign $strap width spacing pitch offset
        if {[dict exists $pitches $layer]} { set pitch [dict get $pitches $layer] }
        add_pdn_stripe -grid $grid -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
    }
    add_pdn_connect -grid $grid -layers {M4 M5}
    add_pdn_connect -grid $grid -layers {M5 M6}
    add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
}

pdngen

check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS

report_stage pdn
save_stage pdn
