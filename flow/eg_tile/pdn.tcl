add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPB$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VNB$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# met1 rails and met4 straps, with the straps as the tile's supply pins
# The top joins the straps from its met5 grid, so the tile stops at met4.
define_pdn_grid -name tile -voltage_domains CORE -pins met4
add_pdn_stripe -grid tile -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid tile -layer met4 -width 1.6 -pitch 40.0 -offset 10.0 -spacing 18.4 -extend_to_boundary
add_pdn_connect -grid tile -layers {met1 met4}
