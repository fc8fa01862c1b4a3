# The output buffer of res_valid becomes an inverter
/^ HB1xp67_ASAP7_75t_L output[0-9]* (\.A([^)]*),$/{
N
s/^ HB1xp67_ASAP7_75t_L \(output[0-9]* (\.A([^)]*),\n *\.Y(res_valid));\)$/ INVx1_ASAP7_75t_L \1/
}
