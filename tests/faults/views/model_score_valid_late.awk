# Clock to output of score_valid 0.5 ns later than the block's
/^    (pin|bus)\(/ { in_pin = ($0 ~ /pin\("score_valid"\)/) }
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
