#!/usr/bin/env bash
# Equivalence of a patched copy of the RTL with the RTL, by Yosys and SBY
# usage: prove.sh TOP PATCH OUT_DIR [SECONDS] [SEARCH_DEPTH] [LEMMA_PATCH]
# LEMMA_PATCH, if given, is a lemma that lemma.sh has proved on the RTL. It is
# added to the RTL side only and its assertions become assumptions, which
# constrain nothing that the RTL can do, since the lemma holds in every state
# that the RTL reaches. The proof is then one induction step: every
# flip-flop is cut into its current and next state, paired by name between
# the two sides (or with the lemma's copy that a LEMMA_PATCH .map file
# names), and from the same state and inputs, with the lemma holding, both
# sides must give the same outputs and the same next state. Both start from
# the same zeros, so the two then never part. Constant x bits that the front
# end leaves in mux trees are set to 0 on both sides alike.
set -euo pipefail

top=$1
patch_file=$(realpath "$2")
out=$3
budget=${4:-1200}
depth=${5:-12}
lemma_patch=${6:+$(realpath "$6")}
here=$(dirname "$(realpath "$0")")
root=$(realpath "$here/../..")
# PROOF_RTL names another RTL tree, such as B1's (revision C's) patched copy
rtl_root=$(realpath "${PROOF_RTL:-$root/rtl}")

rm -rf "$out"
mkdir -p "$out/gold" "$out/gate"
out=$(realpath "$out")

cp -r "$rtl_root" "$out/gold/rtl"
cp -r "$rtl_root" "$out/gate/rtl"
patch -s -p1 -d "$out/gate" < "$patch_file"
if diff -rq "$out/gold/rtl" "$out/gate/rtl" > /dev/null; then
  echo "prove: $patch_file changes nothing"
  exit 1
fi
if [ -n "$lemma_patch" ]; then
  patch -s -p1 -d "$out/gold" < "$lemma_patch"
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
  assertions="--ignore-assertions"
  lower=""
  if [ -n "$lemma_patch" ] && [ $side = gold ]; then
    assertions=""
    lower="chformal -lower; chformal -assert2assume"
  fi
  cat > "$out/$side/read.ys" <<EOF
read_verilog -lib $here/boxes.v
read_slang --top $top --single-unit --ignore-timing $assertions $(sources "$out/$side/rtl" | tr '\n' ' ')
hierarchy -top $top
proc
$lower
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

if [ -n "$lemma_patch" ]; then
  maps=()
  map_file=${lemma_patch%.patch}.map
  if [ -f "$map_file" ]; then
    while read -r line; do
      [ -n "$line" ] && [ "${line#\#}" = "$line" ] && maps+=(--map "$line")
    done < "$map_file"
  fi
  for side in gold gate; do
    yosys -q -l "$out/$side/plain.log" -p "read_json $out/$side/ungated.json; hierarchy -top $top; async2sync; dffunmap; opt_clean; write_json $out/$side/plain.json" > /dev/null
  done
  python3 "$here/cut_state.py" --top "$top" "${maps[@]}" "$out/gold/plain.json" "$out/gate/plain.json" \
    "$out/gold/cut.json" "$out/gate/cut.json" | tee "$out/cut.log"
  cat > "$out/step.ys" <<EOF
read_json $out/gold/cut.json
rename $top gold
read_json $out/gate/cut.json
rename $top gate
miter -equiv -flatten -make_assert gold gate step
hierarchy -top step
select -assert-min 1 t:\$assume
opt -fast
setundef -zero
techmap
opt -fast
simplemap
aigmap
opt_clean
stat
write_aiger -I -B $out/step.aig
EOF
  yosys -q -l "$out/step.log" -s "$out/step.ys" > /dev/null
  status=0
  timeout "$budget" yosys-abc -c "read_aiger $out/step.aig; print_stats; fold; strash; iprove -v" > "$out/step_abc.log" 2>&1 || status=$?
  grep -E 'constraint|SATISFIABLE|UNDECIDED' "$out/step_abc.log" | tail -n 3 || true
  if [ $status -eq 0 ] && grep -q '^UNSATISFIABLE' "$out/step_abc.log"; then
    echo "prove: $top with $(basename "$patch_file") equals the RTL under $(basename "$lemma_patch")"
    exit 0
  fi
  if [ $status -eq 0 ] && grep -q '^SATISFIABLE' "$out/step_abc.log"; then
    echo "prove: the induction step fails for $top with $(basename "$patch_file") under $(basename "$lemma_patch"), see $out/step_abc.log"
    exit 2
  fi
  echo "prove: no verdict for $top with $(basename "$patch_file") under $(basename "$lemma_patch") (exit $status), see $out/step_abc.log"
  exit 2
fi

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
