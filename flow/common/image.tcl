# ============================================================================
# image.tcl : picture of a placed or routed DEF
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : ""}]] {
  read_lef $lef
}
read_def $::env(DEF)

# Signal nets and names hide the cells at this scale.
save_image -resolution 0.05 \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {{Shape Types/Pin Names} false} \
  -display_option {Misc/Instances/Names false} \
  $::env(IMAGE)
