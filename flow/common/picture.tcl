# Layout picture

source [file join [file dirname [info script]] read_layout.tcl]

# Show cells and macros without the supply straps
save_image -resolution $::env(RESOLUTION) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  $::env(IMAGE)
