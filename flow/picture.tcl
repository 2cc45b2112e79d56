# Layout picture

source [file join [file dirname [info script]] setup.tcl]
read_db $::env(PICTURE_DB)

# Hide the supply nets, whose straps would cover the cells
set options {}
foreach control {Nets/Power Nets/Ground} {
  lappend options -display_option [list $control false]
}
save_image -resolution 0.2 {*}$options $::env(PICTURE_PNG)
puts "picture: $::env(PICTURE_PNG)"
