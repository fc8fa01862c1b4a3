# The track words lose their input delays
/set_input_delay .*\[get_ports trk_\*\]/d
