# Kit update: the banned cells and the wire-capacitance scale, read from the
# installed kit. Sourced by the ECO's stages and by scripts/banned_cells.tcl.
# Nothing of the kit is copied into the repository: the lists and the
# scaled files are derived at run time into a build folder.

# Cell families that the kit update bans, by name in the Liberty files:
# majority gates (MAJx2, MAJx3, MAJIxp5), the full and half adders (FAx1,
# HAxp5) and every 0.33x-drive cell (*xp33), in the R, L and SL flavours
set ::kit_banned_regexp {^((MAJI?|FA|HA)x[0-9p]+|[A-Za-z0-9]+xp33)_ASAP7_75t_(R|L|SL)$}
set ::kit_banned_vts {RVT LVT SLVT}

# Wire capacitance scale by routing layer (Metal N of the RCX rules is MN)
array set ::kit_cap_scale {M1 1.12 M2 1.12 M3 1.12 M4 1.08 M5 1.08 M6 1.08 M7 1.08}

proc kit_platform {} {
  if {[info exists ::env(FLOW_HOME)]} {
    return $::env(FLOW_HOME)/platforms/asap7
  }
  return /opt/orfs/flow/platforms/asap7
}

# The standard-cell Liberty files of the three Vt flavours, every corner
proc kit_liberty_files {{platform {}}} {
  if {$platform eq {}} {
    set platform [kit_platform]
  }
  set files {}
  foreach vt $::kit_banned_vts {
    foreach file [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${vt}_*_nldm_*.lib*]] {
      lappend files $file
    }
  }
  if {![llength $files]} {
    error "kit: no Liberty files under $platform/lib/NLDM"
  }
  return $files
}

# Every cell that the Liberty files define, by name
proc kit_liberty_cells {{platform {}}} {
  set cells {}
  foreach file [kit_liberty_files $platform] {
    if {[string match *.gz $file]} {
      set text [exec gzip -dc $file]
    } else {
      set channel [open $file r]
      set text [read $channel]
      close $channel
    }
    foreach {match name} [regexp -all -inline -line {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text] {
      lappend cells $name
    }
  }
  return [lsort -unique $cells]
}

# The banned cells, read from the installed Liberty
proc kit_banned_cells {{platform {}}} {
  set banned {}
  foreach cell [kit_liberty_cells $platform] {
    if {[regexp $::kit_banned_regexp $cell]} {
      lappend banned $cell
    }
  }
  if {![llength $banned]} {
    error "kit: no banned cell found in the Liberty files"
  }
  return $banned
}

# Instances of banned masters in the loaded block: a dict master -> names
proc kit_banned_instances {banned} {
  array set is_banned {}
  foreach cell $banned {
    set is_banned($cell) 1
  }
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[info exists is_banned($master)]} {
      dict lappend found $master [$inst getName]
    }
  }
  return $found
}
