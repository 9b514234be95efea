# picture of a block database: cells, macros, pins and any signal wires, without the power grid
read_db $::env(ITD_DB)
save_image -resolution 0.2 \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  $::env(ITD_IMAGE)
utl::info FLW 971 "layout picture in $::env(ITD_IMAGE)"
