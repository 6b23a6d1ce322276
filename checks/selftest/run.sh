#!/bin/bash
# Each of the project's own checks must fail on a bad input, with its reason
set -u
flow=${FLOW_BUILD:-build/flow}
work=${CHECKS_BUILD:-build/checks}/selftest
threads=${CHECK_THREADS:-3}
openroad="openroad -no_init -exit -threads $threads"
mkdir -p $work
failures=0

# expect_failure LABEL PATTERN LOG COMMAND...: the command must fail and its
# log must hold the pattern
expect_failure() {
  local label=$1 pattern=$2 log=$3
  shift 3
  "$@" > $log 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -q -- "$pattern" $log; then
    echo "PASS $label: fails with '$pattern'"
  else
    echo "FAIL $label: expected a failure with '$pattern' (status $status), see $log"
    failures=$((failures + 1))
  fi
}

# bad databases
for mutations in clock_mix sync_end "slvt square_die clock_mix" square_die wide_outline; do
  name=${mutations// /_}
  if ! env MUTATIONS="$mutations" CHECK_ODB=$flow/7_place.odb MUTATED=$work/$name.odb \
      $openroad checks/selftest/mutate.tcl > $work/mutate_$name.log 2>&1; then
    echo "FAIL mutation $name: see $work/mutate_$name.log"
    failures=$((failures + 1))
  fi
done

# scan structure and shift simulation
expect_failure "scan structure, chains crossed between clocks" "chain 0 mixes clocks" $work/clock_mix.log \
  env CHECK_ODB=$work/clock_mix.odb CHECK_WORK=$work/clock_mix CHAIN_LIMIT=$CHAIN_LIMIT $openroad checks/scan_netlist.tcl
expect_failure "scan structure, synchronizer at a chain's end" "ends on a synchronizer's first stage" $work/sync_end.log \
  env CHECK_ODB=$work/sync_end.odb CHECK_WORK=$work/sync_end CHAIN_LIMIT=$CHAIN_LIMIT $openroad checks/scan_netlist.tcl
expect_failure "scan structure, 200-flop limit" "holds 2[0-9][0-9] flops, more than 200" $work/short_limit.log \
  env CHECK_ODB=$flow/7_place.odb CHECK_WORK=$work/short_limit CHAIN_LIMIT=200 $openroad checks/scan_netlist.tcl
mkdir -p $work/crossed
if env CHECK_ODB=$flow/7_place.odb CHECK_WORK=$work/crossed CHAIN_LIMIT=$CHAIN_LIMIT \
    $openroad checks/scan_netlist.tcl > $work/crossed_netlist.log 2>&1; then
  expect_failure "scan-sim, scan_in[3] and scan_in[4] crossed" "chain  3 .*FAIL" $work/crossed.log \
    env CHECK_WORK=$work/crossed SCAN_MUTATION=crossed_inputs tclsh checks/scan_sim.tcl
else
  echo "FAIL scan-sim: no netlist for the crossed-input run, see $work/crossed_netlist.log"
  failures=$((failures + 1))
fi

# four-state simulation with the packer's head register left without reset
expect_failure "four-state, lost reset" "lw_valid is x" $work/lost_reset.log \
  env CHECK_WORK=$work/lost_reset FOUR_STATE_MUTATION=lost_reset tclsh checks/four_state.tcl

# targets on the bad database, with bench logs that miss both goals and a
# utilization target that the design does not meet
mkdir -p $work/bench
printf 'FIGURE latency_cycles 21\nBENCH PASS\n' > $work/bench/latency.log
printf 'FIGURE groups_per_kcycle 850\nBENCH PASS\n' > $work/bench/workload.log
targets_env="THREADS=$threads FLOW_BUILD=$flow CHECK_ODB=$work/slvt_square_die_clock_mix.odb BENCH_DIR=$work/bench
  LIMITS=signoff/binner.limits.toml RTL_FROZEN=1 UTILIZATION=0.70 UTILIZATION_BAND=$UTILIZATION_BAND
  SLVT_SHARE=$SLVT_SHARE CHAIN_LIMIT=$CHAIN_LIMIT CLOCK_SKEW=$CLOCK_SKEW"
env $targets_env $openroad checks/targets.tcl > $work/targets.log 2>&1
status=$?
for item in utilization slvt_share scan_chains outline port_clocks clock_skew latency_cycles groups_per_kcycle; do
  if [ $status -ne 0 ] && grep -q "^FAIL *$item " $work/targets.log; then
    echo "PASS targets, $item: fails"
  else
    echo "FAIL targets, $item: expected a FAIL line (status $status), see $work/targets.log"
    failures=$((failures + 1))
  fi
done

# targets with a parasitics file that is not there
expect_failure "targets, missing SPEF" "FAIL *parasitics *cannot read" $work/targets_spef.log \
  env THREADS=$threads FLOW_BUILD=$flow CHECK_ODB=$flow/8_cts.odb CHECK_SPEF=$work/missing.spef BENCH_DIR=$work/bench \
  LIMITS=signoff/binner.limits.toml RTL_FROZEN=1 UTILIZATION=$UTILIZATION UTILIZATION_BAND=$UTILIZATION_BAND \
  SLVT_SHARE=$SLVT_SHARE CHAIN_LIMIT=$CHAIN_LIMIT CLOCK_SKEW=$CLOCK_SKEW $openroad checks/targets.tcl

# Clock skew over its limit: the final SPEF with ten times the wire
# resistance on the clock net of the latest clock pin that the final clock
# report names, and bench logs that meet their goals, so that only the skew
# can fail.
mkdir -p $work/bench_met
printf 'FIGURE latency_cycles 19\nBENCH PASS\n' > $work/bench_met/latency.log
printf 'FIGURE groups_per_kcycle 969\nBENCH PASS\n' > $work/bench_met/workload.log
latest=$(sed -n 's/^clk .* latest \([^ ]*\)$/\1/p' $flow/reports/clock/final_SS.txt 2>/dev/null)
if [ -n "$latest" ] && awk -v register="${latest%/*}" -v pin="${latest##*/}" '
    /^\*NAME_MAP/ { map = 1 }
    /^\*D_NET/ { map = 0; slowed = 0 }
    map && NF == 2 { name = $2; gsub(/\\/, "", name); if (name == register) id = $1 }
    /^\*(CONN|CAP|RES|END)/ { section = $1 }
    section == "*CONN" && $1 == "*I" && $2 == id ":" pin { slowed = 1; nets++ }
    section == "*RES" && slowed && NF == 4 { $4 = 10 * $4 }
    { print }
    END { exit nets != 1 }' $flow/final/binner.spef > $work/skewed.spef; then
  expect_failure "targets, clock skew over ${CLOCK_SKEW} ps" "^FAIL *clock_skew *clk over [0-9]* pins: [0-9.]* ps at SS, limit ${CLOCK_SKEW} ps" $work/targets_skew.log \
    env THREADS=$threads FLOW_BUILD=$flow CHECK_ODB=$flow/final/binner.odb CHECK_SPEF=$work/skewed.spef BENCH_DIR=$work/bench_met \
    LIMITS=signoff/binner.limits.toml RTL_FROZEN=1 UTILIZATION=$UTILIZATION UTILIZATION_BAND=$UTILIZATION_BAND \
    SLVT_SHARE=$SLVT_SHARE CHAIN_LIMIT=$CHAIN_LIMIT CLOCK_SKEW=$CLOCK_SKEW $openroad checks/targets.tcl
else
  echo "FAIL targets, clock skew: no clock net of '$latest' (from $flow/reports/clock/final_SS.txt) in $flow/final/binner.spef"
  failures=$((failures + 1))
fi

# outline from a database before scan
expect_failure "outline, netlist before scan" "is not after scan" $work/outline.log \
  env CHECK_ODB=$flow/2_floorplan.odb CHECK_WORK=$work/outline UTILIZATION=$UTILIZATION $openroad checks/outline.tcl

# Floorplan check with the utilization reported, as for a speed grade in the
# released outline: a die or core off that outline must still fail.
expect_failure "floorplan check, utilization reported, square die" "die height 293.760 um is not the released 146.880 um" \
  $work/floorplan_square_die.log env FLOW_BUILD=$flow THREADS=$threads DATABASE=$work/square_die.odb UTILIZATION_REPORT=1 \
  $openroad tests/floorplan_check/check.tcl
expect_failure "floorplan check, utilization reported, wider outline" "core width 300.240 um is not the released 289.440 um" \
  $work/floorplan_wide_outline.log env FLOW_BUILD=$flow THREADS=$threads DATABASE=$work/wide_outline.odb UTILIZATION_REPORT=1 \
  $openroad tests/floorplan_check/check.tcl

# Bump feed points from the floorplan, compared with the committed copy and
# then with one feed point moved by 0.1 um. The command is that of make
# bump-sources-check, whose rule names both files itself.
bump_sources_check() {
  cmp -s $1 $2 || { echo "$2 differs from the floorplan's feed points: run make bump-sources"; diff $1 $2 | head -5; return 1; }
  echo "bump sources match the floorplan"
}
mkdir -p $work/bumps
ln -sf $(realpath $flow/3_pdn.odb) $work/bumps/3_pdn.odb
if env FLOW_BUILD=$work/bumps THREADS=$threads $openroad flow/bump_sources.tcl > $work/bump_sources.log 2>&1 &&
    bump_sources_check $work/bumps/power/sources.toml signoff/bump_sources.toml > $work/bump_sources_committed.log 2>&1; then
  awk '/^sources\.VDD/ && match($0, /\["M7", [0-9.]+/) {
      $0 = substr($0, 1, RSTART + 6) sprintf("%.3f", substr($0, RSTART + 7, RLENGTH - 7) + 0.1) substr($0, RSTART + RLENGTH)
    }
    { print }' signoff/bump_sources.toml > $work/bump_sources_moved.toml
  expect_failure "bump-sources-check, one feed point moved by 0.1 um" "bump_sources_moved.toml differs from the floorplan's feed points" $work/bump_sources_moved.log \
    bump_sources_check $work/bumps/power/sources.toml $work/bump_sources_moved.toml
