#!/usr/bin/env bash
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)

netlist=$1
out=$2
# The bench of an ECO is the patched copy that its design description names.
design=${3:-$root/design.json}
[ -f "$netlist" ] || { echo "power: no netlist $netlist"; exit 1; }
mkdir -p "$out"
netlist=$(realpath "$netlist")
out=$(realpath "$out")
export TMPDIR=/tmp

# CELL MODELS
# The standard cells are modelled from their Liberty functions, which every simulator reads. The
# clock gate has no function there and the two-input mux is in the project's own models, so both
# come from tests/models.
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
yosys -q -l "$out/cells.log" -p "read_liberty -ignore_miss_func $liberty; \
    delete sg13g2_mux2_2; write_verilog -noattr $out/kit_cells.v"

# WRAPPER
# The dump opens once the run has reached its steady state and the window closes a fixed number of
# tx_clk cycles later. Not every simulator honours $dumpoff, so the window is printed and the dump
# is cut there afterwards.
cat > "$out/power_top.sv" <<'EOF'
`timescale 1ns / 1ps

module power_top;
  dunmore_rpt_tb tb ();

  string run_name;
  string dump_file;
  int window_cycles = 2048;
  int words_before;
  realtime start_ns;

  initial begin
    if (!$value$plusargs("test=%s", run_name)) begin
      run_name = "workload";
    end
    if (!$value$plusargs("dump=%s", dump_file)) begin
      dump_file = "activity.vcd";
    end

    // link up and hop written
    wait (tb.config_writes >= 1);
    if (run_name == "workload") begin
      wait (tb.monitor.non_idle_words > 0);
      repeat (1500) @(negedge tb.tx_clk);
    end else begin
      repeat (400) @(negedge tb.tx_clk);
    end

    words_before = tb.monitor.non_idle_words;
    start_ns = $realtime;
    $dumpfile(dump_file);
    $dumpvars(0, tb.dut);
    repeat (window_cycles) @(negedge tb.tx_clk);
    $dumpflush;
    $display("POWER WINDOW %s start_ns %.3f end_ns %.3f cycles %0d non_idle_words %0d", run_name,
             start_ns, $realtime, window_cycles, tb.monitor.non_idle_words - words_before);
  end
endmodule
EOF

# SOURCES
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
{
  printf '%s\n' +define+FUNCTIONAL --timescale 1ns/1ps
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  for macro in 1P_512x32 1P_256x32 2P_512x32 2P_256x32; do
    echo "$sram/RM_IHPSG13_${macro}_c2_bm_bist.v"
  done
  echo "$out/kit_cells.v"
  ls "$root"/tests/models/sg13g2_*.v
  echo "$netlist"
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' \
    "$design" | sed "s|^|$root/|"
  echo "$out/power_top.sv"
} > "$out/files.f"

sha256sum < "$netlist" | cut -d ' ' -f 1 > "$out/netlist.sha256"
