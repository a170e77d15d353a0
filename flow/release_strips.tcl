# Taps and endcaps stand in the buffer strips, so the strips end with global placement
set released 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getInstance] eq "NULL"} {
    odb::dbBlockage_destroy $blockage
    incr released
  }
}
puts "released $released buffer strips"
