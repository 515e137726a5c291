# Experiment of run record *Clean rebuild* (section *Clock trunk, a third
# approach*); not part of the flow. Every clock trunk path that does not end
# on a partition pin is drawn again at the trunk rule's width, tapers
# included, with wire type $WIRE_TYPE, and the router is left to repair what
# that breaks. It reads two extracts of committed files (at 23c2412), made beside it:
#   sed -n 1,145p flow/top/narrow_pin_ends.tcl > procs.tcl   (wire_steps)
#   sed -n 21,82p scripts/clock_trunk.tcl > trace.tcl        (the trunk's nets)
# Run: IN_ODB=5_2_route.odb OUT_DIR=fixed WIRE_TYPE=FIXED THREADS=3 \
#   openroad -no_init -no_splash -threads 3 -exit runs/15_fixed_trunk.tcl
source procs.tcl
proc fail {message} { puts "miss: $message" }
read_db $::env(IN_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::env(TOP_PLANE_MASTER) rawenc_plane
set root_port core_clk
set target_pattern {u_plane*/core_clk}
set target_count 4
source trace.tcl
set_routing_layers -signal Metal2-TopMetal1
set_thread_count $::env(THREADS)

proc pin_paths {steps boxes} {
  set found {}
  set path -1
  set layer NULL
  foreach step $steps {
    set kind [lindex $step 0]
    if {$kind in {PATH JUNCTION SHORT VWIRE}} {
      incr path
      set layer [expr {$kind eq "PATH" ? [lindex $step 1] : [lindex $step 2]}]
    } elseif {$kind eq "VIA" || $kind eq "TECH_VIA"} {
      set via [lindex $step 1]
      set layer [expr {$layer eq [$via getBottomLayer] ? [$via getTopLayer] : [$via getBottomLayer]}]
    } elseif {$kind in {POINT POINT_EXT} && $layer ne ""} {
      lassign [lrange $step 1 2] x y
      foreach box $boxes {
        lassign $box box_layer x0 y0 x1 y1
        if {$box_layer eq $layer && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          lappend found $path
        }
      }
    }
  }
  return [lsort -unique -integer $found]
}

# The steps with every path but the kept ones given the layer's rule of the
# net's non-default rule and the wire type, for write_wire_steps.
proc widen_steps {steps keep ndr type} {
  set out {}
  set path -1
  for {set index 0} {$index < [llength $steps]} {incr index} {
    set step [lindex $steps $index]
    set kind [lindex $step 0]
    if {$kind ni {PATH JUNCTION SHORT VWIRE}} {
      lappend out $step
      continue
    }
    incr path
    set next [lindex $steps [expr {$index + 1}]]
    if {$path in $keep} {
      lappend out $step
      continue
    }
    set layer [expr {$kind eq "PATH" ? [lindex $step 1] : [lindex $step 2]}]
    lappend out [lreplace $step end end $type]
    set layer_rule [$ndr getLayerRule $layer]
    if {[lindex $next 0] eq "RULE"} {
      incr index
    }
    if {$layer_rule ne "NULL"} {
      lappend out [list RULE $layer_rule]
    }
  }
  return $out
}

set rewritten 0
foreach name [dict keys $trunk] {
  set net [$block findNet $name]
  set ndr [$net getNonDefaultRule]
  if {$ndr eq "NULL" || [$net getWire] eq "NULL"} {
    puts "skip $name: no rule or no wire"
    continue
  }
  set boxes {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "rawenc_plane"} { continue }
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set box [$iterm getBBox]
    lappend boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set steps [wire_steps [$net getWire]]
  set keep [pin_paths $steps $boxes]
  write_wire_steps [$net getWire] [widen_steps $steps $keep $ndr $::env(WIRE_TYPE)] {}
  incr rewritten
  puts "rewrote $name, kept [llength $keep] partition pin paths"
}
puts "rewrote $rewritten trunk nets"
write_db $::env(OUT_DIR)/rewritten.odb
detailed_route -output_drc $::env(OUT_DIR)/drc.rpt -drc_report_iter_step 5 -verbose 1
write_db $::env(OUT_DIR)/routed.odb
puts "FIXED TRUNK DONE"
