# ASAP7 views: technology, cells, macros and Liberty by corner

set kit(dir) $::env(FLOW_HOME)/platforms/asap7
set kit(site) asap7sc7p5t
set kit(tap) TAPCELL_ASAP7_75t_L
set kit(tie_low) TIELOx1_ASAP7_75t_L
set kit(buffer) BUFx2_ASAP7_75t_L
set kit(inverter) INVx1_ASAP7_75t_L
set kit(tracks) $kit(dir)/openRoad/make_tracks.tcl
set kit(rc) $kit(dir)/setRC.tcl
set kit(rcx) $kit(dir)/rcx_patterns.rules

# corner name, Liberty tag, and the date stamps of the cell libraries
set kit(corners) {slow SS fast FF typical TT}
set kit(groups) {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}

# Weak cells, flops without a scan twin, and clock gates, which stay as instantiated.
set kit(dont_use) {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG*}

# kit_lefs vts macros: technology LEF, the cell LEF of each Vt tag (L, SL, R), then each macro's LEF
proc kit_lefs {vts macros} {
  global kit
  set files [list $kit(dir)/lef/asap7_tech_1x_201209.lef]
  foreach vt $vts {
    lappend files $kit(dir)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macros {
    lappend files $kit(dir)/lef/$macro.lef
  }
  return $files
}

# kit_libs corner vts macros: Liberty files of one corner (slow, fast, typical), cells first
proc kit_libs {corner vts macros} {
  global kit
  set tag [dict get $kit(corners) $corner]
  set files {}
  foreach vt $vts {
    foreach {group date} $kit(groups) {
      set base $kit(dir)/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_${date}.lib
      if {[file exists $base.gz]} {
        lappend files $base.gz
      } else {
        lappend files $base
      }
    }
  }
  # The macros have a single typical view, which stands in at every corner.
  foreach macro $macros {
    lappend files $kit(dir)/lib/NLDM/$macro.lib
  }
  foreach file $files {
    if {![file exists $file]} {
      error "kit: missing view $file"
    }
  }
  return $files
}

# read_kit corners vts macros: reads the LEFs and the Liberty of one corner, or of several as named corners
proc read_kit {corners vts macros} {
  global kit
  foreach lef [kit_lefs $vts $macros] {
    read_lef $lef
  }
  if {[llength $corners] == 1} {
    foreach lib [kit_libs $corners $vts $macros] {
      read_liberty $lib
    }
  } else {
    define_corners {*}$corners
    foreach corner $corners {
      foreach lib [kit_libs $corner $vts $macros] {
        read_liberty -corner $corner $lib
      }
    }
  }
  suppress_message STA 1212
}

# Vt tag of a cell name: L, SL or R
proc kit_vt {master_name} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> vt]} {
    return $vt
  }
  return ""
}
