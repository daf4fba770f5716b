# halos of an SRAM in um, west south east north. Only the sides that face no other SRAM (west of the
# first column, east of the last, north and south of every row) take the outer halo; facing sides
# keep the full one.
proc sram_halos {inst} {
  set outer [expr {$::macro_outer_halo eq "" ? $::macro_halo : $::macro_outer_halo}]
  if {[llength $::sram_places] > 0} {
    # placed by table, a macro keeps the full halo on its pin side alone
    if {[$inst getOrient] eq "MY"} {
      return [list $outer $outer $::macro_halo $outer]
    }
    return [list $::macro_halo $outer $outer $outer]
  }
  set west_edge {}
  set east_edge {}
  foreach other [[ord::get_db_block] getInsts] {
    if {[$other isBlock]} {
      lappend west_edge [[$other getBBox] xMin]
      lappend east_edge [[$other getBBox] xMax]
    }
  }
  set box [$inst getBBox]
  set west [expr {[$box xMin] == [tcl::mathfunc::min {*}$west_edge] ? $outer : $::macro_halo}]
  set east [expr {[$box xMax] == [tcl::mathfunc::max {*}$east_edge] ? $outer : $::macro_halo}]
  return [list $west $outer $east $outer]
}
