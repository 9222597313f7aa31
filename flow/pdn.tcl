# supply nets
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDDPE$}
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDDCE$}
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSSE$}
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# core grid
# M1 and M2 rails and M5 and M6 straps at the platform pitch, M7 straps on a
# pitch of 10.8 um, and M8 and M9 straps at the 2 um width limit on a pitch of
# 5.6 um. The supply pins are on M9. A bump reaches the M9 straps of its net
# within 8 um of its centre, three of them at this pitch. With 1.6 um straps
# on a 10.8 um pitch, spreading on M8 and M9 from the bumps was most of the
# static drop. Each layer connects only to the next one, because a direct
# stack from M6 to M9 left M7 pads wider than M7's 640 nm limit and M8 pads
# under straps of the other net.
define_pdn_grid -name {top} -voltage_domains {CORE} -pins {M9}
add_pdn_stripe -grid {top} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.300}
add_pdn_stripe -grid {top} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513}
add_pdn_stripe -grid {top} -layer {M7} -width {0.544} -spacing {1.856} -pitch {10.8} -offset {3.228}
add_pdn_stripe -grid {top} -layer {M8} -width {2.0} -spacing {0.8} -pitch {5.6} -offset {2.7}
add_pdn_stripe -grid {top} -layer {M9} -width {2.0} -spacing {0.8} -pitch {5.6} -offset {2.7}
add_pdn_connect -grid {top} -layers {M1 M2}
add_pdn_connect -grid {top} -layers {M2 M5}
add_pdn_connect -grid {top} -layers {M5 M6}

# The cut pitches keep the V6 to V8 arrays within the spacing rules, which
# the default arrays break.
add_pdn_connect -grid {top} -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid {top} -layers {M7 M8} -cut_pitch {0.114 0.114}
add_pdn_connect -grid {top} -layers {M8 M9} -cut_pitch {0.114 0.114}

# register files
# Their supply pins are M4 rails. Each register file draws about six times
# the core's mean current density, so it gets M5 straps on a 1.08 um pitch
# and two M7 straps of each net, which carry its current up to M6 and M8
# without the 10 um run along M6 to the next core M7 strap. The core's M6
# straps pass over the register files unbroken.
define_pdn_grid -name {macros} -voltage_domains {CORE} -macro -cells {fakeregfile_128x64} \
    -orient {R0 MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid {macros} -layer {M5} -width {0.12} -spacing {0.42} -pitch {1.08} -offset {0.3}
add_pdn_stripe -grid {macros} -layer {M7} -width {0.544} -spacing {1.456} -pitch {4.0} -offset {1.0}
add_pdn_connect -grid {macros} -layers {M4 M5}
add_pdn_connect -grid {macros} -layers {M5 M6}
add_pdn_connect -grid {macros} -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid {macros} -layers {M7 M8} -cut_pitch {0.114 0.114}
