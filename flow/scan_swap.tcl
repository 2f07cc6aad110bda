source $::env(PROJECT_DIR)/flow/common.tcl
load_stage 2_2_tapcell

# Scan flop swap
# Every DFFHQN becomes the SDFH of the same drive and Vt. Both have only QN,
# with QN = !D while SE is low, so no net changes polarity. SE goes to scan_en.
# SI stays open until the chains are stitched after global placement, since a
# placeholder net on every SI would pull the placement together.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  error "scan_swap: no scan_en net"
}

# odb swaps masters only between cells of the same pin count, so each flop
# is created again under its own name.
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set scan [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan eq "NULL"} {
    error "scan_swap: no SDFHx${drive}_ASAP7_75t_$vt for $name"
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_en
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  if {[string match {DFF*} [[$inst getMaster] getName]]} {
    incr left
    puts "scan_swap: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
  }
}
puts "scan_swap: $swapped flops swapped, $left left"
if {$left > 0} {
  error "scan_swap: flops without scan remain"
}

save_stage 2_3_scan_swap
