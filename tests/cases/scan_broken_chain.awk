# Ties the scan input of the tile's first scan flop low, which cuts its chain
!done && /^ *\.SI\(/ {
  sub(/\.SI\([^)]*\)/, ".SI(1'b0)")
  done = 1
}
{ print }
