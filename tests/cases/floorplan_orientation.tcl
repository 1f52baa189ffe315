# expect: memory u_banks1.u_sram_low.u_macro is R0, expected MX
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_banks1.u_sram_low.* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
  }
}
