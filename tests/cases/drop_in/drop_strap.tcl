read_db $::env(GOOD_DB)

set block [ord::get_db_block]
set engine [$block findInst engine_upper]
set box [[lindex [[[$engine getMaster] findMTerm VDD] getMPins] 0] getGeometry]
set strap_x [expr {[lindex [$engine getLocation] 0] + [[lindex $box 0] xMin]}]
set removed 0
foreach swire [[$block findNet VDD] getSWires] {
  foreach sbox [$swire getWires] {
    if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M9" && [$sbox xMin] == $strap_x} {
      odb::dbSBox_destroy $sbox
      incr removed
    }
  }
}
if {$removed == 0} {
  error "no M9 metal at x $strap_x"
}
puts "removed $removed M9 shapes at x [expr {double($strap_x) / [$block getDbUnitsPerMicron]}] um"
write_db $::env(BAD_DB)
