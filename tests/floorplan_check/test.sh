#!/bin/bash
# The floorplan check passes on the placed design and fails on bad inputs, as do the flow's own checks
set -u
build=${FLOW_BUILD:-build/flow}
threads=${THREADS:-8}
work=$build/tests/floorplan_check
mkdir -p $work
failures=0

check() {
  local label=$1 expect=$2 pattern=$3
  shift 3
  env FLOW_BUILD=$build THREADS=$threads "$@" openroad -no_init -exit -threads $threads tests/floorplan_check/check.tcl > $work/$label.log 2>&1
  local status=$?
  if [ $expect = pass ] && [ $status -eq 0 ] && grep -q "floorplan check PASS" $work/$label.log; then
    echo "PASS $label: check passes"
  elif [ $expect = fail ] && [ $status -ne 0 ] && grep -q "$pattern" $work/$label.log; then
    echo "PASS $label: check fails with '$pattern'"
  else
    echo "FAIL $label: expected the check to $expect (status $status), see $work/$label.log"
    failures=$((failures + 1))
  fi
}

check placed pass "" CHECKPOINT=7_place
check bad_settings fail "routing range M2 M8 reaches above M7" CHECKPOINT=7_place CHECK_SETTINGS=tests/floorplan_check/bad_settings.tcl

rm -f $work/mutated.odb
if env FLOW_BUILD=$build THREADS=$threads MUTATED=$work/mutated.odb openroad -no_init -exit -threads $threads tests/floorplan_check/mutate.tcl > $work/mutate.log 2>&1 && [ -f $work/mutated.odb ]; then
  check mutated fail "bank5 is MY, not R0" DATABASE=$work/mutated.odb
  check mutated_pin fail "port vtx_tdata\[0\] on the east edge" DATABASE=$work/mutated.odb
else
  echo "FAIL mutated: could not write the mutated database, see $work/mutate.log"
  failures=$((failures + 1))
fi

# utilization 2 points above and below the placed figure
for shift in 2 -2; do
  rm -f $work/shifted_$shift.odb
  if env FLOW_BUILD=$build THREADS=$threads SHIFT=$shift MUTATED=$work/shifted_$shift.odb openroad -no_init -exit -threads $threads tests/floorplan_check/utilization.tcl > $work/shifted_$shift.log 2>&1 && [ -f $work/shifted_$shift.odb ]; then
    check utilization_$shift fail "utilization [0-9.]*% is not within 1.0 points of 53%" DATABASE=$work/shifted_$shift.odb
  else
    echo "FAIL utilization_$shift: could not write the database, see $work/shifted_$shift.log"
    failures=$((failures + 1))
  fi
done

# the flow's own stop checks and the technology set-up's layer check
if env FLOW_BUILD=$build THREADS=$threads openroad -no_init -exit -threads $threads tests/floorplan_check/flow_checks.tcl > $work/flow_checks.log 2>&1; then
  grep "^PASS" $work/flow_checks.log
else
  grep "^PASS\|^FAIL" $work/flow_checks.log
  echo "FAIL flow_checks: see $work/flow_checks.log"
  failures=$((failures + 1))
fi

rm -rf $work/tech
cp -r $build/tech $work/tech
printf 'LAYER M8\n  TYPE ROUTING ;\nEND M8\n' >> $work/tech/tech.lef
if tclsh flow/check_layers.tcl $work/tech > $work/layers.log 2>&1; then
  echo "FAIL layers: the layer check passes a set-up with M8"
  failures=$((failures + 1))
elif grep -q "tech.lef:.*: M8: LAYER M8" $work/layers.log; then
  echo "PASS layers: check fails on M8 in tech.lef"
else
  echo "FAIL layers: unexpected output, see $work/layers.log"
  failures=$((failures + 1))
fi

exit $failures
