source flow/common/platform.tcl

# The layout tool's databases are not readable here, so the picture is drawn from the DEF.
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
if {[info exists ::env(PICTURE_LEFS)]} {
  foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
  }
}
read_def $::env(PICTURE_DEF)


save_image -width 1200 $::env(PICTURE_OUT)
