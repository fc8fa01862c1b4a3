# djt_top, before the repairs on global routes

# No buffers against crosstalk on nets into the tiles and SRAMs or over the tiles. The router
# adds them on global routes (RSZ-9972, 29,628 nets) although sign-off times without
# crosstalk, and the 26,650 buffers that they took overflowed the SRAM channel.
set_signoff_parts -noise_cures 0
