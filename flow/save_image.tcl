# DEF export for the layout picture
read_db $::env(CHECK_ODB)
write_def $::env(IMAGE_DEF)
