#!/bin/sh
# scan shift simulation of both levels in Icarus
set -u
cd "$(dirname "$0")/.."
out=${OUT:-build/scan_shift}
levels=${LEVELS:-chest_tile chest_top}
threads=${THREADS:-4}
status=0
mkdir -p "$out"

fail() {
  echo "FAIL scan_shift: $*"
  status=1
}

for tool in openroad iverilog vvp sed awk; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL scan_shift: $tool is not installed"
    exit 1
  fi
done

# databases
# each level's netlist comes from its latest stage unless TILE_DB or TOP_DB
# names one. the top's clock tree stage stitches its chains again, so its
# placement database holds chains that are no longer the ones built
latest_db() {
  level=$1
  shift
  for stage in "$@"; do
    if [ -f build/$level/$stage.odb ]; then
      echo build/$level/$stage.odb
      return
    fi
  done
}
TILE_DB=${TILE_DB:-$(latest_db chest_tile final 8_eco 7_3_fill 7_2_route 7_1_grt 6_cts)}
TOP_DB=${TOP_DB:-$(latest_db chest_top final 8_eco 7_3_fill 7_2_route 7_1_grt 6_cts 6_cts_tree 5_2_place)}
tile_db=${TILE_DB:-build/chest_tile/6_cts.odb}
top_db=${TOP_DB:-build/chest_top/5_2_place.odb}
tile_report=${TILE_CHAINS:-$(dirname "$tile_db")/reports/scan_chains.txt}
top_report=${TOP_CHAINS:-$(dirname "$top_db")/reports/scan_chains.txt}
inputs="$tile_db $tile_report"
case " $levels " in
  *" chest_top "*) inputs="$inputs $top_db $top_report" ;;
esac
for file in $inputs; do
  if [ ! -f "$file" ]; then
    echo "FAIL scan_shift: $file is missing"
    exit 1
  fi
done
echo "tile database $tile_db"

# kit cell models
# the kit ships its models for RVT only, so each threshold gets a copy under
# its own names. the kit's flops switch with no delay, which lets a flop behind
# a deeper clock tree take its neighbour's new value, so every flop output gets
# 10 ps in the copies. the clock gates are left out and modelled below
kit=${FLOW_HOME:-/nonexistent}/platforms/asap7/verilog/stdcell
cells=$out/cells
mkdir -p "$cells"
libraries=""
for vt in R L SL; do
  for file in "$kit"/asap7sc7p5t_*_RVT_*.v; do
    if [ ! -f "$file" ]; then
      echo "FAIL scan_shift: no cell models under $kit"
      exit 1
    fi
    copy=$cells/$(basename "$file" .v)_$vt.v
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
      -e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #0.01 (\2, \3);/' \
      -e '/^module ICG/,/^endmodule/d' "$file" > "$copy"
    libraries="$libraries -l $copy"
  done
  if ! grep -q "buf #0.01 (QN" "$cells"/asap7sc7p5t_SEQ_*_$vt.v; then
    echo "FAIL scan_shift: the flop models under $kit no longer match the delay edit"
    exit 1
  fi
done

# netlists and chain traces
write_netlist() {
  level=$1
  db=$2
  if ! DB=$db NETLIST=$out/$level.v TRACE=$out/$level.trace \
      openroad -no_init -no_splash -exit -threads "$threads" tests/scan_shift/scan_netlist.tcl \
      > "$out/${level}_netlist.log" 2>&1 || [ ! -s "$out/$level.trace" ]; then
    tail -n 20 "$out/${level}_netlist.log"
    echo "FAIL scan_shift: no netlist of $level, see $out/${level}_netlist.log"
    exit 1
  fi
}

# deliberate faults
# TILE_EDIT and TOP_EDIT name sed scripts that damage the written netlists
edit_netlist() {
  level=$1
  script=$2
  [ -n "$script" ] || return 0
  cp "$out/$level.v" "$out/$level.original.v"
  sed -i -f "$script" "$out/$level.v"
  if cmp -s "$out/$level.v" "$out/$level.original.v"; then
    fail "$script changed nothing in the $level netlist"
  else
    echo "$level netlist edited by $script"
  fi
}

write_netlist chest_tile "$tile_db"
edit_netlist chest_tile "${TILE_EDIT:-}"
case " $levels " in
  *" chest_top "*)
    TILE_TRACE=$out/chest_tile.trace
    export TILE_TRACE
    write_netlist chest_top "$top_db"
    unset TILE_TRACE
    edit_netlist chest_top "${TOP_EDIT:-}"
    ;;
esac

# clock gates
# each clock gate cell in the netlists gets a copy of the project's own
# four-state model under the cell's name
gates=""
for name in $(grep -ohE '\bICGx[0-9a-zA-Z]+_ASAP7_75t_(R|L|SL)\b' "$out"/chest_t*.v | sort -u); do
  sed "s/\bICGx1_ASAP7_75t_R\b/$name/" tests/reset_x/ICGx1_ASAP7_75t_R.sv > "$cells/$name.sv"
  gates="$gates $cells/$name.sv"
done

