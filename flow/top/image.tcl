# ---------------------------------------------------------------------------
# image.tcl : layout picture of the top
# ---------------------------------------------------------------------------
set def_file $::env(IMAGE_DEF)
set png_file $::env(IMAGE_PNG)
set lane_lef $::env(LANE_LEF)
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lane_lef
read_def $def_file

# Supply straps would hide the cells.
save_image -resolution 0.8 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names true} \
  $png_file
