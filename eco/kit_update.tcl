# Kit update, applied by script from the installed kit into a build folder
# Usage: KIT_DIR=dir tclsh eco/kit_update.tcl   (FLOW_HOME selects the kit)
# Writes into KIT_DIR:
#   banned_cells.txt          the banned cells, one a line, read from Liberty
#   setRC_kit.tcl             set_layer_rc with the new wire capacitance, to
#                             source after the platform's setRC.tcl
#   rcx_patterns_kit.rules    the platform's RCX rules, capacitance scaled
#   kit_update.rpt            what was read and changed
set project [file dirname [file dirname [file normalize [info script]]]]
source $project/eco/kit.tcl
set platform [kit_platform]
set out $::env(KIT_DIR)
file mkdir $out
set report {}

# Banned cells, with their function checked against what the ECO's
# replacements assume (ASAP7's adders have inverted outputs CON and SN)
set banned [kit_banned_cells $platform]
set channel [open $out/banned_cells.txt w]
puts $channel [join $banned "\n"]
close $channel
set families {}
foreach cell $banned {
  regsub {_ASAP7_75t_(R|L|SL)$} $cell {} family
  dict incr families $family
}
lappend report "banned cells: [llength $banned] in [dict size $families] families\
  ([join [lsort [dict keys $families]] {, }]), from [llength [kit_liberty_files $platform]] Liberty files"

# The functions that eco/replace.tcl builds, as the Liberty states them
set expected {
  MAJx2 {Y {(A * B) + (A * C) + (B * C)}}
  MAJx3 {Y {(A * B) + (A * C) + (B * C)}}
  MAJIxp5 {Y {(!A * !B) + (!A * !C) + (!B * !C)}}
  FAx1 {CON {(!A * !B) + (!A * !CI) + (!B * !CI)}
        SN {(A * B * !CI) + (A * !B * CI) + (!A * B * CI) + (!A * !B * !CI)}}
  HAxp5 {CON {(!A) + (!B)} SN {(A * B) + (!A * !B)}}
}
# and those of the cells that replace them
set replacements {
  NAND2x1 {Y {(!A) + (!B)}}
  NAND2x2 {Y {(!A) + (!B)}}
  OAI21x1 {Y {(!A1 * !A2) + (!B)}}
  AND2x2 {Y {(A * B)}}
  AO222x2 {Y {(A1 * A2) + (B1 * B2) + (C1 * C2)}}
  INVx1 {Y {!A}}
  XOR2x1 {Y {(A * !B) + (!A * B)}}
  XNOR2x1 {Y {(A * B) + (!A * !B)}}
}
set text {}
foreach group {SIMPLE AO OA INVBUF} {
  set lib [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_LVT_TT_nldm_2*.lib*] 0]
  append text [exec gzip -dcf $lib]
}
foreach {family pins} [concat $expected $replacements] {
  set start [string first "cell (${family}_ASAP7_75t_L)" $text]
  if {$start < 0} {
    error "kit_update: ${family}_ASAP7_75t_L not in the LVT Liberty files"
  }
  set end [string first "\n  cell (" $text [expr {$start + 10}]]
  set body [string range $text $start $end]
  foreach {pin function} $pins {
    set at [string first "pin ($pin)" $body]
    if {$at < 0 || ![regexp {function : "([^"]*)"} [string range $body $at end] -> found]} {
      error "kit_update: no function for ${family}/$pin"
    }
    if {$found ne $function} {
      error "kit_update: ${family}/$pin is \"$found\", the ECO assumes \"$function\""
    }
  }
  lappend report "function checked: $family [dict keys $pins]"
}

# Layer RC for the flow: the platform's values, capacitance scaled
set channel [open $platform/setRC.tcl r]
set rc [read $channel]
close $channel
set lines [list "# Kit update: wire capacitance of the platform's setRC.tcl scaled" \
  "# (M1 to M3 by 1.12, M4 to M7 by 1.08). Source after setRC.tcl."]
foreach line [split $rc "\n"] {
  if {[regexp {^set_layer_rc -layer (M[0-9]+) -resistance (\S+) -capacitance (\S+)} $line -> layer r c]} {
    if {[info exists ::kit_cap_scale($layer)]} {
      set scaled [format %.6E [expr {$c * $::kit_cap_scale($layer)}]]
      lappend lines "set_layer_rc -layer $layer -resistance $r -capacitance $scaled"
      lappend report "set_layer_rc $layer: capacitance $c -> $scaled"
    }
  }
  # The flat wire RC of placement estimates is mostly M2 and M3
  if {[regexp {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $line -> r c]} {
    set scaled [format %.6E [expr {$c * 1.12}]]
    lappend lines "set_wire_rc -signal -resistance $r -capacitance $scaled"
    lappend report "set_wire_rc -signal: capacitance $c -> $scaled"
  }
}
set channel [open $out/setRC_kit.tcl w]
puts $channel [join $lines "\n"]
close $channel

# Extraction rules: coupling and fringe capacitance (the second and third
# column of each DIST row) of every OVER, UNDER, DIAGUNDER and OVERUNDER
# table of Metal 1 to 7; resistance (RESOVER tables and the fourth column)
# stays
set in [open $platform/rcx_patterns.rules r]
set outc [open $out/rcx_patterns_kit.rules w]
set scale 1.0
set in_table 0
array set rows {}
while {[gets $in line] >= 0} {
  if {[regexp {^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)} $line -> metal kind]} {
    set scale 1.0
    if {$kind ne "RESOVER" && [info exists ::kit_cap_scale(M$metal)]} {
      set scale $::kit_cap_scale(M$metal)
    }
  } elseif {[string match "DIST count*" $line]} {
    set in_table 1
  } elseif {[string match "END DIST*" $line]} {
    set in_table 0
  } elseif {$in_table && $scale != 1.0 && [llength $line] == 4} {
    lassign $line dist cc fringe res
    set line [format "%s %g %g %s" $dist [expr {$cc * $scale}] [expr {$fringe * $scale}] $res]
    incr rows($scale)
  }
  puts $outc $line
}
close $in
close $outc
foreach scale [lsort [array names rows]] {
  lappend report "rcx rules: $rows($scale) rows scaled by $scale"
}

set channel [open $out/kit_update.rpt w]
puts $channel [join $report "\n"]
close $channel
puts [join $report "\n"]
