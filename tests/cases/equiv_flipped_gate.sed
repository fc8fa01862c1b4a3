# The first two-input XOR of the netlist becomes an XNOR
0,/^ XOR2x1_ASAP7_75t_L /s// XNOR2x1_ASAP7_75t_L /
