# ============================================================================
# settings.tcl : flow settings and stage folders from make
# ============================================================================

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set design_top [setting DESIGN_TOP]
set build_dir  [setting BUILD_DIR]
set stage      [setting STAGE]
set stage_dir  $build_dir/$stage
file mkdir $stage_dir

set_thread_count [setting THREADS 8]
