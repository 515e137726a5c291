set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach lef [glob $kit/sg13g2_sram/lef/RM_IHPSG13_2P_*.lef] {
  read_lef $lef
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach netlist $::env(SCAN_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(SCAN_DESIGN)
set block [ord::get_db_block]

# Loads of a chain net, through buffers and inverters. Returns the scan flops
# whose SCD it reaches, the scan outputs and the inversions on the way.
proc chain_loads {net} {
  set flops {}
  set ports {}
  set inverted 0
  set pending [list $net 0]
  set visited {}
  while {[llength $pending]} {
    set pending [lassign $pending current parity]
    if {[dict exists $visited $current]} {
      continue
    }
    dict set visited $current 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
        lappend flops $inst
        set inverted [expr {$inverted || $parity}]
        continue
      }
      # Each chain ends in an AND gate with scan_en, which the shift
      # simulation holds high.
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        set step 0
      } elseif {[string match sg13g2_and2_* $master] && $pin eq "A"} {
        set step 0
      } elseif {[string match sg13g2_inv_* $master]} {
        set step 1
      } else {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet] [expr {$parity ^ $step}]
        }
      }
    }
    foreach bterm [$current getBTerms] {
      if {[string match {scan_out\[*} [$bterm getName]]} {
        lappend ports [$bterm getName]
        set inverted [expr {$inverted || $parity}]
      }
    }
  }
  return [list $flops $ports $inverted]
}

# FLOPS
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr scan_flops
  } elseif {[string match sg13g2_df* $master]} {
    incr plain_flops
  }
}
puts "scan flops $scan_flops"
puts "plain flops $plain_flops"

# CHAINS
set chained 0
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts "chain $chain broken: scan_in\[$chain\] drives nothing"
    continue
  }
  set net [$port getNet]
  set length 0
  set inversions 0
  set visited {}
  while 1 {
    lassign [chain_loads $net] flops ports inverted
    incr inversions $inverted
    if {[llength $flops] == 1 && ![llength $ports]} {
      set flop [lindex $flops 0]
      if {[dict exists $visited $flop]} {
        puts "chain $chain broken: loops back to [$flop getName] after $length flops"
        break
      }
      dict set visited $flop 1
      incr length
      set net [[$flop findITerm Q] getNet]
      if {$net eq "NULL"} {
        puts "chain $chain broken: [$flop getName] drives nothing after $length flops"
        break
      }
      continue
    }
    if {![llength $flops] && $ports eq [list "scan_out\[$chain\]"]} {
      puts "chain $chain $length"
      if {$inversions} {
        puts "chain $chain passes $inversions inverting links"
      }
      incr chained $length
      break
    }
    if {[llength $flops] + [llength $ports] > 1} {
      set names [concat [lmap flop [lrange $flops 0 2] {$flop getName}] $ports]
      puts "chain $chain broken: after $length flops it forks to [join $names ", "]"
    } elseif {[llength $ports]} {
      puts "chain $chain broken: after $length flops it reaches [join $ports ", "]"
    } else {
      puts "chain $chain broken: after $length flops it reaches no scan input"
    }
    break
  }
}
puts "chained flops $chained"