else
  echo "FAIL bump-sources-check: the feed points of $flow/3_pdn.odb do not match signoff/bump_sources.toml, see $work/bump_sources.log and $work/bump_sources_committed.log"
  failures=$((failures + 1))
fi

# hand-off views: run-time copies with one fault each
views=${VIEW_DIR:-$flow/views}
view_env="FLOW_BUILD=$flow THREADS=$threads TECH_DIR=$flow/tech"
mkdir -p $work/views
for file in binner.v binner.spef binner_func_SS.sdc binner_SS.lib binner_SS_early.lib binner_FF.lib; do
  ln -sf $(realpath $views/$file) $work/views/$file
done

# LEF with vtx_tvalid mirrored onto the east edge
awk '/^  SIZE / { width = $2 }
  /^  PIN vtx_tvalid$/ { inside = 1 }
  inside && $1 == "RECT" { x0 = $2; x1 = $4; $2 = width - x1; $4 = width - x0; $0 = "        " $0 }
  /^  END vtx_tvalid$/ { inside = 0 }
  { print }' $views/binner.lef > $work/views/binner_mirrored.lef
expect_failure "view-lef, vtx_tvalid on the east edge" "pins on another side 1 (vtx_tvalid" $work/view_lef.log \
  env TECH_DIR=$flow/tech VIEW_LEF=$work/views/binner_mirrored.lef CHECK_DEF=${VIEW_DEF:-$flow/final/binner.def} \
  TOP_LAYER=$VIEW_TOP_LAYER $openroad checks/view_lef.tcl

