# ============================================================================
# libraries.tcl : kit and macro views for the chosen corners
# ============================================================================

# Corners are the kit's SS, TT and FF. With one corner no scene is defined,
# so reports carry no corner column.
proc read_libraries {corners} {
  read_lef [setting TECH_LEF]
  foreach lef [concat [setting SC_LEFS] [setting MACRO_LEFS]] {
    read_lef $lef
  }

  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    foreach library [concat [setting LIBS_$corner] [setting MACRO_LIBS_$corner]] {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $library
      } else {
        read_liberty $library
      }
    }
  }

  set_dont_use [setting DONT_USE_CELLS]
}

# Constraints that differ by corner read its role from SIGNOFF_ROLE, as
# sign-off sets it.
proc set_corner_role {corner} {
  set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
}
