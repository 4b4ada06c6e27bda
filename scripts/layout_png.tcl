# Layout pictures
set database $::env(LAYOUT_DB)
set stem $::env(IMAGE_DIR)/[file rootname [file tail $database]]
read_db $database

# Render the cells and macros under the supply straps
puts "image: ${stem}.png"
save_image -width 1200 -display_option {Layers/TopMetal1 false} -display_option {Layers/TopVia1 false} ${stem}.png
