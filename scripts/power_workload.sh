#!/bin/bash
# Activity and power of one bench workload, given by its name and plusargs

name=$1
shift
plusargs="$*"
dir=$POWER_DIR
result=$dir/$name.result
rm -f $result $dir/$name.vcd $dir/$name.activity

# a failed step leaves a result that says so
fail() {
  echo "workload $name" > $result
  echo "error $*" >> $result
  echo "power $name: $*"
  exit 1
}

# First run without a dump, for the window that the run prints
timeout $POWER_TIMEOUT $POWER_BINARY $plusargs +period_ns=$POWER_PERIOD_NS > $dir/$name.run.log 2>&1 \
  || fail "bench run failed or timed out ($dir/$name.run.log)"
grep -q '^BENCH PASS' $dir/$name.run.log || fail "bench run did not pass ($dir/$name.run.log)"
start=$(awk -v key="FIGURE ${name}_start_ns" 'index($0, key " ") == 1 {print $3}' $dir/$name.run.log)
end=$(awk -v key="FIGURE ${name}_end_ns" 'index($0, key " ") == 1 {print $3}' $dir/$name.run.log)

# The half-load run prints no window. Its eight READs are sent 45511 ns apart from its
# first command IU, so the window starts at the first read strobe on the USB bus.
if [ -n "$start" ] && [ -n "$end" ]; then
  window="+activity_start_ns=$start +activity_length_ns=$((end - start))"
  length=$((end - start))
elif [ "$name" = half_load ]; then
  length=$((8 * 45511))
  window="+activity_start_on_strobe +activity_length_ns=$length"
else
  fail "no window in the run's log"
fi

# second run, dumping the chip over the window only
timeout $POWER_TIMEOUT $POWER_BINARY $plusargs +period_ns=$POWER_PERIOD_NS +activity_vcd=$dir/$name.vcd $window \
  > $dir/$name.dump.log 2>&1 || fail "dump run failed or timed out ($dir/$name.dump.log)"
grep -q '^activity dump done' $dir/$name.dump.log || fail "dump run ended before its window ($dir/$name.dump.log)"
grep '^activity window' $dir/$name.dump.log

timeout $POWER_TIMEOUT python3 scripts/power_activity.py $dir/$name.vcd bridge_tb.dut $length $dir/$name.activity \
  || fail "activity of $dir/$name.vcd not read"

POWER_WORKLOAD=$name POWER_ACTIVITY=$dir/$name.activity POWER_RESULT=$result \
  timeout $POWER_TIMEOUT openroad -no_init -threads $POWER_THREADS -exit scripts/power.tcl > $dir/$name.log 2>&1
status=$?
[ $status -eq 0 ] && grep -q '^design_power' $result 2>/dev/null || fail "power analysis exit status $status ($dir/$name.log)"
rm -f $dir/$name.vcd
