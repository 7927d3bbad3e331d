#!/usr/bin/env bash
# Ankaa-RDC scan shift check

set -euo pipefail

build_dir=${BUILD_DIR:-build/rdc}
chains_db=${CHAINS_DB:-$build_dir/4_1_chains.odb}
chain_list=${CHAIN_LIST:-$build_dir/reports/chains.rpt}
work_dir=${SCAN_DIR:-$build_dir/scan}
time_limit=${SCAN_TIMEOUT:-600}

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

for tool in iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
[[ -n ${PDK_ROOT:-} ]] || fail "PDK_ROOT is not set"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
  $cells/sg13g2_udp.v
  $cells/sg13g2_stdcell.v
  $srams/RM_IHPSG13_2P_256x16_c2_bm_bist.v
  $srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  $srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v
  $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v
)
for model in "${models[@]}"; do
  [[ -r $model ]] || fail "cannot read $model"
done
[[ -r $chain_list ]] || fail "cannot read the chain list $chain_list"
mkdir -p "$work_dir"
echo "Checking the scan chains of $chain_list"

# Read the chain list into index, clock (0 clk, 1 ring_clk) and length
awk -v out="$work_dir/chains.txt" '
  function bad(message) {
    print "SCAN FAIL: " FILENAME " line " FNR ": " message
    failed = 1
    exit 1
  }
  FNR == 1 {
    if ($0 !~ /^Scan chains of [^ ]+: [0-9]+ scan flops on [0-9]+ chains, at most [0-9]+ a chain$/) {
      bad("not a chain list header")
    }
    total = $5
    ports = $9
    next
  }
  /^[ \t]*$/ {
    next
  }
  /^chain +clock +flops +wire \(um\) +first flop +last flop$/ {
    next
  }
  /^[0-9]+ +[a-z_]+ +[0-9]+ +[0-9]+ +[^ ]+ +[^ ]+$/ && !section {
    if ($1 in listed) {
      bad("chain " $1 " is listed twice")
    }
    listed[$1] = $3
    clock[$1] = $2
    first[$1] = $5
    last[$1] = $6
    rows++
    next
  }
  /^Chain [0-9]+ \([a-z_]+\): scan_in\[[0-9]+\] to scan_out\[[0-9]+\]$/ {
    section = 1
    current = $2
    port = $3
    gsub(/[():]/, "", port)
    if (!(current in listed) || (current in members)) {
      bad("section of chain " current " has no single table row")
    }
    if (port != clock[current]) {
      bad("chain " current " is on " port " here and on " clock[current] " in the table")
    }
    if ($4 != "scan_in[" current "]" || $6 != "scan_out[" current "]") {
      bad("chain " current " does not run from scan_in[" current "] to scan_out[" current "]")
    }
    members[current] = 0
    next
  }
  /^  [^ ]+ +-?[0-9.]+ +-?[0-9.]+$/ && section {
    if (members[current] == 0 && $1 != first[current]) {
      bad("chain " current " starts on " $1 ", the table says " first[current])
    }
    members[current]++
    final[current] = $1
    next
  }
  {
    bad("cannot parse: " $0)
  }
  END {
    if (failed) {
      exit 1
    }
    if (FNR == 0) {
      print "SCAN FAIL: the chain list is empty"
      exit 1
    }
    if (rows != ports) {
      print "SCAN FAIL: the header gives " ports " chains, the table " rows
      exit 1
    }
    sum = 0
    for (chain = 0; chain < ports; chain++) {
      if (!(chain in listed) || !(chain in members)) {
        print "SCAN FAIL: chain " chain " is missing"
        exit 1
      }
      if (members[chain] != listed[chain]) {
        print "SCAN FAIL: chain " chain " lists " members[chain] " flops, the table says " listed[chain]
        exit 1
      }
      if (final[chain] != last[chain]) {
        print "SCAN FAIL: chain " chain " ends on " final[chain] ", the table says " last[chain]
        exit 1
      }
      if (clock[chain] != "clk" && clock[chain] != "ring_clk") {
        print "SCAN FAIL: chain " chain " is on an unknown clock " clock[chain]
        exit 1
      }
      sum += listed[chain]
      printf "%d %d %d\n", chain, clock[chain] == "ring_clk", listed[chain] > out
    }
    if (sum != total) {
      print "SCAN FAIL: the chains hold " sum " flops, the header says " total
      exit 1
    }
    printf "Read %d chains with %d scan flops\n", ports, total
  }
