# Two detours of 40 buffers each in the tile: one in the clock of its first scan flop, far over
# the skew limit, and one in the data input of its second, far over the cycle
BEGIN { stages = 40 }

!declared && /^ wire / {
  for (i = 1; i <= stages; i++) print " wire clock_detour_" i ";\n wire data_detour_" i ";"
  declared = 1
}

/^ *SDFHx[0-9]+_ASAP7_75t_L / { flops++ }

flops == 1 && !clock_done && match($0, /\(\.CLK\([^)]*\)/) {
  clock_source = substr($0, RSTART + 6, RLENGTH - 7)
  sub(/\(\.CLK\([^)]*\)/, "(.CLK(clock_detour_" stages ")")
  clock_done = 1
}

flops == 2 && !data_done && match($0, /^ *\.D\([^)]*\)/) {
  data_source = substr($0, RSTART, RLENGTH)
  sub(/^ *\.D\(/, "", data_source)
  sub(/\)$/, "", data_source)
  sub(/\.D\([^)]*\)/, ".D(data_detour_" stages ")")
  data_done = 1
}

/^endmodule/ {
  detour("clock_detour_", clock_source)
  detour("data_detour_", data_source)
}

{ print }

function detour(prefix, source,   i, previous) {
  previous = source
  for (i = 1; i <= stages; i++) {
    print " BUFx2_ASAP7_75t_L " prefix "buffer_" i " (.A(" previous "), .Y(" prefix i "));"
    previous = prefix i
  }
}
