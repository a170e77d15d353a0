# METAL REVISION
# The revision's tie cells stay as synthesized: both of each pair, the open one too
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *u_metal_rev* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
if {$kept != 16} {
  error "metal revision: found $kept tie cells, not 16"
}
puts "metal revision: $kept tie cells kept"
