# Shared by the fault scripts that source it. expect NAME CODE PATTERN
# COMMAND...: the command, run with its output in $work/NAME.out, must end
# with exit code CODE and print a line matching PATTERN; otherwise the
# caller's status becomes 1.
expect() {
  local name=$1 code=$2 pattern=$3
  shift 3
  "$@" > "$work/$name.out" 2>&1
  local got=$?
  local line
  line=$(grep -m 1 -E "$pattern" "$work/$name.out")
  if [ $got -eq "$code" ] && [ -n "$line" ]; then
    echo "$name: seen to stop: ${line:0:200}"
  else
    echo "FAIL $name: expected exit $code and a line like '$pattern', got exit $got"
    tail -5 "$work/$name.out"
    status=1
  fi
}
