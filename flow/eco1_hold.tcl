# Cells of release 1.1 stay where they are. A repair may size one up, and the larger cell keeps its
# place only where it overlaps no other cell of release 1.1; otherwise it gets its old master back.

# masters of the cells of release 1.1, by name
proc start_masters {start_cells} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
      dict set masters $inst [$inst getMaster]
    }
  }
  return $masters
}

proc revert_blocked_resizes {masters} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set resized {}
  dict for {inst master} $masters {
    if {[$inst getMaster] ne $master} {
      lappend resized $inst
    }
  }
  if {![llength $resized]} {
    return 0
  }
  set rows [dict create]
  dict for {inst master} $masters {
    set box [$inst getBBox]
    dict lappend rows [expr {[$box yMin] / $row_height}] $inst
  }
  set reverted 0
  foreach inst $resized {
    set box [$inst getBBox]
    set blocked 0
    foreach other [dict get $rows [expr {[$box yMin] / $row_height}]] {
      if {$other eq $inst} continue
      set other_box [$other getBBox]
      if {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] &&
          [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
        set blocked 1
        break
      }
    }
    if {$blocked} {
      puts "[$inst getName]: [[$inst getMaster] getName] overlaps a neighbour, back to [[dict get $masters $inst] getName]"
      $inst swapMaster [dict get $masters $inst]
      incr reverted
    }
  }
  puts "[llength $resized] cells of release 1.1 sized up, $reverted of them set back"
  return $reverted
}
