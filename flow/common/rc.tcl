# per-unit-length capacitance correlated by the platform for sky130hd, in pF/um
set correlated_capacitance {
  li1  1.499e-04
  met1 1.72375e-04
  met2 1.36233e-04
  met3 2.14962e-04
  met4 1.48128e-04
  met5 1.54087e-04
}

# first row of a table in OpenRCX rules: Metal 1 is li1, Metal 2 is met1 and so on
proc rcx_rule_row {rules_file metal table} {
  set stream [open $rules_file r]
  set header "Metal $metal $table 0"
  set found 0
  while {[gets $stream line] >= 0} {
    if {$found == 1 && [string match "DIST*" $line]} {
      set found 2
      continue
    }
    if {$found == 2} {
      close $stream
      return [regexp -all -inline {\S+} $line]
    }
    if {[string trim $line] eq $header} {
      set found 1
    }
  }
  close $stream
  error "no table '$header' in $rules_file"
}

proc rcx_wire_cap {rules_file metal} {
  lassign [rcx_rule_row $rules_file $metal OVER] spacing coupling fringe
  return [expr {2.0 * $coupling + $fringe}]
}

# resistance from the corner's rules, capacitance scaled from the correlated value by the rules' corner spread
foreach corner $::env(CORNERS) {
  set rules $::env([string toupper $corner]_RCX_RULES)
  set metal 1
  foreach {layer capacitance} $correlated_capacitance {
    set resistance [lindex [rcx_rule_row $rules $metal RESOVER] 3]
    set scale [expr {[rcx_wire_cap $rules $metal] / [rcx_wire_cap $::env(NOMINAL_RCX_RULES) $metal]}]
    set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    incr metal
  }

  set_layer_rc -corner $corner -via mcon -resistance 9.249146E-3
  set_layer_rc -corner $corner -via via -resistance 4.5E-3
  set_layer_rc -corner $corner -via via2 -resistance 3.368786E-3
  set_layer_rc -corner $corner -via via3 -resistance 0.376635E-3
  set_layer_rc -corner $corner -via via4 -resistance 0.00580E-3

  set_wire_rc -corner $corner -signal -layers {met2 met3}
  set_wire_rc -corner $corner -clock -layers {met3 met4}
}
