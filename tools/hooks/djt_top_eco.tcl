# djt_top, before the ECO's repairs

# As at global routing and placement: no buffers against crosstalk, and every port keeps its
# own buffer
set_signoff_parts -noise_cures 0
set_opt_config -keep_port_buffers 1
