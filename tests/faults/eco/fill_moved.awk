# The first fill cell of the ECO's DEF moves one site east
!done && / sg13g2_fill_[0-9] / && match($0, /\( [0-9]+ [0-9]+ \)/) {
  split(substr($0, RSTART + 2, RLENGTH - 4), point, " ")
  $0 = substr($0, 1, RSTART - 1) "( " point[1] + 480 " " point[2] " )" substr($0, RSTART + RLENGTH)
  done = 1
}
{ print }