# the FF view in place of the SS one, as when several corners share a session
liberty_env="$view_env VIEW_DIR=$work/views CHECK_WORK=$work/view_liberty SLEW_DIR=$flow/reports/views PORT_TOLERANCE=$PORT_TOLERANCE CORNER=SS"
if env $liberty_env ROLE=flat $openroad checks/view_liberty.tcl > $work/view_liberty_flat.log 2>&1; then
  ln -sf $(realpath $views/binner_FF.lib) $work/views/binner_SS.lib
  expect_failure "view-liberty, the FF view as the SS one" "FAIL view-liberty: SS: [1-9] interfaces differ" $work/view_liberty.log \
    env $liberty_env ROLE=model sta -no_init -exit -threads $threads checks/view_liberty.tcl
  # the late view read for early delays too, as write_timing_model gives it
  rm -f $work/views/binner_SS.lib $work/views/binner_SS_early.lib
  ln -s $(realpath $views/binner_SS.lib) $work/views/binner_SS.lib
  sed 's/^library (binner_SS) {/library (binner_SS_early) {/' $views/binner_SS.lib > $work/views/binner_SS_early.lib
  expect_failure "view-liberty, the late view as the early one" "FAIL view-liberty: SS: [1-9] interfaces differ" $work/view_liberty_early.log \
    env $liberty_env ROLE=model sta -no_init -exit -threads $threads checks/view_liberty.tcl
  # the nominal model from write_timing_model as the late view, without the
  # block's variation
  rm -f $work/views/binner_SS.lib $work/views/binner_SS_early.lib
  ln -s $(realpath $flow/reports/views/binner_SS_nominal.lib) $work/views/binner_SS.lib
  ln -s $(realpath $views/binner_SS_early.lib) $work/views/binner_SS_early.lib
  expect_failure "view-liberty, the nominal model as the late view" "FAIL view-liberty: SS: [1-9] interfaces differ" $work/view_liberty_nominal.log \
    env $liberty_env ROLE=model sta -no_init -exit -threads $threads checks/view_liberty.tcl
  # Both views with one shift over each clock-to-output table, read at the
  # SDC's load: they agree there and miss at the largest loads.
  rm -f $work/views/binner_SS.lib $work/views/binner_SS_early.lib
  sdc_load=$(sed -n 's/^set_load \([0-9.]*\) \[all_outputs\]$/\1/p' constraints/common.sdc)
  if [ -n "$sdc_load" ] && ( for view in binner_SS binner_SS_early; do
      tclsh checks/selftest/constant_shift.tcl $flow/reports/views/binner_SS_nominal.lib $views/$view.lib $sdc_load \
        $work/views/$view.lib || exit 1
    done ) > $work/constant_shift.log 2>&1; then
    expect_failure "view-liberty, one shift a clock-to-output table" \
      "FAIL view-liberty: SS: [1-9] interfaces differ by more than $PORT_TOLERANCE ps (SDC load: 0, largest load: [1-9])" \
      $work/view_liberty_constant.log env $liberty_env ROLE=model sta -no_init -exit -threads $threads checks/view_liberty.tcl
  else
    echo "FAIL view-liberty: no views with one shift a table (SDC load '$sdc_load'), see $work/constant_shift.log"
    failures=$((failures + 1))
  fi
else
  echo "FAIL view-liberty: the flat session did not run, see $work/view_liberty_flat.log"
  failures=$((failures + 1))
fi

# hand-off SDC whose minimum input delays leave out the clock arrival
rm -f $work/views/binner_func_SS.sdc
sed -E 's/^(set_input_delay -clock \S+ -min) \S+/\1 0/' $views/binner_func_SS.sdc > $work/views/binner_func_SS.sdc
sdc_env="$view_env VIEW_DIR=$work/views CHECK_WORK=$work/view_sdc SLACK_TOLERANCE=$SLACK_TOLERANCE MODE=func CORNER=SS"
if env $sdc_env ROLE=project $openroad checks/view_sdc.tcl > $work/view_sdc_project.log 2>&1; then
  expect_failure "view-sdc, input hold delays without the clock arrival" "^FAIL   func/SS/hold" $work/view_sdc.log \
    env $sdc_env ROLE=handoff $openroad checks/view_sdc.tcl
else
  echo "FAIL view-sdc: the project session did not run, see $work/view_sdc_project.log"
  failures=$((failures + 1))
fi

if [ $failures -ne 0 ]; then
  echo "FAIL checks-selftest: $failures cases"
  exit 1
fi
echo "PASS checks-selftest"
