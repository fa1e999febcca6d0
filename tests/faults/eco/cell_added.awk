# A copy of the first spare cell of the ECO's DEF, under a new name, joins it
{ print }
!done && /^ *- spare_/ {
  line = $0
  sub(/- spare_/, "- added_spare_", line)
  print line
  done = 1
}
