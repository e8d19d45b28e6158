source flow/settings.tcl
read_db $::env(FLOW_BUILD)/3_floorplan.odb
source $platform/setRC.tcl
read_sdc constraints/aveiro_tsu.sdc

# TAPS
# Rows are cut 2 um around the macros, the same halo as the floorplan's.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x 2 -halo_width_y 2

# SUPPLY NETS
source flow/supply.tcl
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# M7 straps are the block's supply pins, and M5 straps also run over the macros to reach their M4 pins.
define_pdn_grid -name core -pins {M7}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen spaces V6 cuts 34 nm apart by default, and the deck wants 45.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# MACRO GRIDS
define_pdn_grid -name srams -macro -cells {fakeram_256x128 fakeram_256x64} -orient {R0 MY} -halo {2 2 2 2}
add_pdn_connect -grid srams -layers {M4 M5}

# The FIFO register file draws about 5 mW on 6 x 17 um, and at the core pitch only one M5 pair and three M6 pairs
# crossed it (2.8% drop). Its own straps, at a fifth and half that pitch, replace the core's within the halo.
define_pdn_grid -name fifo -macro -cells {fakeregfile_32x46} -orient {R0 MY} -halo {2 2 2 2}
add_pdn_stripe -grid fifo -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.7
add_pdn_stripe -grid fifo -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 1.0
add_pdn_connect -grid fifo -layers {M4 M5}
add_pdn_connect -grid fifo -layers {M5 M6}
add_pdn_connect -grid fifo -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $::env(FLOW_BUILD)/4_pdn.odb
