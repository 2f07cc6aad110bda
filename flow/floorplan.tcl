source $::env(PROJECT_DIR)/flow/common.tcl
load_stage 1_synth

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Macros by group
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend macros [$inst getName]
  }
}
set depth {}
set tag_slot(0) {}
set tag_slot(1) {}
set counter {}
foreach name [lsort -dictionary $macros] {
  if {[string match $depth_pattern $name]} {
    lappend depth $name
  } elseif {[string match $tag_pattern $name] && [regexp $tag_slot_regexp $name -> slot]} {
    lappend tag_slot($slot) $name
  } elseif {[string match $counter_pattern $name]} {
    lappend counter $name
  } else {
    error "floorplan: macro $name matches no group"
  }
}
if {[llength $depth] != 8 || [llength $tag_slot(0)] != 3 || [llength $tag_slot(1)] != 3 \
    || [llength $counter] != 4} {
  error "floorplan: expected 8 depth, 3 + 3 tag and 4 counter macros, found\
    [llength $depth], [llength $tag_slot(0)] + [llength $tag_slot(1)] and [llength $counter]"
}

# Core size
# The core holds the cells, the scan flops' extra area and the macros at 53%.
# Every DFFHQN becomes the SDFH of the same drive after the floorplan.
set cell_area 0.0
set scan_extra 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set scan [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set scan_area [expr {[$scan getWidth] * [$scan getHeight] / double($dbu * $dbu)}]
    set scan_extra [expr {$scan_extra + $scan_area - $area}]
  }
}
# The outline is pinned: 53% starting utilization at 1.6:1 on the frozen
# RTL's synthesis gave a 203.04 x 126.90 um core (470 rows of 3,760 sites),
# and the die-area goal of the limits (26,500 um2) holds it. It is no longer
# derived from the synthesized area, so a later RTL change does not move it.
set row_height 0.27
set site_width 0.054
set core_height [expr {470 * $row_height}]
set core_width [expr {3760 * $site_width}]
set core_area [expr {$core_width * $core_height}]
puts [format "floorplan: starting utilization %.1f%% in the pinned core" \
  [expr {100.0 * ($cell_area + $scan_extra + $macro_area) / $core_area}]]

# Macro rows
# Nine macros a row, as back-to-back pairs whose pin edges face their own
# logic. Facing pin edges share one channel. The single tag macro keeps its
# pins on the channel towards its pair.
set macro_width 8.36
set macro_height 28.0
set channel 15.0
set row_sequence {
  D0 R0 D1 MY gap
  D2 R0 D3 MY gap
  T0 R0 T1 MY gap
  T2 R0 gap
  C0 R0 C1 MY
}
set row_length [expr {9 * $macro_width + 4 * $channel}]
set end_space [expr {($core_width - $row_length) / 2}]
if {$end_space < 10.0} {
  # The input strip and the output logic need room beyond the rows.
  error "floorplan: only $end_space um beyond the macro rows in the pinned core"
}

set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

puts [format "floorplan: cells %.0f um2, scan extra %.0f um2, macros %.0f um2" \
  $cell_area $scan_extra $macro_area]
puts [format "floorplan: core %.2f x %.2f um, ends %.2f um" $core_width $core_height $end_space]

