# The first spare cell of the ECO's DEF moves two sites east
!done && /^ *- spare_/ && match($0, /\( [0-9]+ [0-9]+ \)/) {
  split(substr($0, RSTART + 2, RLENGTH - 4), point, " ")
  $0 = substr($0, 1, RSTART - 1) "( " point[1] + 960 " " point[2] " )" substr($0, RSTART + RLENGTH)
  done = 1
}
{ print }
