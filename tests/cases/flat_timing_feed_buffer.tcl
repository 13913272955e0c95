# a buffer outside the spine's names in the feed, after its first repeater
set feed_net [get_full_name [get_nets -of_objects [get_pins spine_feed_0/Y]]]
make_instance feed_buffer [lindex [get_lib_cells */BUFx24_ASAP7_75t_SL] 0]
make_net feed_buffer_out
disconnect_pin $feed_net spine_feed_1/A
connect_pin $feed_net feed_buffer/A
connect_pin feed_buffer_out feed_buffer/Y
connect_pin feed_buffer_out spine_feed_1/A
