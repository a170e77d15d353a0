# TIES AT THE MACROS
# The floorplan gives every tied pin a tie cell of its own. The macros' tied
# pins (the FIFO macros' write masks, held at 1, and the bank macros' unused
# write data, held at 0) stand side by side on one edge, so each run of
# TIE_GROUP neighbouring pins of one macro and one polarity shares one tie
# cell, the middle one's, and the others are removed with their nets. A tie
# has no timing and no slew to keep, and the net runs only along the macro's
# pin edge. The shared cells and their nets are held as they are (dont_touch),
# since the later design repair would otherwise split them again, one cell a
# pin. Other tied pins keep their own cells.
set tie_group [expr {[info exists ::env(TIE_GROUP)] ? $::env(TIE_GROUP) : 16}]
set block [ord::get_db_block]

# The tie cell that alone drives a net with one macro pin on it, or NULL
proc macro_pin_tie {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] != 2} {
    return NULL
  }
  foreach other [$net getITerms] {
    if {$other ne $iterm && [$other isOutputSignal]} {
      set inst [$other getInst]
      if {[string match {TIE[HL][IO]x*} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        return $inst
      }
    }
  }
  return NULL
}

set runs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set tie [macro_pin_tie $iterm]
    if {$tie eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "ties: no shape for [$inst getName]/[[$iterm getMTerm] getName]"
    }
    dict lappend runs "[$inst getName] [[$tie getMaster] getName]" [list $y $x $iterm $tie]
  }
}

set pins 0
set kept 0
set removed 0
dict for {key members} $runs {
  set members [lsort -integer -index 1 [lsort -integer -index 0 $members]]
  for {set first 0} {$first < [llength $members]} {incr first $tie_group} {
    set group [lrange $members $first [expr {$first + $tie_group - 1}]]
    set keep [lindex $group [expr {[llength $group] / 2}] 3]
    set keep_net NULL
    foreach tie_pin [$keep getITerms] {
      if {[$tie_pin isOutputSignal]} {
        set keep_net [$tie_pin getNet]
      }
    }
    foreach member $group {
      lassign $member y x iterm tie
      incr pins
      if {$tie eq $keep} {
        continue
      }
      set net [$iterm getNet]
      $iterm disconnect
      $iterm connect $keep_net
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
      incr removed
    }
    $keep setDoNotTouch 1
    $keep_net setDoNotTouch 1
    incr kept
  }
}
puts "ties: $pins macro pins on $kept shared tie cells, $removed tie cells removed"
