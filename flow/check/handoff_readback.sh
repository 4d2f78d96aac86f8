#!/bin/sh
views=$1
output=$2
timeout=${READBACK_TIMEOUT:-1800}
mkdir -p "$output"
rm -f "$output"/*.log
passed=0
failed=0

# A session passes when it ends on its closing line with exit code 0 and prints no FAIL line and no
# warning or error. Every warning counts, since those that these readers give mean that part of a view
# was not read: a SPEF net or an SDC object not found, a cell made a black box.
judge() {
  name=$1
  status=$2
  log=$output/$name.log
  grep "^PASS  \|^FAIL  \|^setup " "$log" | sed "s/^/  /"
  messages=$(grep -ci "^\[\?\(warning\|error\)" "$log")
  checks=$(grep -c "^FAIL  " "$log")
  if [ "$status" -eq 124 ]; then
    echo "FAIL  $name: timed out after $timeout s, log $log"
  elif [ "$status" -ne 0 ]; then
    echo "FAIL  $name: exit code $status, log $log"
  elif [ "$messages" -ne 0 ] || [ "$checks" -ne 0 ]; then
    echo "FAIL  $name: $messages warnings or errors, $checks checks failed, log $log"
  elif ! tail -n 1 "$log" | grep -q "^read back "; then
    echo "FAIL  $name: no closing line, log $log"
  else
    echo "PASS  $name: $(tail -n 1 "$log")"
    passed=$((passed + 1))
    return
  fi
  grep -i "^\[\?\(warning\|error\)" "$log" | head -n 10 | sed "s/^/  /"
  failed=$((failed + 1))
}

# LEF AND LIBERTY
env VIEWS="$views" timeout "$timeout" $OPENROAD flow/check/readback_layout.tcl > "$output/layout.log" 2>&1
judge layout $?

# NETLIST, SPEF AND SDC
for corner in slow typ fast; do
  case $corner in
    slow) libs=$SLOW_LIBS ;;
    typ) libs=$TYP_LIBS ;;
    fast) libs=$FAST_LIBS ;;
  esac
  for mode in func shift; do
    env VIEWS="$views" CORNER=$corner MODE=$mode LIBS="$libs" \
      timeout "$timeout" sta -no_init -no_splash -exit flow/check/readback_timing.tcl > "$output/timing_${corner}_$mode.log" 2>&1
    judge "timing_${corner}_$mode" $?
  done
done

echo "read-back of $views: $passed sessions passed, $failed failed"
test $failed -eq 0
