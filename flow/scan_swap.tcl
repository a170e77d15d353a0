set block [ord::get_db_block]
set db [ord::get_db]

# Reset synchronizers stay plain flops, off the chains
set reset_sync_pattern {(^|[./])u_[a-z_]*reset_sync}

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# SWAP
# Rising-edge DFFHQNx* become SDFHx* of the same drive and Vt, so QN keeps its
# polarity. Flops with set or reset have no scan twin and stay.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([1-3])_ASAP7_75t_([A-Z]+)$} $master_name -> edge drive vt]} {
    continue
  }
  if {[regexp $reset_sync_pattern [$inst getName]]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $master_name"
  }

  set name [$inst getName]
  set nets {}
  foreach term {CLK D QN} {
    lappend nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {term net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $term] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

puts "scan swap: $swapped flops swapped, $kept reset synchronizer flops kept"
if {$swapped == 0} {
  error "scan swap found no flop to swap"
}

# The timer drops the exceptions on the pins of the removed flops, such as the
# crossings' synchronizer stages, so the constraints are read again by name.
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
