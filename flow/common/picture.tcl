read_db $::env(IN)

# The GUI draws in an offscreen session and exits once the image is written.
gui::show "save_image -resolution $::env(RESOLUTION) $::env(OUT)" false
