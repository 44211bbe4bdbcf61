#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${SCAN_SHIFT_OUT:-$root/build/scan_shift}
threads=${THREADS:-3}

fail() {
  echo "SCAN SHIFT FAIL: $1"
  exit 1
}

if [ $# -ne 2 ]; then
  fail "usage: scan_shift.sh DATABASE CHAIN_LIST"
fi
database=$(realpath -e "$1") || fail "no database $1"
chains=$(realpath -e "$2") || fail "no chain list $2"
mkdir -p "$out"
cd "$out"

# chain lengths, with positions in order and chain 7 alone on clk_reg
awk -F '\t' '
  NR == 1 { if ($0 != "chain\tposition\tinstance\tclock") { print "bad header: " $0; bad = 1 }; next }
  {
    clock = ($1 == 7) ? "clk_reg" : "clk_core"
    if ($1 !~ /^[0-7]$/ || $2 != count[$1] || $4 != clock) { print "bad line " NR ": " $0; bad = 1 }
    count[$1]++
  }
  END {
    for (chain = 0; chain < 8; chain++) {
      if (count[chain] == 0) { print "chain " chain " is empty"; bad = 1 }
      printf "+length%d=%d\n", chain, count[chain] > "lengths.txt"
    }
    exit bad
  }' "$chains" > chains.log || { head -n 5 chains.log; fail "chain list $chains"; }

# netlist without the physical cells, and the Liberty files of the kit
cat > netlist.tcl <<EOF
source $root/flow/config.tcl
source $root/flow/flavours.tcl
read_db $database
set physical {}
foreach master [concat {*}[lmap library [[ord::get_db] getLibs] { \$library getMasters }]] {
  if {[\$master getType] in {CORE_WELLTAP CORE_SPACER}} { lappend physical [\$master getName] }
}
write_verilog -remove_cells \$physical netlist.v
set handle [open libraries.txt w]
puts \$handle [join [concat [cell_libs SS \$vt_main] [cell_libs SS \$vt_fast] [slow_libs SS] \$macro_libs] "\n"]
close \$handle
EOF
openroad -no_init -no_splash -threads 1 -exit netlist.tcl > netlist.log 2>&1 || { tail -n 20 netlist.log; fail "could not write the netlist"; }

# cell models from the Liberty functions, SRAMs as black boxes
mapfile -t libraries < libraries.txt
python3 "$root/tests/cases/scan_cells.py" netlist.v cells.v "${libraries[@]}" || fail "no cell models"

# A net with two drivers would be resolved silently in two-state simulation, so it stops
# the build. Verilator's own passes take most of the time at this size, and the model runs
# for about a second, so the C++ is compiled without optimisation.
rm -rf obj
verilator --cc --exe --main --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Werror-MULTIDRIVEN \
  --top-module scan_shift_tb -Mdir obj -o scan_shift \
  cells.v netlist.v "$root/tests/cases/scan_shift_tb.sv" > verilate.log 2>&1 || { grep -m 20 '%Error' verilate.log; fail "Verilator rejected the netlist or the bench"; }
make -s -C obj -f Vscan_shift_tb.mk -j "$threads" OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 > compile.log 2>&1 || { tail -n 20 compile.log; fail "the bench did not compile"; }

# the verdict is the bench's last line, since a crash or an early $finish prints none
status=0
mapfile -t lengths < lengths.txt
timeout 300 obj/scan_shift "${lengths[@]}" > sim.log 2>&1 || status=$?
grep -v -e '^- ' sim.log
if [ $status -ne 0 ] || [ "$(grep -v -e '^- ' sim.log | tail -n 1)" != "SCAN SHIFT PASS" ]; then
  fail "see $out/sim.log"
fi
