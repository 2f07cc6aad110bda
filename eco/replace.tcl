# Replacement of the kit update's banned instances by allowed cells of the
# same function, made by database edits (insert_buffer and its legalizer
# crash on the routed databases, see flow/buffer.tcl). Each new cell stands
# at the replaced cell's origin, a second one just right of the first, and
# the legalizer moves them later. The pin functions follow the Liberty, as
# eco/kit_update.tcl checks them:
#   MAJx2, MAJx3  Y = maj(A,B,C)          NAND2x2(NAND2x1(A,B), OAI21x1(A,B,C))
#                                         = !(!(A.B) . !((A+B).C))
#   MAJIxp5       Y = !maj(A,B,C)         AND2x2(NAND2x1(A,B), OAI21x1(A,B,C))
#   FAx1          CON = !maj(A,B,CI)      as MAJIxp5
#                 SN = !(A ^ B ^ CI)      XOR2x1, XNOR2x1
# With ECO_MAJ_STYLE=ao222 a majority is one AO222x2 (A.B + A.C + B.C), and
# an inverted one an AO222x2 and an INVx1. On run 12 that cost about 15 ps
# a carry stage at SS (AO222x2 falls in 53 ps where MAJx2 takes 38 ps), and
# the counter loop fell from +30 to -86 ps on global routes; the NAND form
# takes about 30 ps.
#   HAxp5         CON = !(A.B)            NAND2x1
#                 SN = !(A ^ B)           XNOR2x1
#   *xp33         the same cell at the smallest drive that is allowed
#   AOI222xp33    (no other drive) AO222x2, INVx1
# Each replaced instance keeps its Vt (R, which the flow does not load,
# becomes L).

proc eco_vt {master} {
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
    error "eco_vt: $master is no ASAP7 standard cell"
  }
  if {$vt eq "R"} {
    return L
  }
  return $vt
}

proc eco_find_master {cell vt} {
  set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_$vt]
  if {$master eq "NULL"} {
    error "eco: no master ${cell}_ASAP7_75t_$vt in the database"
  }
  return $master
}

proc eco_net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  return [$iterm getNet]
}

# A new cell of the replacement, dx database units right of the old origin
proc eco_cell {old cell vt suffix dx} {
  set block [ord::get_db_block]
  set name eco_kit[$old getName]$suffix
  set inst [odb::dbInst_create $block [eco_find_master $cell $vt] $name]
  if {$inst eq "NULL"} {
    error "eco: cannot create $name"
  }
  lassign [$old getLocation] x y
  $inst setOrient [$old getOrient]
  $inst setLocation [expr {$x + $dx}] $y
  $inst setPlacementStatus PLACED
  lappend ::eco_added $name
  return $inst
}

proc eco_inner_net {old suffix} {
  set net [odb::dbNet_create [ord::get_db_block] eco_kit[$old getName]$suffix]
  $net setSigType SIGNAL
  return $net
}

proc eco_connect {inst pin net} {
  if {$net ne "NULL"} {
    [$inst findITerm $pin] connect $net
  }
}

proc eco_width {inst} {
  [$inst getMaster] getWidth
}

# maj(a,b,c) onto net y; with invert, !maj(a,b,c). Returns the x offset
# after the new cells.
proc eco_majority {old vt a b c y invert suffix dx} {
  set style nand
  if {[info exists ::env(ECO_MAJ_STYLE)] && $::env(ECO_MAJ_STYLE) ne ""} {
    set style $::env(ECO_MAJ_STYLE)
  }
  if {$style eq "ao222"} {
    set ao [eco_cell $old AO222x2 $vt ${suffix}_ao $dx]
    foreach {pin net} [list A1 $a A2 $b B1 $a B2 $c C1 $b C2 $c] {
      eco_connect $ao $pin $net
    }
    if {!$invert} {
      eco_connect $ao Y $y
      return [expr {$dx + [eco_width $ao]}]
    }
    set mid [eco_inner_net $old ${suffix}_m]
    eco_connect $ao Y $mid
    set inv [eco_cell $old INVx1 $vt ${suffix}_inv [expr {$dx + [eco_width $ao]}]]
    eco_connect $inv A $mid
    eco_connect $inv Y $y
    return [expr {$dx + [eco_width $ao] + [eco_width $inv]}]
  }
  # !(a.b)
  set nab [eco_inner_net $old ${suffix}_ab]
  set nand [eco_cell $old NAND2x1 $vt ${suffix}_nab $dx]
  eco_connect $nand A $a
  eco_connect $nand B $b
  eco_connect $nand Y $nab
  set dx [expr {$dx + [eco_width $nand]}]
  # !((a+b).c)
  set nabc [eco_inner_net $old ${suffix}_abc]
  set oai [eco_cell $old OAI21x1 $vt ${suffix}_oai $dx]
  eco_connect $oai A1 $a
  eco_connect $oai A2 $b
  eco_connect $oai B $c
  eco_connect $oai Y $nabc
  set dx [expr {$dx + [eco_width $oai]}]
  # maj = NAND of the two; !maj = AND of the two
  if {$invert} {
    set out [eco_cell $old AND2x2 $vt ${suffix}_and $dx]
  } else {
    set out [eco_cell $old NAND2x2 $vt ${suffix}_nand $dx]
  }
  eco_connect $out A $nab
  eco_connect $out B $nabc
  eco_connect $out Y $y
  return [expr {$dx + [eco_width $out]}]
}

# The allowed drive of a cell family closest above 0.33x
proc eco_stronger {family vt allowed} {
  set best {}
  set best_drive 1e9
  foreach cell $allowed {
    if {![regexp "^${family}x(\[0-9p\]+)_ASAP7_75t_${vt}\$" $cell -> drive]} {
      continue
    }
    if {[string match p* $drive]} {
      set value [expr "0.[string range $drive 1 end]"]
    } else {
      set value [string map {p .} $drive]
    }
    if {$value > 0.33 && $value < $best_drive} {
      set best $cell
      set best_drive $value
    }
  }
  return $best
}

