#!/usr/bin/env bash
# ============================================================================
# rtl_sim_equiv.sh : RTL against synthesized netlist by random simulation
# ============================================================================
# Usage: rtl_sim_equiv.sh NETLIST WORK [PATCH]
set -uo pipefail

cd "$(dirname "$0")/.."

fail() {
  echo "rtl_sim_equiv: FAIL $*"
  exit 1
}

[[ $# -ge 2 ]] || fail "usage: rtl_sim_equiv.sh NETLIST WORK [PATCH]"
netlist=$1
work=$2
patch=${3:-}

seeds=${EQUIV_SEEDS:?}
cycles=${EQUIV_CYCLES:?}
libs=${EQUIV_LIBS:?}
rtl=${EQUIV_RTL:?}
banks=${EQUIV_BANKS:-}
stop=${EQUIV_STOP:+--stop}
start=$(date +%s)

# ----------------------------------------------------------------------------
# Inputs and tools
# ----------------------------------------------------------------------------
for file in "$netlist" $rtl $patch scripts/rtl_sim_equiv.py scripts/rtl_sim_equiv_sim.c; do
  [[ -f $file ]] || fail "$file is missing"
done
[[ -d $libs ]] || fail "$libs is missing"
for tool in yosys gcc timeout sha256sum xargs; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
mkdir -p "$work" || fail "cannot make $work"

# ----------------------------------------------------------------------------
# Miter
# ----------------------------------------------------------------------------
# Rebuilt only when the RTL, the netlist, the patch or the script change.
stamp=$( { sha256sum scripts/rtl_sim_equiv.py $rtl "$netlist" $patch; echo "BANKS=$banks"; } | sha256sum)
if [[ ! -s $work/miter.aig || "$(cat "$work/miter.stamp" 2> /dev/null)" != "$stamp" ]]; then
  rm -f "$work/miter.aig" "$work/miter.stamp"
  EQUIV_RTL="$rtl" EQUIV_NETLIST="$netlist" EQUIV_LIBS="$libs" EQUIV_BANKS="$banks" EQUIV_PATCH="$patch" \
    EQUIV_AIGER="$work/miter.aig" \
    timeout 1800 yosys -q -l "$work/yosys.log" -y scripts/rtl_sim_equiv.py > "$work/miter.out" 2>&1
  status=$?
  if [[ $status -ne 0 || ! -s $work/miter.aig ]]; then
    grep -h -m 3 -E '^rtl_sim_equiv: FAIL|^ERROR|Error' "$work/miter.out" "$work/yosys.log" 2> /dev/null
    fail "miter not built (yosys exit $status, see $work/yosys.log)"
  fi
  echo "$stamp" > "$work/miter.stamp"
fi
grep '^rtl_sim_equiv: ' "$work/miter.out"

# ----------------------------------------------------------------------------
# Simulator
# ----------------------------------------------------------------------------
gcc -O2 -o "$work/simulator" scripts/rtl_sim_equiv_sim.c > "$work/gcc.log" 2>&1 \
  || fail "simulator not compiled, see $work/gcc.log"

# ----------------------------------------------------------------------------
# Random runs
# ----------------------------------------------------------------------------
# Two seeds at a time, each of 64 runs, each seed with its own time limit.
rm -f "$work"/seed_*.log "$work"/seed_*.status
printf '%s\n' $seeds | xargs -P 2 -I SEED sh -c \
  'timeout 1200 "$1" "$2" "$3" SEED $4 > "$5/seed_SEED.log" 2>&1; echo $? > "$5/seed_SEED.status"' \
  run "$work/simulator" "$work/miter.aig" "$cycles" "$stop" "$work"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
runs=0
differing=0
broken=""
for seed in $seeds; do
  log=$work/seed_$seed.log
  status=$(cat "$work/seed_$seed.status" 2> /dev/null || echo missing)
  summary=$(grep -E "^rtl_sim_equiv: seed $seed: 64 runs of [0-9]+ clk_core cycles, [0-9]+ with a difference$" "$log" 2> /dev/null)
  grep -E "^rtl_sim_equiv: seed $seed[: ]" "$log" 2> /dev/null
  count=$(sed -E 's/.* ([0-9]+) with a difference$/\1/' <<< "$summary")
  if [[ -z $summary ]] || ! [[ $status == 0 && $count == 0 || $status == 1 && $count -gt 0 ]]; then
    grep -h -m 1 '^rtl_sim_equiv: FAIL' "$log" 2> /dev/null
    broken="$broken $seed (exit $status)"
    continue
  fi
  runs=$((runs + 64))
  differing=$((differing + count))
done
cat "$work"/seed_*.log 2> /dev/null | grep -m 1 '^rtl_sim_equiv: compared '

echo "rtl_sim_equiv: functional mode, scan_en, test_mode and scan_in held at 0, scan_out not compared;" \
     "data outputs judged while their valid is high, macro pins while the macro is enabled;" \
     "macro read data drawn at random, macro contents not modelled"
elapsed=$(( $(date +%s) - start ))
[[ -z $broken ]] || fail "no verdict from seed$broken"
[[ $differing -eq 0 ]] || fail "$differing of $runs runs differ from the RTL ($elapsed s)"
echo "rtl_sim_equiv: PASS $runs random runs of $cycles clk_core cycles (seeds $(echo $seeds)), no difference, $elapsed s"
