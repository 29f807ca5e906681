# Power grid of hagfish_chr

# Connect supply pins
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# M7 straps are the block's supply pins. The M6 to M7 vias get a wider cut pitch because
# the generator's default array breaks the kit's V6 spacing.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.8 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# Build the macro grids
# The macros' supply pins are M4 rails across their full width. M5 straps over each macro
# join them and carry them up to the core's M6 straps. The grid's halo is half the row halo,
# so the first rail beside a macro still gets its vias from the core straps.
foreach master_name {fakeregfile_128x64 fakeregfile_64x64} {
  define_pdn_grid -name macro_$master_name -voltage_domains CORE -macro -cells $master_name \
    -halo {0.54 0.54 0.54 0.54}
  add_pdn_stripe -grid macro_$master_name -layer M5 -width 0.12 -spacing 0.072 -pitch 1.68 \
    -offset 0.6
  add_pdn_connect -grid macro_$master_name -layers {M4 M5}
  add_pdn_connect -grid macro_$master_name -layers {M5 M6}
}
