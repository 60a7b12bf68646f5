#!/usr/bin/env bash
# Invariant of the RTL, by Yosys and SBY. A lemma patch adds copy registers and
# assertions to a copy of the RTL; the proof must show that no state reachable
# from a start of zeros, with every input free, violates an assertion.
# usage: lemma.sh TOP LEMMA_PATCH OUT_DIR [SECONDS] [CHANGE_PATCH]
# CHANGE_PATCH, if given, is applied to the RTL before the lemma (the check
# that the proof fails on a design where the lemma does not hold).
set -euo pipefail

top=$1
lemma_patch=$(realpath "$2")
out=$3
budget=${4:-2400}
change_patch=${5:+$(realpath "$5")}
here=$(dirname "$(realpath "$0")")
root=$(realpath "$here/../..")
# PROOF_RTL names another RTL tree, such as B1's (revision C's) patched copy
rtl_root=$(realpath "${PROOF_RTL:-$root/rtl}")

rm -rf "$out"
mkdir -p "$out/design"
out=$(realpath "$out")

cp -r "$rtl_root" "$out/design/rtl"
if [ -n "$change_patch" ]; then
  patch -s -p1 -d "$out/design" < "$change_patch"
fi
patch -s -p1 -d "$out/design" < "$lemma_patch"
rtl=$out/design/rtl

sources() {
  echo "$rtl"/lib/mcf_clock_gate.sv "$rtl"/lib/mcf_history_ram.sv "$rtl"/lib/mcf_tap_ram.sv "$rtl"/lane/*.sv
  if [ "$top" = bahia_mcf ]; then
    echo "$rtl"/lib/mcf_reset_sync.sv "$here"/bridge_env.sv
    ls "$rtl"/top/*.sv | grep -v '/mcf_apb_bridge.sv$'
  fi
}

# Flat, with the macros as ports, scan_en held at 0 and the assertions kept
cat > "$out/read.ys" <<EOS
read_verilog -lib $here/boxes.v
read_slang --top $top --single-unit --ignore-timing $(sources | tr '\n' ' ')
hierarchy -top $top
proc
chformal -lower
opt_expr
opt_clean
dffunmap
expose -evert t:fakeram_256x128 t:fakeregfile_128x64
delete =A:blackbox
delete -input w:scan_en
connect -set scan_en 1'b0
opt_clean
write_json $out/flat.json
EOS
yosys -q -l "$out/read.log" -s "$out/read.ys" > /dev/null
python3 "$here/ungate.py" --top "$top" "$out/flat.json" "$out/ungated.json" | tee "$out/ungate.log"

cat > "$out/model.ys" <<EOS
read_json $out/ungated.json
hierarchy -top $top
opt -fast
setundef -zero -init
select -assert-min 1 t:\$assert
stat
write_rtlil $out/model.il
EOS
yosys -q -l "$out/model.log" -s "$out/model.ys" > /dev/null
asserts=$(grep -c 'cell \$assert' "$out/model.il" || true)
echo "lemma: $asserts assertions in $top with $(basename "$lemma_patch")"

cat > "$out/proof.sby" <<EOS
[options]
mode prove

[engines]
abc pdr

[script]
read_rtlil model.il
prep -top $top

[files]
$out/model.il
EOS
cd "$out"
status=0
timeout "$budget" sby -f proof.sby > sby.log 2>&1 || status=$?
grep -E 'summary|DONE|Assert|failed|PASS|FAIL|UNKNOWN' sby.log | tail -n 8 || true
if [ -f proof/PASS ]; then
  echo "lemma: $(basename "$lemma_patch") holds in $top"
  exit 0
fi
if [ -f proof/FAIL ]; then
  echo "lemma: $(basename "$lemma_patch") fails in $top, trace in $out/proof"
  exit 1
fi
echo "lemma: no verdict for $(basename "$lemma_patch") in $top (exit $status), see $out/sby.log"
exit 2
