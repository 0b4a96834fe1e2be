# ---------------------------------------------------------------------------
# image.tcl : layout picture of the routed lane
# ---------------------------------------------------------------------------
set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(IMAGE_DEF)

# Supply straps and fillers would hide the cells and wires at this scale.
save_image -resolution 0.45 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  $::env(IMAGE_PNG)