# Replaces every instance of a banned master. allowed: the kit's cells that
# are neither banned nor don't-use. Returns a dict of master -> count.
proc eco_replace_banned {banned allowed} {
  set ::eco_added {}
  set ::eco_removed {}
  set found [kit_banned_instances $banned]
  set block [ord::get_db_block]
  set counts [dict create]
  dict for {master names} $found {
    regsub {_ASAP7_75t_(R|L|SL)$} $master {} family
    set vt [eco_vt $master]
    foreach name $names {
      set old [$block findInst $name]
      switch -regexp -- $family {
        {^MAJx[0-9]+$} {
          eco_majority $old $vt [eco_net_of $old A] [eco_net_of $old B] [eco_net_of $old C] \
            [eco_net_of $old Y] 0 _maj 0
        }
        {^MAJIxp5$} {
          eco_majority $old $vt [eco_net_of $old A] [eco_net_of $old B] [eco_net_of $old C] \
            [eco_net_of $old Y] 1 _maj 0
        }
        {^FAx1$} {
          set a [eco_net_of $old A]
          set b [eco_net_of $old B]
          set ci [eco_net_of $old CI]
          set con [eco_net_of $old CON]
          set sn [eco_net_of $old SN]
          set dx 0
          if {$con ne "NULL"} {
            set dx [eco_majority $old $vt $a $b $ci $con 1 _co $dx]
          }
          if {$sn ne "NULL"} {
            set half [eco_inner_net $old _x]
            set xor [eco_cell $old XOR2x1 $vt _xor $dx]
            eco_connect $xor A $a
            eco_connect $xor B $b
            eco_connect $xor Y $half
            set xnor [eco_cell $old XNOR2x1 $vt _xnor [expr {$dx + [eco_width $xor]}]]
            eco_connect $xnor A $half
            eco_connect $xnor B $ci
            eco_connect $xnor Y $sn
          }
        }
        {^HAxp5$} {
          set a [eco_net_of $old A]
          set b [eco_net_of $old B]
          set con [eco_net_of $old CON]
          set sn [eco_net_of $old SN]
          set dx 0
          if {$con ne "NULL"} {
            set nand [eco_cell $old NAND2x1 $vt _nand 0]
            eco_connect $nand A $a
            eco_connect $nand B $b
            eco_connect $nand Y $con
            set dx [eco_width $nand]
          }
          if {$sn ne "NULL"} {
            set xnor [eco_cell $old XNOR2x1 $vt _xnor $dx]
            eco_connect $xnor A $a
            eco_connect $xnor B $b
            eco_connect $xnor Y $sn
          }
        }
        {^AOI222xp33$} {
          # !(A1.A2 + B1.B2 + C1.C2): no other drive in the kit
          set ao [eco_cell $old AO222x2 $vt _ao 0]
          set mid [eco_inner_net $old _m]
          foreach pin {A1 A2 B1 B2 C1 C2} {
            eco_connect $ao $pin [eco_net_of $old $pin]
          }
          eco_connect $ao Y $mid
          set inv [eco_cell $old INVx1 $vt _inv [eco_width $ao]]
          eco_connect $inv A $mid
          eco_connect $inv Y [eco_net_of $old Y]
        }
        {xp33$} {
          set base [string range $family 0 end-4]
          set cell [eco_stronger $base $vt $allowed]
          if {$cell eq {}} {
            error "eco: no allowed drive of $base for $name ($master)"
          }
          # The same cell at a higher drive has the same pins: a new
          # instance is made all the same, so that the count of replaced
          # cells and the routing treat it like the others
          set new [eco_cell $old [regsub {_ASAP7_75t_(L|SL)$} $cell {}] $vt _up 0]
          foreach iterm [$old getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
              eco_connect $new [[$iterm getMTerm] getName] $net
            }
          }
        }
        default {
          error "eco: no replacement for $master ($name)"
        }
      }
      lappend ::eco_removed [list $name $master]
      odb::dbInst_destroy $old
      dict incr counts $master
    }
  }
  return $counts
}

# The unit of each replaced cell: the first register (or register file)
# found forward from its outputs, by the first two parts of its name
proc eco_unit_of {inst_names} {
  set block [ord::get_db_block]
  set units [dict create]
  foreach name $inst_names {
    set inst [$block findInst $name]
    set frontier [list $inst]
    set seen [dict create $name 1]
    set unit "(none within 12 levels)"
    for {set level 0} {$level < 12 && [llength $frontier]} {incr level} {
      set next {}
      foreach cell $frontier {
        foreach iterm [$cell getITerms] {
          if {![$iterm isOutputSignal]} {
            continue
          }
          set net [$iterm getNet]
          if {$net eq "NULL"} {
            continue
          }
          foreach sink [$net getITerms] {
            set load [$sink getInst]
            set load_name [$load getName]
            if {[dict exists $seen $load_name]} {
              continue
            }
            dict set seen $load_name 1
            if {[regexp {^(DFF|SDF|DHL|DLL|ICG|fakeregfile)} [[$load getMaster] getName]]} {
              set parts [split [string map {"\\" ""} $load_name] .]
              set unit [join [lrange $parts 0 1] .]
              regsub -all {\[[0-9]+\]} $unit {[*]} unit
              break
            }
            lappend next $load
          }
          if {![string match "(none*" $unit]} break
        }
        if {![string match "(none*" $unit]} break
      }
      if {![string match "(none*" $unit]} break
      set frontier $next
    }
    dict incr units $unit
  }
  return $units
}
