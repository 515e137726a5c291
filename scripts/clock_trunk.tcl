set root_port $::env(TRUNK_ROOT)
set target_pattern $::env(TRUNK_TARGETS)
set target_count $::env(TRUNK_COUNT)
set factor $::env(TRUNK_FACTOR)
set failures 0

proc fail {message} {
  global failures
  puts "miss: $message"
  incr failures
}

read_db $::env(TRUNK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# TRACE
# Breadth first from the root port through every cell but registers, latches
# and macros. Each net keeps the net that reached it first, so the path back
# to the root is unique.
set root [$block findBTerm $root_port]
if {$root eq "NULL"} {
  error "no port $root_port"
}
set root_net [$root getNet]
set parent [dict create [$root_net getName] ""]
set queue [list $root_net]
set targets {}
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[string match $target_pattern $name]} {
      dict set targets $name [$net getName]
      continue
    }
    if {[$master isBlock] || [regexp {^sg13g2_(s?df|dl)} [$master getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal]} {
        continue
      }
      set next [$output getNet]
      if {$next eq "NULL" || [dict exists $parent [$next getName]]} {
        continue
      }
      dict set parent [$next getName] [$net getName]
      lappend queue $next
    }
  }
}

puts "trunk from $root_port to $target_pattern"
if {[dict size $targets] != $target_count} {
  fail "found [dict size $targets] pins matching $target_pattern from $root_port, expected $target_count"
}

set trunk {}
foreach target [lsort -dictionary [dict keys $targets]] {
  set path {}
  set name [dict get $targets $target]
  while {$name ne ""} {
    set path [linsert $path 0 $name]
    set name [dict get $parent $name]
  }
  foreach name $path {
    dict set trunk $name 1
  }
  puts "path to $target: [join $path { -> }]"
}
puts ""

# WIDTHS
# A routed segment's shape is extended by half its width at both ends, so
# its smaller side is its width.
puts [format "%-44s %-10s %8s %8s %8s %6s  %s" net layer "min um" "need um" "widest" shapes "rule (width/spacing um)"]
foreach name [dict keys $trunk] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    fail "trunk net $name has no routing"
    continue
  }
  set rule [$net getNonDefaultRule]
  set narrowest {}
  set widest {}
  set counts {}
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      set width [expr {min([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin])}]
      set need [expr {$factor * [[$shape getTechLayer] getWidth]}]
      dict incr counts $layer
      if {![dict exists $narrowest $layer] || $width < [dict get $narrowest $layer]} {
        dict set narrowest $layer $width
      }
      if {![dict exists $widest $layer] || $width > [dict get $widest $layer]} {
        dict set widest $layer $width
      }
      if {$width < $need} {
        fail "$name on $layer: [um $width] um wide at ([um [$shape xMin]], [um [$shape yMin]]) to ([um [$shape xMax]], [um [$shape yMax]]), needs [um $need] um"
      }
    }
  }
  odb::delete_dbWirePathItr $paths
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $path_shape
  if {![dict size $counts]} {
    fail "trunk net $name has no wire shapes"
  }
  dict for {layer count} $counts {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set need [expr {$factor * [$tech_layer getWidth]}]
    set text default
    if {$rule ne "NULL"} {
      set layer_rule [$rule getLayerRule $tech_layer]
      if {$layer_rule ne "NULL"} {
        set text "[$rule getName] [um [$layer_rule getWidth]]/[um [$layer_rule getSpacing]]"
      }
    }
    puts [format "%-44s %-10s %8s %8s %8s %6d  %s" $name $layer [um [dict get $narrowest $layer]] [um $need] [um [dict get $widest $layer]] $count $text]
  }
}
puts ""
puts "CLOCK TRUNK CHECKS DONE $failures"
