#!/usr/bin/env bash
# Reset control copy against the RTL
#
# Usage: tools/load_hold_proof.sh COPY FOLDER
# Environment: SYNTHESIZE, SYNTHESIS, EQUIVALENCE, KIT_LIBRARIES, SYNTH_SDC, RTL,
# as tools.mk defines them.
set -u

copy=$1
folder=$2
say() { echo "load-hold-proof: $*"; }
fail() { say "FAIL $*"; exit 1; }

for name in SYNTHESIZE SYNTHESIS EQUIVALENCE KIT_LIBRARIES SYNTH_SDC RTL; do
  [ -n "${!name:-}" ] || fail "$name is not set"
done
[ -f "$copy" ] || fail "no file $copy"

rm -rf "$folder"
mkdir -p "$folder/synth" "$folder/inputs"

# Synthesize the design with the copy in place of the reset control
say "synthesis with $copy"
sources=$(printf '%s\n' $RTL | grep -v '^rtl/octans_reset_control.sv$')
$SYNTHESIZE "$folder/synth" "$SYNTH_SDC" $sources "$copy" > "$folder/synth.log" 2>&1 \
  || { tail -20 "$folder/synth.log"; fail "synthesis"; }
grep -q 'PROOF-001.*proved' "$folder/synth.log" || fail "synthesis did not prove its own steps"

# Write the reference from the unchanged RTL
say "reference from rtl/"
libraries=()
for library in $KIT_LIBRARIES; do libraries+=(--lib "$library"); done
$SYNTHESIS ref --top octans "${libraries[@]}" --all-boxes --findings "$folder/inputs/findings.txt" \
  -o "$folder/inputs/reference.v" $RTL > "$folder/reference.log" 2>&1 \
  || { tail -20 "$folder/reference.log"; fail "reference"; }

# Fill in the job of make equivalence
cp "$folder/synth/octans.v" "$folder/inputs/netlist.v"
cp -r "$folder/synth/stages" "$folder/inputs/stages"
sed -e "s|@LIBRARIES@|$(echo $KIT_LIBRARIES | sed 's/ /, /g')|" tools/eqcheck.yaml > "$folder/job.yaml"
echo "trace_vcd: 'difference.vcd'" >> "$folder/job.yaml"

# Run the check in the real folder, since eqcheck refuses a path through a link
say "equivalence check in $folder"
cd "$(realpath "$folder")" || fail "no folder $folder"
start=$(date +%s)
$EQUIVALENCE --config job.yaml > run.log 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
[ -f eqcheck.log ] || fail "no eqcheck.log after exit $status"
verdict=$(grep -o 'Verdict: .*' eqcheck.log | tail -1)
say "exit $status after $seconds s, ${verdict:-no verdict}" | cut -c1-160

# Pass on exit 0 with the EQUIVALENT verdict alone
if [ "$status" -eq 0 ] && grep -q 'Verdict: EQUIVALENT (exit 0)' eqcheck.log; then
  say "PASS"
  exit 0
fi
grep -E 'Found difference|diagnosis: (points|suspect|no trace)' eqcheck.log | sed 's/^\[[^]]*\] //' | cut -c1-160
fail "not proved"
