# Layout picture

# Usage, from the project root:
#   PICTURE_DB=build/flow/results/ihp-sg13g2/sanetsch/base/3_place.odb PICTURE_PNG=$PWD/build/placed.png \
#     QT_QPA_PLATFORM=offscreen openroad -exit -no_splash scripts/picture.tcl
#   convert build/placed.png -resize 560x560 -colors 64 runs/placed.png
# The image is drawn at 800 pixels, since smaller ones leave out the standard cells.
read_db $::env(PICTURE_DB)
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
