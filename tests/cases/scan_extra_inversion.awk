# Puts an inverter into the link ahead of the tile's first scan flop, so its chain
# inverts once more than it has flops
!declared && /^ wire / {
  print " wire scan_case_inverted;"
  declared = 1
}
!done && match($0, /\.SI\([^)]*\)/) {
  net = substr($0, RSTART + 4, RLENGTH - 5)
  sub(/\.SI\([^)]*\)/, ".SI(scan_case_inverted)")
  done = 1
}
/^endmodule/ && done {
  print " INVx1_ASAP7_75t_L scan_case_inverter (.A(" net "), .Y(scan_case_inverted));"
}
{ print }
