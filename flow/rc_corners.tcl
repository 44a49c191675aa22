# RC CORNERS
# Sign-off times the slow corner on maximum RC and the fast corner on minimum RC, with the
# capacitance 12% above and below the extracted value. The flow scales its estimates and its
# extracted parasitics the same way in every scene, so its repairs aim at the figures sign-off
# reads. The caller defines the scenes first.
set rc_scale {slow 1.12 fast 0.88}

proc scenes_of_corner {corner} {
  return [lmap mode $::modes {string cat $mode _ $corner}]
}

# The platform's wire values, with each corner's capacitance, for estimates.
proc set_corner_rc {} {
  set source [open $::rc_script]
  set lines [split [read $source] "\n"]
  close $source
  foreach line $lines {
    set line [string trim $line]
    if {![regexp {^set_(layer|wire)_rc } $line]} {
      continue
    }
    dict for {corner scale} $::rc_scale {
      set words $line
      set at [lsearch -exact $words -capacitance]
      if {$at >= 0} {
        lset words [expr {$at + 1}] [expr {[lindex $words [expr {$at + 1}]] * $scale}]
      }
      foreach scene [scenes_of_corner $corner] {
        {*}$words -corner $scene
      }
    }
  }
}

# A copy of an extracted SPEF with the corner's capacitance unit.
proc scaled_spef {file corner} {
  set source [open $file]
  set target [open $file.$corner w]
  while {[gets $source line] >= 0} {
    if {[string match {\*C_UNIT *} $line]} {
      lassign $line keyword value unit
      puts $target "*C_UNIT [expr {$value * [dict get $::rc_scale $corner]}] $unit"
      break
    }
    puts $target $line
  }
  fcopy $source $target
  close $source
  close $target
  return $file.$corner
}

# Reads an extracted SPEF into each scene, with the corner's capacitance.
proc read_corner_spef {file} {
  foreach corner [dict keys $::rc_scale] {
    set scaled [scaled_spef $file $corner]
    foreach scene [scenes_of_corner $corner] {
      read_spef -corner $scene $scaled
    }
    file delete $scaled
  }
}
