# supply nets
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDDPE$}
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDDCE$}
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSSE$}
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# core grid
# M1 and M2 rails and M5 and M6 straps at the platform pitch, with M9 straps
# above for the bumps. The supply pins are on M9.
define_pdn_grid -name {top} -voltage_domains {CORE} -pins {M9}
add_pdn_stripe -grid {top} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.300}
add_pdn_stripe -grid {top} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513}
add_pdn_stripe -grid {top} -layer {M9} -width {1.6} -spacing {0.8} -pitch {10.8} -offset {2.7}
add_pdn_connect -grid {top} -layers {M1 M2}
add_pdn_connect -grid {top} -layers {M2 M5}
add_pdn_connect -grid {top} -layers {M5 M6}

# M7 carries no straps, so M6 reaches M9 through stacked vias. The cut
# pitch keeps the V6 to V8 arrays within the spacing rules, which the
# default arrays break.
add_pdn_connect -grid {top} -layers {M6 M9} -cut_pitch {0.114 0.114}

# upper straps
# M8 runs parallel to M6, so in the core grid pdngen reports all of M6 as an
# unconnected channel. The M8 straps form a grid of their own that meets the
# M9 straps.
define_pdn_grid -name {upper} -voltage_domains {CORE}
add_pdn_stripe -grid {upper} -layer {M8} -width {1.6} -spacing {0.8} -pitch {10.8} -offset {2.7}
add_pdn_connect -grid {upper} -layers {M8 M9} -cut_pitch {0.114 0.114}

# register files
# Their supply pins are M4 rails, which the M5 straps cross.
define_pdn_grid -name {macros} -voltage_domains {CORE} -macro -cells {fakeregfile_128x64} \
    -orient {R0 MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid {macros} -layers {M4 M5}
