# Layout picture

# Load the database named by PICTURE_ODB
read_db $::env(PICTURE_ODB)
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 800}]
puts "picture: $::env(PICTURE_ODB), $width pixels wide"

# Show cells and macros, and the signal wires of a routed layout
# The display controls exist only in a GUI session, so the batch session
# passes each one with the image.
set routes [expr {[info exists ::env(PICTURE_ROUTES)] && $::env(PICTURE_ROUTES)}]
set options {}
foreach {control value} [list \
  "Nets/Power" false \
  "Nets/Ground" false \
  "Nets/Signal" $routes \
  "Nets/Clock" $routes \
  "Shape Types/Pins" false \
] {
  lappend options -display_option [list $control $value]
}

# Write the whole die
save_image -width $width {*}$options $::env(PICTURE_PNG)
puts "picture: wrote $::env(PICTURE_PNG)"
exit
