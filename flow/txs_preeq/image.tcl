source flow/txs_preeq/common.tcl
load_stage

# Supply straps and cell pins are left out to keep the picture under 300 KB.
save_image -width 280 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Pins false} \
  $::env(IMAGE)
