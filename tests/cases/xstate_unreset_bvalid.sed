# The AXI slave's write response valid loses its reset value
0,/bvalid_q <= 1'b0;/{/bvalid_q <= 1'b0;/d}