# Macro placement
# Macro origins sit on the M4 and M5 track pitch, so that mirrored copies
# keep their pins on track.
set pitch 0.048
set core_top [expr {$margin + $core_height}]
set north_y [expr {floor(($core_top - $macro_height) / $pitch) * $pitch}]
set south_y [expr {ceil($margin / $pitch) * $pitch}]
set names(north) [list {*}[lrange $depth 0 3] {*}$tag_slot(0) {*}[lrange $counter 0 1]]
set names(south) [list {*}[lrange $depth 4 7] {*}$tag_slot(1) {*}[lrange $counter 2 3]]
set channels {}
foreach side {north south} y [list $north_y $south_y] {
  set x [expr {$margin + $end_space}]
  set index 0
  foreach {label orient} [string map {gap {gap gap}} $row_sequence] {
    if {$label eq "gap"} {
      if {$side eq "south"} {
        lappend channels [list $x [expr {$x + $channel}]]
      }
      set x [expr {$x + $channel}]
      continue
    }
    set name [lindex $names($side) $index]
    set x [expr {ceil($x / $pitch - 1e-6) * $pitch}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    set x [expr {$x + $macro_width}]
    incr index
  }
}
set west_gap [list $margin [expr {$margin + $end_space}]]
set east_gap [list [expr {$margin + $core_width - $end_space}] [expr {$margin + $core_width}]]

# Channel mouths
# The logic in each channel reaches the middle band through its mouth, so the
# last 5 um of every channel holds cells at half density to leave routing
# room there.
set mouth 5.0
foreach span $channels {
  lassign $span x1 x2
  set south_mouth [expr {$south_y + $macro_height}]
  create_blockage -region [list $x1 [expr {$south_mouth - $mouth}] $x2 $south_mouth] -max_density 50
  set north_mouth $north_y
  create_blockage -region [list $x1 $north_mouth $x2 [expr {$north_mouth + $mouth}]] -max_density 50
}

# Halos
# Rows stop 1.08 um short of every macro, which keeps the pin edge clear for
# the router's access and the macro grid's straps clear of the cell rails.
cut_rows -halo_width_x 1.08 -halo_width_y 1.08

# Pins
# Rasterizer on the west edge, the coverage bits in the order of their lanes:
# lanes 0 to 7 by the north row from the top, lanes 8 to 15 by the south row
# from the bottom. The header and type bits and the handshake take the middle.
proc spread_pins {pins layer edge low high} {
  global die_width die_height
  set count [llength $pins]
  if {$count == 0} return
  set pitch 0.048
  set step [expr {floor(($high - $low) / ($count + 1) / $pitch) * $pitch}]
  if {$step < 2 * $pitch} {
    error "floorplan: $count pins do not fit between $low and $high on the $edge edge"
  }
  set position [expr {round(($low + $step) / $pitch) * $pitch + 0.012}]
  foreach pin $pins {
    switch $edge {
      west {set location [list 0.1 $position]; set size {0.2 0.024}}
      east {set location [list [expr {$die_width - 0.1}] $position]; set size {0.2 0.024}}
      south {set location [list $position 0.1]; set size {0.024 0.2}}
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size
    set position [expr {$position + $step}]
  }
}

set cover {}
for {set lane 0} {$lane < 16} {incr lane} {
  lappend cover "rast_data\[[expr {6 + $lane}]\]"
}
set header {}
for {set bit 0} {$bit < 144} {incr bit} {
  if {$bit < 6 || $bit > 21} {
    lappend header "rast_data\[$bit\]"
  }
}
set half [expr {[llength $header] / 2}]
set west_pins [concat [lrange $cover 8 15] \
  [lrange $header 0 [expr {$half - 1}]] rast_valid rast_ready \
  [lrange $header $half end] [lreverse [lrange $cover 0 7]]]
spread_pins $west_pins M4 west $margin $core_top

# Shading and release on the east edge, shading by the north counters and the
# flush unit, release by the south counters
set shading [list shd_valid shd_ready]
for {set bit 0} {$bit < 40} {incr bit} {
  lappend shading "shd_data\[$bit\]"
}
set release [list rel_valid rel_ready]
for {set bit 0} {$bit < 16} {incr bit} {
  lappend release "rel_data\[$bit\]"
}
set middle [expr {$margin + $core_height / 2}]
spread_pins [lreverse $release] M4 east $margin $middle
spread_pins [lreverse $shading] M4 east $middle $core_top

# South edge, between the macro pairs. Scan chains 0 to 14 run west to east,
# the core clock and reset sit mid-way, and the APB port with its clock, reset
# and scan chain 15 takes the east end by the register block.
proc chain_pins {first last} {
  set pins {}
  for {set chain $first} {$chain <= $last} {incr chain} {
    lappend pins "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  return $pins
}
set apb [list apb_psel apb_penable apb_pwrite apb_pready apb_pslverr]
for {set bit 0} {$bit < 12} {incr bit} {
  lappend apb "apb_paddr\[$bit\]"
}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend apb "apb_pwdata\[$bit\]" "apb_prdata\[$bit\]"
}
set clearance 1.5
set south_groups [list \
  $west_gap [chain_pins 0 3] \
  [lindex $channels 0] [chain_pins 4 7] \
  [lindex $channels 1] [concat [chain_pins 8 10] scan_en clk rst_n] \
  [lindex $channels 2] [chain_pins 11 14] \
  [lindex $channels 3] [concat pclk presetn [chain_pins 15 15]] \
  $east_gap $apb]
foreach {span pins} $south_groups {
  lassign $span x1 x2
  spread_pins $pins M5 south [expr {$x1 + $clearance}] [expr {$x2 - $clearance}]
}

# Every port placed
foreach bterm [$block getBTerms] {
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    error "floorplan: port [$bterm getName] is not placed"
  }
}

save_stage 2_1_floorplan
