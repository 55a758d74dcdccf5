read_db $::env(DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set width [expr {double([$die dx]) / [$block getDbUnitsPerMicron]}]

# about 400 pixels across
set resolution [expr {$width / 400.0}]

save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Signal false} -display_option {Nets/Clock false} -display_option {{Misc/Detailed view} true} $::env(PNG)
