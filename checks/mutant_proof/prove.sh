#!/usr/bin/env bash
# Equivalence of a patched copy of the RTL with the RTL, by Yosys and SBY
# usage: prove.sh TOP PATCH OUT_DIR [SECONDS] [SEARCH_DEPTH]
set -euo pipefail

top=$1
patch_file=$(realpath "$2")
out=$3
budget=${4:-1200}
depth=${5:-12}
here=$(dirname "$(realpath "$0")")
root=$(realpath "$here/../..")

rm -rf "$out"
mkdir -p "$out/gold" "$out/gate"
out=$(realpath "$out")

cp -r "$root/rtl" "$out/gold/rtl"
cp -r "$root/rtl" "$out/gate/rtl"
patch -s -p1 -d "$out/gate" < "$patch_file"
if diff -rq "$out/gold/rtl" "$out/gate/rtl" > /dev/null; then
  echo "prove: $patch_file changes nothing"
  exit 1
fi

# Sources, with the bridge replaced by its stand-in
sources() {
  local rtl=$1
  echo "$rtl"/lib/mcf_clock_gate.sv "$rtl"/lib/mcf_history_ram.sv "$rtl"/lib/mcf_tap_ram.sv "$rtl"/lane/*.sv
  if [ "$top" = bahia_mcf ]; then
    echo "$rtl"/lib/mcf_reset_sync.sv "$here"/bridge_env.sv
    ls "$rtl"/top/*.sv | grep -v '/mcf_apb_bridge.sv$'
  fi
}

# Each side flat, with the cut modules as ports and scan_en held at 0
for side in gold gate; do
  cat > "$out/$side/read.ys" <<EOF
read_verilog -lib $here/boxes.v
read_slang --top $top --single-unit --ignore-timing --ignore-assertions $(sources "$out/$side/rtl" | tr '\n' ' ')
hierarchy -top $top
proc
opt_expr
opt_clean
dffunmap
expose -evert t:fakeram_256x128 t:fakeregfile_128x64
delete =A:blackbox
delete -input w:scan_en
connect -set scan_en 1'b0
opt_clean
write_json $out/$side/flat.json
EOF
  yosys -q -l "$out/$side/read.log" -s "$out/$side/read.ys" > /dev/null
  python3 "$here/ungate.py" --top "$top" "$out/$side/flat.json" "$out/$side/ungated.json" | tee "$out/$side/ungate.log"
done

# Miter, from a start of zeros
cat > "$out/miter.ys" <<EOF
read_json $out/gold/ungated.json
rename $top gold
read_json $out/gate/ungated.json
rename $top gate
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
opt -fast
setundef -zero -init
stat
write_rtlil $out/miter.il
EOF
yosys -q -l "$out/miter.log" -s "$out/miter.ys" > /dev/null

# A short bounded search first, which finds a shallow difference far sooner
# than the proof does
cat > "$out/search.sby" <<EOF
[options]
mode bmc
depth $depth

[engines]
abc &get; &scorr; &put; bmc3

[script]
read_rtlil miter.il
prep -top miter

[files]
$out/miter.il
EOF
cd "$out"
timeout $((budget < 900 ? budget : 900)) sby -f search.sby > search.log 2>&1 || true
if [ -f search/FAIL ]; then
  grep -E 'Assert|failed|DONE' search.log | tail -n 4 || true
  echo "prove: $top with $(basename "$patch_file") differs from the RTL, trace in $out/search"
  exit 1
fi
grep -E 'DONE' search.log | tail -n 1 || true

# Signal correspondence first, then property-directed reachability
cat > "$out/proof.sby" <<EOF
[options]
mode prove

[engines]
abc &get; &scorr; &put; pdr

[script]
read_rtlil miter.il
prep -top miter

[files]
$out/miter.il
EOF
status=0
timeout "$budget" sby -f proof.sby > sby.log 2>&1 || status=$?
grep -E 'summary|DONE|Assert|failed|PASS|FAIL|UNKNOWN' sby.log | tail -n 8 || true
if [ -f proof/PASS ]; then
  echo "prove: $top with $(basename "$patch_file") equals the RTL"
  exit 0
fi
if [ -f proof/FAIL ]; then
  echo "prove: $top with $(basename "$patch_file") differs from the RTL, trace in $out/proof"
  exit 1
fi
echo "prove: no verdict for $top with $(basename "$patch_file") (exit $status), see $out/sby.log"
exit 2
