read_db $::env(OUT)/$::env(IMAGE_DB)
save_image -resolution $::env(IMAGE_RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} -display_option {Misc/Instances/Pins false} \
  $::env(OUT)/$::env(IMAGE)
