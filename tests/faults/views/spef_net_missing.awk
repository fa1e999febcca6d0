# The net score_valid left out
$1 == "*NAME_MAP" { names = 1 }
names && $2 == "score_valid" { index_name = $1 }
$1 == "*D_NET" { names = 0; skip = ($2 == index_name) }
!skip { print }
$1 == "*END" { skip = 0 }
