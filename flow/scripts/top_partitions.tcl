source $::env(FLOW_SCRIPTS)/top_geometry.tcl

set geometry [top_geometry]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {![regexp {^u_(lane[0-3]|pairing)$} [$inst getName] -> partition]} {
    utl::error FLW 932 "unexpected block [$inst getName] ([$master getName])"
  }
  lassign [dict get $geometry u_$partition] x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}
