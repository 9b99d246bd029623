# ============================================================================
# pdn.tcl - bank power grid up to M6, supply pins on M6
# ============================================================================

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# The M5 pitch of 5.4 um puts at least one VDD and VSS pair of straps over
# every register file (6.08 um wide), whose M4 rails join them there. The
# top reaches the bank through the M6 straps, which are its pins.
define_pdn_grid -name bank -voltage_domains CORE -pins M6

add_pdn_stripe -grid bank -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid bank -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid bank -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid bank -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

add_pdn_connect -grid bank -layers {M1 M2}
add_pdn_connect -grid bank -layers {M2 M5}
add_pdn_connect -grid bank -layers {M5 M6}

# Register files
# Each register file takes its supply on eleven M4 rails across its width.
# The core grid's M5 pitch crosses them once or twice, which left the drop
# at the macros' pins (2.07% at 4.98 mW each). Straps at a fifth of the core
# pitch over each macro give every rail five vias on each net, and the core
# grid's M6 straps join them above.
# The core straps stop at the grid's halo around each macro. A 2 um halo
# cut them 0.92 um short of the rows below the macros, whose cells then
# drew their current along the M2 rails from straps 11 um away (0.53% on
# VDD, run L). The halo is the placement keep-out above and below
# (MACRO_ROWS_HALO_Y) and 1 um at the sides.
define_pdn_grid -name register_files -voltage_domains CORE -macro \
  -cells fakeregfile_32x46 -halo {1.0 1.08 1.0 1.08}
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.3
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}
