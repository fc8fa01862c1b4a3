# djt_top, before the port buffers go in

# Every port keeps a buffer of its own through the repairs, which otherwise took the buffer of
# l1a_valid into its logic at the clock tree stage.
set_opt_config -keep_port_buffers 1
