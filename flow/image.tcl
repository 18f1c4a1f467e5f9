# layout picture of the placed design
read_db $::env(IMAGE_ODB)
save_image -resolution 1.5 $::env(IMAGE_PNG)
