#!/bin/bash
# Proves by induction that the classifier's registered era pulse equals the compare that it replaced, in every
# cycle after the first reset: bad stays low from any state whose flops a reset has cleared. Usage:
#   prove.sh CLASSIFIER_RTL LOG
# The last line of LOG is PASS or FAIL; the exit status follows it.
set -u
rtl=$1
log=$2
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
mkdir -p "$(dirname "$log")"
yosys -q -l "$log" -p "read_slang $root/rtl/tmu_ecc_encode.sv $rtl $here/crossing_check.sv --top crossing_check; \
  proc; flatten; opt_clean; \
  sat -tempinduct -prove bad 0 -set-at 1 rst_n 0 -seq 1 -maxsteps 8 -verify -show-ports" > /dev/null 2>&1
status=$?
if [ $status -eq 0 ] && grep -q "Induction step proven: SUCCESS" "$log"; then
  echo "PASS crossing: era_pulse equals arrival_step & (arrival_now[9:0] == 10'h3ff) after reset" | tee -a "$log"
  exit 0
fi
echo "FAIL crossing: the induction did not prove bad low (yosys exit $status)" | tee -a "$log"
exit 1
