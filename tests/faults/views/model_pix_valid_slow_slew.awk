# Setup of pix_valid 0.5 ns larger at the largest data slew of its tables only
/^    (pin|bus)\(/ { in_pin = ($0 ~ /pin\("pix_valid"\)/) }
in_pin && /timing_type :/ { is_setup = ($0 ~ /setup_rising/) }
in_pin && is_setup && /(rise|fall)_constraint\(/ { in_table = 1 }
in_table && match($0, /-?[0-9]+\.?[0-9]*(e-?[0-9]+)?"/) {
  $0 = substr($0, 1, RSTART - 1) sprintf("%.5f", substr($0, RSTART, RLENGTH - 1) + 0.5) substr($0, RSTART + RLENGTH - 1)
}
in_table && /\);/ { in_table = 0 }
{ print }
