# supplies
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDDPE$}
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDDCE$}
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSSE$}
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# core grid, sized for 3% (21 mV) of static drop on each rail with the
# supply landing on the M7 straps every 50 um. At 160 mW over 37,500 um2
# (6.1 uA/um2) the M7 strap of each net, 5.4 um apart, drops
# J * 5.4 um * 0.74 ohm/um * 50^2 / 8 = 7.6 mV between landing points.
# M5 at 5.4 um under M6 at 10.8 um adds 1.9 mV, the M5 to M6 and M2 to M5
# vias 2.9 mV, the rails and the rest 1.7 mV: about 14 mV in all.
define_pdn_grid -name {top} -voltage_domains {CORE} -pins {M7}
add_pdn_stripe -grid {top} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.300}
add_pdn_stripe -grid {top} -layer {M6} -width {0.288} -spacing {5.112} -pitch {10.8} -offset {0.513}
add_pdn_stripe -grid {top} -layer {M7} -width {0.544} -spacing {2.156} -pitch {5.4} -offset {2.0}
add_pdn_connect -grid {top} -layers {M1 M2}
add_pdn_connect -grid {top} -layers {M2 M5}
add_pdn_connect -grid {top} -layers {M5 M6}

# the default M6 to M7 via array puts cuts 34 nm apart, under the 45 nm
# that the DRC deck asks for
add_pdn_connect -grid {top} -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAM grids: the M5 straps land on the macros' M4 supply pins
define_pdn_grid -name {sram} -voltage_domains {CORE} -macro \
  -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid {sram} -layers {M4 M5}
