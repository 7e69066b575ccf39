read_db $::env(IN)

# The GUI draws in an offscreen session and exits once the image is written. Display
# controls named in HIDDEN, such as a grid's upper layers, are switched off first.
set commands {}
if {[info exists ::env(HIDDEN)]} {
  foreach control $::env(HIDDEN) { append commands "gui::set_display_controls $control visible false; " }
}
append commands "save_image -resolution $::env(RESOLUTION) $::env(OUT)"
gui::show $commands false
