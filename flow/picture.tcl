# ----------------------------------------------------------------------
# picture.tcl
# Layout picture from a DEF
# ----------------------------------------------------------------------

set lef $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef/fakeregfile_128x64.lef
read_def $::env(LAYOUT_DEF)

save_image -resolution 0.4 $::env(LAYOUT_PICTURE)
