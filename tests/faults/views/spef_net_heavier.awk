# The total capacitance of the net score_valid half as large again
$1 == "*NAME_MAP" { names = 1 }
names && $2 == "score_valid" { index_name = $1 }
$1 == "*D_NET" { names = 0 }
$1 == "*D_NET" && $2 == index_name { $3 = sprintf("%.6g", $3 * 1.5) }
{ print }
