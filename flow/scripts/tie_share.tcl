# TIE SHARING
# repair_tie_fanout gives every tied pin a tie cell of its own, and its
# -max_fanout option left that unchanged (3,215 tie-high cells either way). After the first global placement, ties of
# one kind that stand within reach of each other are merged, so that one cell
# drives up to fanout pins. Ties on an output port (scan_out before the
# chains are stitched) keep their own cell.

proc tie_share {master_name fanout reach} {
  set block [ord::get_db_block]
  set ties {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && ![llength [[tie_net $inst] getBTerms]]} {
      lassign [$inst getLocation] x y
      lappend ties [list $inst $x $y]
    }
  }
  set ties [lsort -integer -index 2 [lsort -integer -index 1 $ties]]
  set taken [dict create]
  set removed 0
  set kept 0
  foreach tie $ties {
    lassign $tie keeper x0 y0
    if {[dict exists $taken $keeper]} {
      continue
    }
    dict set taken $keeper 1
    incr kept
    set net [tie_net $keeper]
    set loads [expr {[llength [$net getITerms]] - 1}]
    foreach other $ties {
      if {$loads >= $fanout} {
        break
      }
      lassign $other inst x y
      if {$y - $y0 > $reach} {
        break
      }
      if {[dict exists $taken $inst] || abs($x - $x0) + abs($y - $y0) > $reach} {
        continue
      }
      set other_net [tie_net $inst]
      set pins [lsearch -all -inline -not [lmap iterm [$other_net getITerms] \
        {expr {[$iterm getInst] eq $inst ? "" : $iterm}}] ""]
      if {$loads + [llength $pins] > $fanout} {
        continue
      }
      foreach iterm $pins {
        $iterm disconnect
        $iterm connect $net
      }
      incr loads [llength $pins]
      dict set taken $inst 1
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $other_net
      incr removed
    }
  }
  puts "Tie sharing: $kept $master_name cells kept, $removed removed"
}

proc tie_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "tie cell [$inst getName] has no output net"
}
