# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# RAILS AND M9 STRAPS
# M1 and M2 rails under every row. M3 to M7 are left to signals, so the rails climb to the M9 straps
# by via stacks two cuts wide, where each strap crosses a rail of its net. The straps are the block's
# supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch {0.114 0.114}

# SRAMS
# Each SRAM's M4 supply stripes run east-west under the M9 straps and are joined where they cross
define_pdn_grid -name sram -macro -cells fakeram_256x64 -voltage_domains CORE -halo {2.5 2.5 2.5 2.5}
add_pdn_connect -grid sram -layers {M4 M9} -max_columns 2 -cut_pitch {0.114 0.114}

# M8 STRAPS
# M8 runs parallel to the rails, so it joins the mesh from above only. A grid of its own, built last, keeps
# the rail and SRAM stacks first: an M8 strap gives way around each stack of the other net.
define_pdn_grid -name mesh -voltage_domains CORE
add_pdn_stripe -grid mesh -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch {0.114 0.114}
