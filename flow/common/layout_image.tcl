# Layout picture

read_db $::env(IMAGE_ODB)

# Hide the power grid so that cells, macros and pins show
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.1}]
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_FILE)
puts "image: $::env(IMAGE_FILE)"
