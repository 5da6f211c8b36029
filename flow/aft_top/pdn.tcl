# Top power grid: rails and M5/M6 straps in the strip, M7 straps over slices
# and strip, M8 and M9 straps above, supply pins on M9

# Supply nets
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Standard cell grid
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M9}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.300}
add_pdn_stripe -grid {core} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513}
add_pdn_stripe -grid {core} -layer {M7} -width {0.544} -spacing {0.096} -pitch {10.8} -offset {2.0}
# M8 and M9 spread the bumps' current over the die. The deck allows them no
# wider than 2 um, so the straps are 1.6 um at 1 um spacing, a third of each
# layer for each net.
add_pdn_stripe -grid {core} -layer {M8} -width {1.6} -spacing {1.0} -pitch {5.2} -offset {1.0}
add_pdn_stripe -grid {core} -layer {M9} -width {1.6} -spacing {1.0} -pitch {5.2} -offset {1.0}
add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}
# Default V6 arrays stand 34 nm apart against a 45 nm rule, and default V8
# arrays fail the stream-out check: both get a wider cut pitch. V8 takes
# twice its minimum, since the straps now cross about 17 times as often.
add_pdn_connect -grid {core} -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid {core} -layers {M7 M8}
add_pdn_connect -grid {core} -layers {M8 M9} -cut_pitch {0.228 0.228}

# Slices: their M6 supply pins meet the M7 straps
define_pdn_grid -name {slice} -voltage_domains {CORE} -macro -cells {aft_slice} \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid {slice} -layers {M6 M7} -cut_pitch {0.34 0.08}

# Configuration SRAMs: M4 supply bars picked up by M5 straps
define_pdn_grid -name {sram} -voltage_domains {CORE} -macro -cells {fakeram7_256x32} \
  -orient {R0 MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid {sram} -layer {M5} -width {0.12} -spacing {0.072} -pitch {2.7} -offset {1.0}
add_pdn_connect -grid {sram} -layers {M4 M5}
add_pdn_connect -grid {sram} -layers {M5 M6}
