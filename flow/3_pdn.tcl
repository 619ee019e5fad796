set stage_input 2_floorplan
source flow/open.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, straps and the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $::env(SUPPLY_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M7 every 5.4 um for each rail: at 10.8 the FIFO macros on the south edge still dropped 16.6 mV, their
# current running along the M6 straps to the nearest M7 strap
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default via array between M6 and M7 packs its cuts 34 nm apart, under the deck's 45 nm
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# the macros' supply pins are M4 bars, reached from the core's M5 straps that run over them
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $::env(WIDE_MACROS) -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}

# A FIFO macro is only 6 um wide, so one core strap crossed it and its current ran along the thin M4 bars to
# the straps beside it (37 mV at 0.8 mW). Its own M5 straps feed the bars every 1.08 um.
define_pdn_grid -name narrow_macros -voltage_domains CORE -macro -cells $::env(NARROW_MACROS) -halo {0.2 0.2 0.2 0.2}
add_pdn_stripe -grid narrow_macros -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.3
add_pdn_connect -grid narrow_macros -layers {M4 M5}
add_pdn_connect -grid narrow_macros -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(BUILD)/3_pdn.odb
