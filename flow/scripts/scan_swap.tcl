set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable_name $::env(SCAN_ENABLE_PORT)

# SCAN ENABLE NET
set scan_enable_port [$block findBTerm $scan_enable_name]
if {$scan_enable_port eq "NULL"} {
  utl::error FLW 901 "Scan enable port $scan_enable_name not found."
}
set scan_enable_net [$scan_enable_port getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create $block $scan_enable_name]
  $scan_enable_port connect $scan_enable_net
}

# SWAP
# Each flop is rebuilt on its scan twin (sg13g2_dfrbp_1 on sg13g2_sdfrbp_1)
# under its own name, because scan_replace crashes on this kit once the grid
# exists. SCD takes the flop's own D until the chains are stitched.
set swapped 0
set skipped {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {^sg13g2_df} $name {sg13g2_sdf} twin_name]} {
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    lappend skipped "[$inst getName] ($name)"
    continue
  }

  set inst_name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set data_net [dict get $connections D]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $twin $inst_name]
  dict for {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable_net
  [$scan_inst findITerm SCD] connect $data_net
  incr swapped
}

utl::info FLW 902 "Scan swap: $swapped flops rebuilt on scan masters."
foreach item $skipped {
  utl::warn FLW 903 "Scan swap: no scan twin for $item."
}
