# VDD_PRED and VSS grid, rails to M8

# The M8 straps are the partition's supply pins. The top crosses them with its
# own M9 straps.
add_global_connection -net VDD_PRED -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD_PRED -ground VSS

# standard cells
define_pdn_grid -name core -voltage_domains CORE -pins M8
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# The core pitch leaves one M5 pair in each channel between the macro pairs,
# 2 um from the far one of its two register-file clock buffers (BUFx24, top
# row). That buffer's rail and single via stack dropped 5 mV, so each channel
# gets a second pair over it.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 13.2 -number_of_straps 1
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 36.2 -number_of_straps 1

add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.0 -pitch 10.8 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default V6 arrays break the deck's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}

# register files, pins on M4 under the M5 straps
# The four register files draw 12 mW of the partition's 15 at peak, all in
# the north band. With the core grid alone over them the band dropped 1.3%,
# so each gets its own M5 to M7 straps at a finer pitch.
define_pdn_grid -name register_files -macro -cells fakeregfile_128x64 \
  -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.6
add_pdn_stripe -grid register_files -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid register_files -layer M7 -width 0.544 -spacing 0.48 -pitch 5.4 -offset 0.5
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}
add_pdn_connect -grid register_files -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid register_files -layers {M7 M8}
