# Layout picture of one database, without the supply straps and fill, for runs/pictures.
read_db $::env(INPUT)
save_image -width 1400 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  $::env(PICTURE)
