#!/usr/bin/env bash
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)

reference=e823bfc
rtl=$root/rtl
out=$root/build/trace
periods=
runs=
jobs=8
seed=1
reference_list=
allowed=()
while [ $# -gt 0 ]; do
  case $1 in
    --reference) reference=$2; shift 2 ;;
    --rtl) rtl=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --periods) periods=$2; shift 2 ;;
    --runs) runs=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    --reference-sources) reference_list=$2; shift 2 ;;
    --allow) allowed+=("$2"); shift 2 ;;
    --) shift; break ;;
    *) echo "TRACE FAIL: unknown option $1"; exit 1 ;;
  esac
done
bench_sources=("$@")
[ -n "$periods" ] || { echo "TRACE FAIL: no periods given"; exit 1; }
[ -n "$runs" ] || { echo "TRACE FAIL: no runs given"; exit 1; }
[ ${#bench_sources[@]} -gt 0 ] || { echo "TRACE FAIL: no testbench sources given"; exit 1; }
for file in "${bench_sources[@]}"; do
  [ -f "$file" ] || { echo "TRACE FAIL: no testbench source $file"; exit 1; }
done

# The reference side takes the testbench sources after -- unless a list file names its own, one a
# line, for a change that also changes the bench.
reference_sources=("${bench_sources[@]}")
if [ -n "$reference_list" ]; then
  [ -f "$reference_list" ] || { echo "TRACE FAIL: no reference source list $reference_list"; exit 1; }
  reference_list=$(realpath "$reference_list")
  mapfile -t reference_sources < <(grep -v '^[[:space:]]*$' "$reference_list")
  [ ${#reference_sources[@]} -gt 0 ] || { echo "TRACE FAIL: no sources in $reference_list"; exit 1; }
  for file in "${reference_sources[@]}"; do
    [ -f "$file" ] || { echo "TRACE FAIL: no reference testbench source $file"; exit 1; }
  done
fi

# Every comparison takes the accepted differences, given as PORT=REFERENCE:CANDIDATE in hex.
allow=()
for pair in "${allowed[@]}"; do
  [[ $pair =~ ^[A-Za-z_][A-Za-z0-9_]*=[0-9A-Fa-f_]+:[0-9A-Fa-f_]+$ ]] \
    || { echo "TRACE FAIL: --allow $pair is not PORT=REFERENCE:CANDIDATE in hex"; exit 1; }
  allow+=(--allow "$pair")
done
[ -d "$rtl" ] || { echo "TRACE FAIL: no RTL folder $rtl"; exit 1; }
rtl=$(realpath "$rtl")
mkdir -p "$out"
out=$(realpath "$out")

# REFERENCE RTL
commit=$(git -C "$root" rev-parse --verify --quiet "$reference^{commit}") \
  || { echo "TRACE FAIL: $reference names no commit"; exit 1; }
rm -rf "$out/reference/rtl"
mkdir -p "$out/reference"
git -C "$root" archive "$commit" rtl | tar -x -C "$out/reference" \
  || { echo "TRACE FAIL: no RTL read from $commit"; exit 1; }
echo "$commit" > "$out/reference/commit"

# WRAPPER
# The dump holds the top level of the block alone, so that the two traces do not depend on the
# hierarchy inside it.
cat > "$out/trace_top.sv" <<'EOF'
`timescale 1ns / 1ps

module trace_top;
  dunmore_rpt_tb tb ();

  string dump_file;

  initial begin
    if (!$value$plusargs("dump=%s", dump_file)) begin
      dump_file = "ports.vcd";
    end
    $dumpfile(dump_file);
    $dumpvars(1, tb.dut);
  end
endmodule
EOF

# Verilator traces the whole design whatever the arguments of $dumpvars, so the same scope is set
# in a configuration file for the build.
cat > "$out/trace_top.vlt" <<'EOF'
`verilator_config
tracing_off -scope "*"
tracing_on -scope "trace_top.tb.dut" -levels 1
EOF

# The dump also holds the top module's own nets, so the port names are read from each side's top
# module and only those are compared.
top_ports() {
  awk '/^module dunmore_rpt/ { header = 1 }
       header && $1 ~ /^(input|output|inout)$/ { name = $NF; sub(/,$/, "", name); print name }
       header && /^\);/ { exit }' "$1/dunmore_rpt.sv"
}

# BUILDS
# The package comes first and the other files in name order, as in the testbench build. A build is
# kept while its sources and command stay the same.
rtl_sources() {
  [ -f "$1/rpt_pkg.sv" ] || { echo "no rpt_pkg.sv in $1"; return 1; }
  echo "$1/rpt_pkg.sv"
  find "$1" -maxdepth 1 -name '*.sv' ! -name rpt_pkg.sv | sort
}

build() {
  local side=$1 folder=$2 sources stamp
  shift 2
  local bench=("$@")
  sources=$(rtl_sources "$folder") || { echo "$sources"; return 1; }
  mkdir -p "$out/$side"
  local command=(verilator --binary --timing --trace -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps
                 +define+FUNCTIONAL --top-module trace_top -j 4 -Mdir "$out/$side/obj" -o ../trace_top "$out/trace_top.vlt"
                 "${bench[@]}" $sources "$out/trace_top.sv")
  stamp=$({ echo "${command[*]}"; cat "${bench[@]}" $sources "$out/trace_top.sv" "$out/trace_top.vlt"; } | sha256sum)
  if [ -x "$out/$side/trace_top" ] && [ "$(cat "$out/$side/stamp" 2>/dev/null)" = "$stamp" ]; then
    echo "$side build is current"
    return 0
  fi
  rm -rf "$out/$side/obj" "$out/$side/trace_top" "$out/$side/stamp"
  echo "building $side from $folder"
  if ! "${command[@]}" > "$out/$side/build.log" 2>&1; then
    tail -20 "$out/$side/build.log"
    echo "$side build failed, see $out/$side/build.log"
    return 1
  fi
  echo "$stamp" > "$out/$side/stamp"
}

# The two builds run side by side with four jobs each.
build reference "$out/reference/rtl" "${reference_sources[@]}" > "$out/reference.build.txt" 2>&1 & reference_build=$!
build candidate "$rtl" "${bench_sources[@]}" > "$out/candidate.build.txt" 2>&1 & candidate_build=$!
status=0
wait $reference_build || status=1
wait $candidate_build || status=1
cat "$out/reference.build.txt" "$out/candidate.build.txt"
[ $status = 0 ] || { echo "TRACE FAIL: a build failed"; exit 1; }

reference_ports=$(top_ports "$out/reference/rtl" || true)
candidate_ports=$(top_ports "$rtl" || true)
[ -n "$reference_ports" ] || { echo "TRACE FAIL: no ports read from the reference dunmore_rpt.sv"; exit 1; }
[ "$reference_ports" = "$candidate_ports" ] || { echo "TRACE FAIL: the two sides' ports differ"; exit 1; }

# RUNS
# Both sides get the same +verilator+seed, so that they start from the same state. A run that
# hangs is stopped after ten minutes and fails.
rm -rf "$out/runs"
for period in $periods; do
  for run in $runs; do
    for side in reference candidate; do
      mkdir -p "$out/runs/$period/$side"
      echo "$side $run $period"
    done
  done
done > "$out/runs.txt"

simulate() {
  local side=$1 run=$2 period=$3 folder=$out/runs/$3/$1
  timeout 600 "$out/$side/trace_top" +test="$run" +seed="$seed" +period_ns="$period" +verilator+seed+1 \
    +dump="$folder/$run.vcd" > "$folder/$run.log" 2>&1
  echo $? > "$folder/$run.status"
}
export -f simulate
export out seed
xargs -P "$jobs" -L 1 bash -c 'simulate "$@"' _ < "$out/runs.txt"

# COMPARISON
# A run counts only when both sides ended by themselves, passed the testbench and left traces equal
# in every port change.
bench_verdict() {
  local log=$1.log
  if [ "$(cat "$1.status" 2>/dev/null)" != 0 ]; then
    echo "exit $(cat "$1.status" 2>/dev/null || echo none)"
  elif grep -q 'BENCH FAIL' "$log"; then
    echo "BENCH FAIL"
  elif [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)" = "BENCH PASS" ]; then
    echo "BENCH PASS"
  else
    echo "no verdict"
  fi
}

first_failure=
summary=$out/summary.txt
printf '%-10s %-7s %-10s %-10s %s\n' run period reference candidate comparison > "$summary"
for period in $periods; do
  for run in $runs; do
    reference_verdict=$(bench_verdict "$out/runs/$period/reference/$run")
    candidate_verdict=$(bench_verdict "$out/runs/$period/candidate/$run")
    result=$(python3 "$root/scripts/trace_compare.py" "$out/runs/$period/reference/$run.vcd" \
             "$out/runs/$period/candidate/$run.vcd" --scope trace_top.tb.dut --ports $reference_ports "${allow[@]}" 2>&1) \
      && compared=1 || compared=0
    printf '%-10s %-7s %-10s %-10s %s\n' "$run" "$period" "${reference_verdict#BENCH }" \
      "${candidate_verdict#BENCH }" "$result" >> "$summary"
    if [ -z "$first_failure" ]; then
      if [ $compared = 0 ]; then
        first_failure="$run at $period ns: $result"
      elif [ "$reference_verdict" != "BENCH PASS" ] || [ "$candidate_verdict" != "BENCH PASS" ]; then
        first_failure="$run at $period ns: reference $reference_verdict, candidate $candidate_verdict"
      fi
    fi
  done
done
echo "reference $commit, candidate $rtl" >> "$summary"
[ -z "$reference_list" ] || echo "reference testbench from $reference_list" >> "$summary"

if [ -z "$first_failure" ]; then
  echo "TRACE PASS" >> "$summary"
else
  echo "TRACE FAIL: $first_failure" >> "$summary"
fi
cat "$summary"
[ -z "$first_failure" ]
