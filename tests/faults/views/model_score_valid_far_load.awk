# Clock to output of score_valid 0.4 ns later at the largest load of its tables only
/^    (pin|bus)\(/ { in_pin = ($0 ~ /pin\("score_valid"\)/) }
in_pin && /cell_(rise|fall)\(/ { in_table = 1 }
in_table && match($0, /-?[0-9]+\.?[0-9]*(e-?[0-9]+)?"/) {
  $0 = substr($0, 1, RSTART - 1) sprintf("%.5f", substr($0, RSTART, RLENGTH - 1) + 0.4) substr($0, RSTART + RLENGTH - 1)
}
in_table && /\);/ { in_table = 0 }
{ print }
