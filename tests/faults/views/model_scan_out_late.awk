# Clock to output of scan_out[3] 0.5 ns later than the block's, in the shift model
/^    (pin|bus)\(/ { in_pin = ($0 ~ /pin\("scan_out\[3\]"\)/) }
in_pin && /cell_(rise|fall)\(/ { in_table = 1 }
in_table {
  line = ""
  rest = $0
  while (match(rest, /-?[0-9]+\.[0-9]+/)) {
    line = line substr(rest, 1, RSTART - 1) sprintf("%.5f", substr(rest, RSTART, RLENGTH) + 0.5)
    rest = substr(rest, RSTART + RLENGTH)
  }
  $0 = line rest
}
in_table && /\);/ { in_table = 0 }
{ print }
