set build_dir $::env(BUILD_DIR)
set view_dir $build_dir/views
file mkdir $view_dir
read_db $build_dir/final.odb
set block [ord::get_db_block]
set domains {clk_core core clk_lane0 lane0 clk_lane1 lane1 clk_lane2 lane2 clk_lane3 lane3 clk_reg register}

proc master_of {iterm} {
  return [[[$iterm getInst] getMaster] getName]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# The clock port behind a clock pin, through the tree's buffers, inverters and clock gates.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set master [master_of $driver]
    if {[string match sg13g2_slgcp* $master]} {
      set iterm [[$driver getInst] findITerm CLK]
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set iterm [[$driver getInst] findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# Next scan input or scan output reached from a net, through buffers and inverters. Functional
# loads, other output ports and antenna diodes are passed over. Each element is {iterm-or-port inversions}.
proc scan_loads {net inversions} {
  set found {}
  foreach port [$net getBTerms] {
    if {[string match {scan_out\[*\]} [$port getName]]} {
      lappend found [list port [$port getName] $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [master_of $iterm]
    set pin [[$iterm getMTerm] getName]
    if {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
      lappend found [list flop [$iterm getInst] $inversions]
    } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} $master -> kind] && $pin eq "A"} {
      set next [[output_of [$iterm getInst]] getNet]
      if {$next ne "NULL"} {
        lappend found {*}[scan_loads $next [expr {$inversions + ($kind eq "inv")}]]
      }
    }
  }
  return $found
}

# chains from scan_in to scan_out
set summary [open $view_dir/tte_scan_chains.csv w]
set order [open $view_dir/tte_scan_order.csv w]
puts $summary "chain,scan_in,scan_out,domain,clock,length,inverting"
puts $order "chain,position,instance,cell,inverted"
set traced {}
for {set chain 0} {$chain < 16} {incr chain} {
  set scan_in "scan_in\[$chain\]"
  set scan_out "scan_out\[$chain\]"
  set net [[$block findBTerm $scan_in] getNet]
  set inversions 0
  set flops {}
  set clocks {}
  while 1 {
    set loads [scan_loads $net $inversions]
    if {[llength $loads] != 1} {
      error "chain $chain reaches [llength $loads] scan inputs or outputs from net [$net getName]"
    }
    lassign [lindex $loads 0] kind target inversions
    if {$kind eq "port"} {
      if {$target ne $scan_out} {
        error "chain $chain ends on $target"
      }
      break
    }
    if {[dict exists $traced [$target getName]]} {
      error "[$target getName] is on chain [dict get $traced [$target getName]] and on chain $chain"
    }
    dict set traced [$target getName] $chain
    lappend clocks [clock_port [$target findITerm CLK]]
    # the database escapes the brackets of flattened names, the netlist does not
    set name [string map {\\ {}} [$target getName]]
    puts $order "$chain,[llength $flops],$name,[[$target getMaster] getName],[expr {$inversions % 2}]"
    lappend flops $target
    set net [[$target findITerm Q] getNet]
  }
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] != 1 || ![dict exists $domains $clocks]} {
    error "chain $chain is clocked by '$clocks'"
  }
  puts $summary "$chain,$scan_in,$scan_out,[dict get $domains $clocks],$clocks,[llength $flops],[expr {$inversions % 2}]"
  puts "chain $chain: [llength $flops] flops on $clocks"
}
close $summary
close $order

# every scan flop on exactly one chain
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {![dict exists $traced [$inst getName]]} {
      error "scan flop [$inst getName] is on no chain"
    }
  }
}
puts "$scan_flops scan flops, all on the 16 chains"
