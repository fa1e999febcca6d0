# The start of the first Metal5 wire of a regular net in the ECO's DEF moves
# one track (0.42 um) north
/^NETS / { nets = 1 }
/^END NETS/ { nets = 0 }
nets && !done && /(NEW|\+ ROUTED) Metal5 \( [0-9]+ [0-9]+ \) \( [0-9*]+ [0-9*]+ \)/ \
  && match($0, /Metal5 \( [0-9]+ [0-9]+ \)/) {
  split(substr($0, RSTART + 9, RLENGTH - 11), point, " ")
  $0 = substr($0, 1, RSTART - 1) "Metal5 ( " point[1] " " point[2] + 420 " )" substr($0, RSTART + RLENGTH)
  done = 1
}
{ print }