# expected chains
# lengths come from the chain reports, and a chain of the top through a pair
# of tiles is twice the tile's chain. the netlist trace must give the same
# lengths and gives the inversions
expect_chains() {
  level=$1
  shift
  awk -v level="$level" -v trace="$out/$level.trace" '
    FNR == 1 { file++ }
    file == 1 && /^chain [0-9]+: +[0-9]+ flops, / { tile[$2 + 0] = $3; next }
    file == 2 && /^chain [0-9]+: +[0-9]+ flops, / { own[$2 + 0] = $3; next }
    /^flops on no chain: [0-9]+$/ { print "note: " FILENAME ": " $0 > "/dev/stderr"; next }
    { print "FAIL scan_shift: unread line in " FILENAME ": " $0 > "/dev/stderr"; bad = 1 }
    END {
      while ((getline line < trace) > 0) {
        split(line, word, " ")
        chain = word[2] + 0
        if (line ~ /^chain [0-9]+ flops [0-9]+ inversions [0-9]+/) {
          flops[chain] = word[4]
          inversions[chain] = word[6]
        } else {
          print "FAIL scan_shift: " level " " line > "/dev/stderr"
          bad = 1
        }
      }
      chains = level == "chest_top" ? 22 : 4
      for (chain = 0; chain < chains; chain++) {
        if (level == "chest_tile") {
          flop_count = tile[chain]
        } else if (chain < 16) {
          flop_count = 2 * tile[chain % 4]
        } else {
          flop_count = own[chain]
        }
        if (flop_count == "" || flop_count == 0) {
          print "FAIL scan_shift: no length for chain " chain " of " level > "/dev/stderr"
          bad = 1
          continue
        }
        if (!(chain in flops)) {
          inversions[chain] = flop_count
        } else if (flops[chain] != flop_count) {
          print "FAIL scan_shift: " level " chain " chain " has " flops[chain] " flops in the netlist and " flop_count " in the report" > "/dev/stderr"
          bad = 1
        }
        print chain, flop_count, inversions[chain] % 2
      }
      exit bad
    }' "$@" > "$out/$level.chains"
}

# simulation
build() {
  level=$1
  top=$2
  shift 2
  start=$(date +%s)
  if ! iverilog -g2012 -o "$out/$level.vvp" -s chest_scan_shift_tb -Pchest_scan_shift_tb.TOP=$top \
      tests/scan_shift/chest_scan_shift_tb.sv "$@" $gates $libraries > "$out/${level}_build.log" 2>&1; then
    grep -i "error" "$out/${level}_build.log" | head -20
    fail "$level does not build, see $out/${level}_build.log"
    return 1
  fi
  echo "$level: build $(($(date +%s) - start)) s"
}

# runs
# each run is named by its log, and a run that ends without its verdict fails
run() {
  level=$1
  log=$2
  shift 2
  start=$(date +%s)
  vvp -n "$out/$level.vvp" +chains="$out/$level.chains" "$@" > "$log" 2>&1
  echo "exit $? after $(($(date +%s) - start)) s" >> "$log"
}

verdict() {
  level=$1
  log=$2
  grep -v "\$finish called" "$log"
  if ! grep -q "^exit 0 " "$log" || ! grep -q "^PASS scan_shift $level\$" "$log"; then
    grep -q "^FAIL scan_shift" "$log" || echo "FAIL scan_shift: no verdict, see $log"
    status=1
  fi
}

# every chain must have been shifted in some run
covered() {
  level=$1
  chains=$2
  shift 2
  count=$(cat "$@" | sed -n 's/^chain \([0-9]*\): [0-9]* flops, .* bits wrong$/\1/p' | sort -u | wc -l)
  if [ "$count" -ne "$chains" ]; then
    fail "$count of the $chains chains of $level were shifted"
  fi
}

for level in $levels; do
  case $level in
    chest_tile)
      expect_chains chest_tile "$tile_report" || status=1
      if build chest_tile 0 "$out/chest_tile.v"; then
        run chest_tile "$out/chest_tile_run.log"
        verdict chest_tile "$out/chest_tile_run.log"
        covered chest_tile 4 "$out/chest_tile_run.log"
      fi
      ;;
    chest_top)
      # the tile pairs run side by side, JOBS processes at a time
      expect_chains chest_top "$tile_report" "$top_report" || status=1
      if build chest_top 1 "$out/chest_top.v" "$out/chest_tile.v" models/fakeram_256x64.sv \
          models/fakeregfile_128x64.sv; then
        logs=""
        running=0
        for pair in ${TOP_PAIRS:-0 1 2 3}; do
          run chest_top "$out/chest_top_pair$pair.log" +pair=$pair &
          logs="$logs $out/chest_top_pair$pair.log"
          running=$((running + 1))
          if [ $running -ge "${JOBS:-4}" ]; then
            wait
            running=0
          fi
        done
        wait
        for log in $logs; do
          echo "$(basename "$log" .log):"
          verdict chest_top "$log"
        done
        covered chest_top 22 $logs
      fi
      ;;
    *)
      fail "unknown level $level"
      ;;
  esac
done

if [ $status -eq 0 ]; then
  echo "PASS scan_shift"
else
  echo "FAIL scan_shift"
fi
exit $status
