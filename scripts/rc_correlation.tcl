# Flow RC estimate against extraction on a routed database. Together with
# rc_correlation.py it generates the figures of "RC correlation on run 12".
# Outputs are written to OUT.
# Usage: BUILD=scratch ODB=routed.odb SPEF=extracted.spef OUT=folder \
#   openroad -threads 3 -exit scripts/rc_correlation.tcl

source $::env(PROJECT_DIR)/flow/corners.tcl
load_corners $::env(ODB) SS
set out $::env(OUT)
file mkdir $out
set helper [file join [file dirname [info script]] rc_correlation.py]
set python python3
if {[info exists ::env(PYTHON_EXE)]} {
  set python $::env(PYTHON_EXE)
}

# Worst slack and the run 12 worst endpoints under the current parasitics
set watched_endpoints {
  u_back.u_apb_regs.read_hold[3]$_SDFF_PN0_
  u_back.slot_busy[0]$_SDFFE_PN0P_
  u_back.u_queue.head[179]$_DFF_P_
}
proc report_paths {label} {
  global out watched_endpoints
  set report $out/paths_$label.rpt
  set channel [open $report w]
  puts $channel [format "summary %s worst %.2f tns %.1f failing %d" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::endpoint_violation_count max]]
  close $channel
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 2 >> $report
  foreach name $watched_endpoints {
    set cell [sta::find_instance $name]
    if {$cell eq "NULL"} {
      error "rc_correlation: no instance $name"
    }
    report_checks -path_delay max -to $cell -format full_clock_expanded -fields {cap slew net} -digits 2 >> $report
  }

  # Every endpoint's worst setup slack, for the spread between estimates
  set channel [open $out/endpoints_$label.tsv w]
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    puts $channel "[get_full_name [get_property $path endpoint]]\t[get_property $path slack]"
  }
  close $channel
}

# Routed length per layer and via count per cut layer, from the wires
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set metals {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set cuts {V1 V2 V3 V4 V5 V6 V7 V8}
set channel [open $out/routed.tsv w]
puts $channel [join [concat net type pins $metals $cuts] \t]
set decoder [odb::new_dbWireDecoder]
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach name [concat $metals $cuts] {
    set length($name) 0
  }
  set previous {}
  $decoder begin $wire

  # Opcodes of dbWireDecoder: 0-3 start a path, 4-5 points, 6-7 vias,
  # 12 ends the wire
  while {[set opcode [$decoder next]] != 12} {
    if {$opcode <= 3} {
      set layer [[$decoder getLayer] getName]
      set previous {}
    } elseif {$opcode == 4 || $opcode == 5} {
      set point [lrange [expr {$opcode == 4 ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      if {$previous ne {}} {
        set step [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
        set length($layer) [expr {$length($layer) + $step}]
      }
      set previous $point
    } elseif {$opcode == 6 || $opcode == 7} {
      set next_layer [[$decoder getLayer] getName]
      set level [expr {min([string range $layer 1 end], [string range $next_layer 1 end])}]
      incr length(V$level)
      set layer $next_layer
    }
  }
  set row [list [$net getName] $type [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]]
  foreach name $metals {
    lappend row [format %.4f [expr {double($length($name)) / $dbu}]]
  }
  foreach name $cuts {
    lappend row $length($name)
  }
  puts $channel [join $row \t]
}
close $channel
odb::delete_dbWireDecoder $decoder

# Global route as the flow's stage runs it
# It runs on the routed database as read, with fill in place. On run 12 it
# gave the stage's worst slack again, so the routes do not get in its way.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.65
set_global_routing_layer_adjustment M3 0.45
global_route -congestion_iterations 50
estimate_parasitics -global_routing -spef_file $out/global_route.spef
report_paths global_route

# Layer RC fitted to extraction
exec $python $helper fit --routed $out/routed.tsv --spef $::env(SPEF) \
  --set-rc $platform/setRC.tcl --out $out >@ stdout 2>@ stderr
source $out/fitted_c.tcl
estimate_parasitics -global_routing -spef_file $out/global_route_fitted_c.spef
report_paths global_route_fitted_c
source $out/fitted_rc.tcl
estimate_parasitics -global_routing -spef_file $out/global_route_fitted.spef
report_paths global_route_fitted

# Extracted parasitics
read_spef $::env(SPEF)
report_paths extracted

exec $python $helper summary --routed $out/routed.tsv --spef $::env(SPEF) \
  --set-rc $platform/setRC.tcl --out $out >@ stdout 2>@ stderr
