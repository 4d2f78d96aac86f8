#!/bin/sh
set -u
build=$BUILD
sdc=$SDC
failed=0

run_fault() {
  fault=$1
  check=$2
  dir=$build/selftest/$fault
  mkdir -p $dir/reports
  if [ "$fault" = sdc ]; then
    cp $build/3_place.odb $dir/3_place.odb
    cp $sdc $dir/fault.sdc
    echo 'set_input_delay 1.0 -clock clk [get_ports no_such_port]' >> $dir/fault.sdc
    fault_sdc=$dir/fault.sdc
  else
    FAULT=$fault FAULT_DIR=$dir $OPENROAD flow/scripts/check_place_faults.tcl > $dir/fault.log 2>&1 || { echo "selftest: could not make fault $fault"; failed=1; return; }
    fault_sdc=$sdc
  fi
  BUILD=$dir SDC=$fault_sdc $OPENROAD flow/scripts/check_place.tcl > $dir/check.log 2>&1
  code=$?
  if [ $code -ne 0 ] && grep -q "^FAIL $check" $dir/reports/ci_place.txt; then
    echo "selftest: fault $fault fails check $check as it must"
  else
    echo "selftest: fault $fault did not fail check $check (exit $code), see $dir"
    failed=1
  fi
}

# FAULTS, EACH FAILING ITS OWN CHECK
run_fault sdc sdc
run_fault endpoint check_setup
run_fault macro macros
run_fault supply supplies
run_fault topmetal2 topmetal2
exit $failed
