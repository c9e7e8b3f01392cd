# Layout picture of the placed design

read_db $::env(IMAGE_ODB)

# Draw at 0.25 um a pixel, where the cells still show, without the supply grid
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE_FULL)

# Shrink it to 400 pixels across in 64 colours
exec convert $::env(IMAGE_FULL) -resize 400x -colors 64 $::env(IMAGE_PNG)
