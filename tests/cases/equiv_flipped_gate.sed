# The output buffer of res_valid, whatever its drive strength, becomes an inverter
/^ [A-Za-z0-9]*_ASAP7_75t_[LRS]L* output[0-9]* (\.A([^)]*),$/{
N
s/^ \(BUF\|HB\)[A-Za-z0-9]*_ASAP7_75t_[LRS]L* \(output[0-9]* (\.A([^)]*),\n *\.Y(res_valid));\)$/ INVx1_ASAP7_75t_L \2/
}
