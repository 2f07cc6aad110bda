# Session setup for the stages after the clock tree

source $::env(PROJECT_DIR)/flow/common.tcl

# Corners are SS, TT or FF, and a session with more than one defines them by
# those names. Parasitics are estimated before the SDC is read, because its
# port budgets count from the registers' mean clock arrival once the tree is
# built.
proc load_corners {input corners {parasitics placement}} {
  global build project platform
  set ::clock_tree_built 1
  source $platform/liberty_suppressions.tcl
  set corner_option {}
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    if {[llength $corners] > 1} {
      set corner_option [list -corner $corner]
    }
    foreach vt {LVT SLVT} {
      foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty {*}$corner_option [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*] 0]
      }
    }
    read_liberty {*}$corner_option $platform/lib/NLDM/fakeregfile_64x64.lib
  }
  if {[file extension $input] eq ".odb"} {
    read_db $input
  } else {
    read_db $build/$input.odb
  }

  # Flops keep one free site on their right. In run 12 the detailed
  # router's first pass left 5,580 M2 end-of-line violations at pin access,
  # mostly where flops of the queue and release maps abut.
  set_placement_padding -masters SDFH* -right 1
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  if {$parasitics eq "placement"} {
    estimate_parasitics -placement
  } else {
    read_guides $build/$parasitics.guide
    estimate_parasitics -global_routing
  }
  read_sdc $project/flow/othrys_hsr.sdc
  set_dont_use [get_lib_cells $::env(DONT_USE)]

  # Clock tree cells
  # The repairs leave the tree alone. In run 16, repair_timing at global
  # route swapped five buffers of the clk tree to SLVT, and the gate
  # clones below them moved 30 ps ahead of the ungated registers.
  # Clock gates stay free: their masters are all on the don't-use list, so
  # no repair swaps them, and a do-not-touch gate stops repair_design at
  # any data net that its enable pin loads (RSZ-3006, seen in the
  # kit-update ECO on run 15 with the new wire capacitance).
  # A database written before this rule keeps its gates' do-not-touch flag
  # (run 17's final database stopped the kit-update ECO with RSZ-3006 at
  # u_back.g_bank[1].u_bank.u_update_gate.u_icg_clone1), so it is cleared.
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 0
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        $inst setDoNotTouch 1
        break
      }
    }
  }
}