' "$chain_list" || exit 1
chains=$(wc -l < "$work_dir/chains.txt")

# Write the stitched netlist from the database
if [[ -n ${SCAN_NETLIST:-} ]]; then
  netlist=$SCAN_NETLIST
else
  command -v openroad > /dev/null || fail "openroad is not on PATH"
  [[ -r $chains_db ]] || fail "cannot read $chains_db"
  netlist=$work_dir/$(basename "$chains_db" .odb).v
  rm -f "$netlist"

  # Bypass the clock tree's buffers in the written netlist. Icarus runs the
  # kit's zero-delay models, so a flop behind more buffers than its
  # neighbour on the chain would take the neighbour's new value.
  cat > "$work_dir/write_netlist.tcl" <<'EOF'
read_db $::env(SCAN_CHAINS_DB)
set block [ord::get_db_block]
set pending [lmap port {clk ring_clk} {[$block findBTerm $port] getNet}]
set bypassed 0
while {[llength $pending]} {
  set pending [lassign $pending net]
  set again 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_buf_[0-9]+$} $master] && [[$inst findITerm X] getNet] ne "NULL"} {
      set output [[$inst findITerm X] getNet]
      foreach load [$output getITerms] {
        if {[$load isInputSignal]} {
          $load disconnect
          $load connect $net
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr bypassed
      set again 1
    }
  }
  if {$again} {
    lappend pending $net
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend pending [[$inst findITerm GCLK] getNet]
    }
  }
}
puts "Bypassed $bypassed clock buffers"
write_verilog $::env(SCAN_NETLIST_OUT)
EOF
  echo "Writing $netlist from $chains_db"
  SCAN_CHAINS_DB=$chains_db SCAN_NETLIST_OUT=$netlist \
    openroad -no_splash -threads 2 -exit "$work_dir/write_netlist.tcl" > "$work_dir/write_netlist.log" 2>&1 ||
    fail "openroad could not write the netlist, see $work_dir/write_netlist.log"
fi
[[ -r $netlist ]] || fail "cannot read $netlist"

# Compare ports and flops with the list
ports=$(sed -n 's/^ *input \[\([0-9]*\):0\] scan_in;.*/\1/p' "$netlist")
[[ -n $ports ]] || fail "no scan_in bus in $netlist"
ports=$((ports + 1))
flops=$(grep -c '^ *sg13g2_sdf[a-z0-9_]* ' "$netlist" || true)
listed=$(awk '{sum += $3} END {print sum}' "$work_dir/chains.txt")
status=PASS
[[ $ports -eq $chains ]] || status=FAIL
printf "%-4s %-22s %s\n" $status scan_ports "$ports scan_in ports in the netlist, $chains chains listed"
[[ $status == PASS ]] || fail "the netlist and the chain list disagree on the chain count"
[[ $flops -eq $listed ]] || status=FAIL
printf "%-4s %-22s %s\n" $status scan_flops "$flops scan flops in the netlist, $listed on the listed chains"
[[ $status == PASS ]] || fail "the netlist and the chain list disagree on the flop count"

# Compile the bench with the kit's cell models. Icarus ignores the specify
# blocks without -gspecify, and the warnings about their ifnone paths are dropped.
echo "Compiling $netlist"
if ! iverilog -DFUNCTIONAL -s rdc_scan_tb -Prdc_scan_tb.CHAINS=$chains -o "$work_dir/scan.vvp" \
    tests/scan/rdc_scan_tb.v "$netlist" "${models[@]}" > "$work_dir/compile.log" 2>&1; then
  grep -v 'ifnone with an edge-sensitive path' "$work_dir/compile.log" | head -20
  fail "compilation failed, see $work_dir/compile.log"
fi
if grep -v 'ifnone with an edge-sensitive path' "$work_dir/compile.log" | grep -q .; then
  grep -v 'ifnone with an edge-sensitive path' "$work_dir/compile.log" | head -20
  fail "the compiler warned about the netlist or the bench, see $work_dir/compile.log"
fi

# Shift every chain
status=0
timeout "$time_limit" vvp -n "$work_dir/scan.vvp" "+chains=$work_dir/chains.txt" | tee "$work_dir/scan.log" ||
  status=$?
[[ $status -ne 124 ]] || fail "the simulation took longer than $time_limit s"
[[ $status -eq 0 ]] || fail "vvp stopped with status $status"
grep -q '^SCAN FAIL' "$work_dir/scan.log" && exit 1
grep -q '^SCAN PASS$' "$work_dir/scan.log" || fail "the simulation ended without a result"
