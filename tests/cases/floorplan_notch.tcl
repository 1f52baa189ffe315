# expect: lies in the notch
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    $inst setLocation [ord::microns_to_dbu 200] [ord::microns_to_dbu 400]
    break
  }
}
