#!/usr/bin/env bash
# Equivalence of one mutant with the RTL, by gatesyn and eqcheck:
#   tools/mutant_equiv.sh SED_FILE OUT_DIR REF_DIR EXPECT RTL_FILES..
# The sed file names the RTL file that it changes on a line '# file: PATH'. A copy of the RTL with that one line
# changed is synthesized by tools/synth.tcl, as make synth does, and eqcheck compares the netlist with the reference
# of the unchanged RTL in REF_DIR, under tools/equiv/synth.yaml. EXPECT is 'equivalent' (only eqcheck's exit 0
# passes) or 'different' (only its exit 1, a difference found, passes). Anything else fails: no answer (exit 2), a
# refused input, a failed synthesis, or a sed file that changes no line or more than one.
# MUTANT_LIBERTY_LIST, EQUIV_THREADS and EQUIV_WALL_S come from tools/mutants.mk.
set -uo pipefail
sed_file=$1 out=$2 ref_dir=$3 expect=$4
shift 4
name=$(basename "$sed_file" .sed)

target=$(sed -n 's/^# file: //p' "$sed_file")
if [ -z "$target" ]; then
  echo "mutant $name: $sed_file names no file"
  exit 1
fi
rm -rf "$out"
mkdir -p "$out/rtl" "$out/synth" "$out/in"
mutated=()
for file in "$@"; do
  if [ "$file" = "$target" ]; then
    copy="$out/rtl/$(basename "$file")"
    sed -f "$sed_file" "$file" > "$copy"
    diff "$file" "$copy" > "$out/mutation.diff"
    changed=$(grep -c '^>' "$out/mutation.diff")
    if [ "$changed" != 1 ]; then
      echo "mutant $name: $changed lines of $file changed, not 1"
      exit 1
    fi
    mutated+=("$copy")
  else
    mutated+=("$file")
  fi
done
if [ ! -f "$out/mutation.diff" ]; then
  echo "mutant $name: $target is not one of the RTL files"
  exit 1
fi
echo "mutant $name: $(grep '^>' "$out/mutation.diff" | sed 's/^> *//') in $target"

if ! gatesyn --run-record "$out/synth/run.json" tools/synth.tcl "$out/synth" "${mutated[@]}" > "$out/synth.log" 2>&1; then
  tail -n 20 "$out/synth.log"
  echo "mutant $name: synthesis failed"
  exit 1
fi
cp "$out/synth/cpb.v" "$out/in/cpb.v"
cp -r "$out/synth/stages" "$out/in/stages"
cp "$ref_dir/ref.v" "$ref_dir/ref.v.boxes" "$out/in/"
sed -e "s|@LIBERTY@|$MUTANT_LIBERTY_LIST|" -e "s|@THREADS@|$EQUIV_THREADS|" -e "s|@WALL@|$EQUIV_WALL_S|" \
  tools/equiv/synth.yaml > "$out/job.yaml"

here=$(pwd)
cd "$(realpath "$out")" || exit 1
eqcheck --config job.yaml > eqcheck.out 2>&1
status=$?
tclsh "$here/tools/equiv/summary.tcl" report.json "mutant $name" > summary.txt
cat summary.txt
case "$expect:$status" in
  equivalent:0)
    echo "mutant $name: EQUIVALENT to the RTL, as expected"
    ;;
  different:1)
    echo "mutant $name: differs from the RTL, as the control must"
    ;;
  *)
    tail -n 20 eqcheck.out
    echo "mutant $name: eqcheck exit $status where $expect was expected"
    exit 1
    ;;
esac
