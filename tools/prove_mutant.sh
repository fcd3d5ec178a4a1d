#!/usr/bin/env bash
# Mutant proof against the RTL

set -Eeuo pipefail

# Any failed step ends the run with 5, which no answer of a proof uses
trap 'echo "mutant proof: failed at line $LINENO"; exit 5' ERR

usage="usage: tools/prove_mutant.sh [--shared PATCH]... [--without PORT]... [--job JOB.yaml] quadrant|tdca MUTANT.patch WORK"
shared_patches=()
removed_ports=()
job_template=tools/mutant.yaml
while [ $# -gt 0 ]; do
  case $1 in
    --shared) shared_patches+=("$2"); shift 2 ;;
    --without) removed_ports+=("$2"); shift 2 ;;
    --job) job_template=$2; shift 2 ;;
    -*) echo "$usage" >&2; exit 5 ;;
    *) break ;;
  esac
done
if [ $# -ne 3 ]; then
  echo "$usage" >&2
  exit 5
fi

level=$1
mutant_patch=$2
work=$3
threads=${THREADS:-4}

# Stop on a missing tool or input
for tool in gatesyn eqcheck patch python3 realpath; do
  command -v "$tool" > /dev/null || { echo "mutant proof: $tool not found"; exit 5; }
done
for file in "$mutant_patch" "${shared_patches[@]}" "$job_template" tools/synth.tcl tools/equiv.yaml scripts/drop_ports.py; do
  [ -f "$file" ] || { echo "mutant proof: no file $file"; exit 5; }
done

case $level in
  quadrant)
    top=tdca_quadrant
    design=designs/quadrant.json
    memories=(RM_IHPSG13_2P_1024x32_c2_bm_bist)
    clocks="clk_core"
    resets="rst_core_n: 0"
    boxes=()
    ;;
  tdca)
    top=tdca
    design=design.json
    memories=(RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist)
    clocks="clk_core, clk_fmt"
    resets="rst_core_n: 0, rst_fmt_n: 0"
    boxes=(--blackbox tdca_quadrant)
    ;;
  *)
    echo "mutant proof: no level $level"
    exit 5
    ;;
esac

libraries=("$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for memory in "${memories[@]}"; do
  libraries+=("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${memory}_slow_1p08V_125C.lib")
done
for file in "${libraries[@]}"; do
  [ -f "$file" ] || { echo "mutant proof: no library $file"; exit 5; }
done
liberty_list=$(IFS=,; echo "${libraries[*]}" | sed 's/,/, /g')
lib_options=()
for file in "${libraries[@]}"; do
  lib_options+=(--lib "$file")
done

mapfile -t sources < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
[ ${#sources[@]} -gt 0 ] || { echo "mutant proof: no sources in $design"; exit 5; }

echo "mutant proof: $level, $(basename "$mutant_patch"), $(basename "$job_template"), into $work"
rm -rf "$work"
mkdir -p "$work/original" "$work/mutant" "$work/synth" "$work/link/in" "$work/proof/in"

# Copy the RTL twice, and mutate one copy
cp -r rtl "$work/original/rtl"
cp -r rtl "$work/mutant/rtl"
for file in "${shared_patches[@]}"; do
  echo "mutant proof: both copies take $(basename "$file")"
  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d "$work/original" < "$file"
  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d "$work/mutant" < "$file"
done
patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d "$work/mutant" < "$mutant_patch"

original_sources=("${sources[@]/#/$work/original/}")
mutant_sources=("${sources[@]/#/$work/mutant/}")

# Write both references, the original one without the ports left out of the proof
start=$SECONDS
remove_options=()
for port in "${removed_ports[@]}"; do
  remove_options+=(--remove-port "$port")
done
gatesyn ref --top "$top" --threads "$threads" "${lib_options[@]}" "${boxes[@]}" "${remove_options[@]}" \
  -o "$work/proof/in/ref.v" --findings "$work/proof/in/ref.v.findings" "${original_sources[@]}" \
  > "$work/original.log" 2>&1 || { tail -n 20 "$work/original.log"; exit 5; }
gatesyn ref --top "$top" --threads "$threads" "${lib_options[@]}" "${boxes[@]}" \
  -o "$work/link/in/ref.v" --findings "$work/link/in/ref.v.findings" "${mutant_sources[@]}" \
  > "$work/mutant_ref.log" 2>&1 || { tail -n 20 "$work/mutant_ref.log"; exit 5; }
echo "mutant proof: references written in $((SECONDS - start)) s"

# Synthesize the mutant with the project's script
start=$SECONDS
gatesyn --run-record "$work/synth/synth_run.json" tools/synth.tcl "$level" "$work/synth" "$threads" \
  "${mutant_sources[@]}" > "$work/synth/synth.log" 2>&1 || { tail -n 20 "$work/synth/synth.log"; exit 5; }
grep -h "FLOW-040" "$work/synth/synth.log" || { echo "mutant proof: no summary in the synthesis log"; exit 5; }
echo "mutant proof: mutant synthesized in $((SECONDS - start)) s"
cp "$work/synth/synth.v" "$work/link/in/synth.v"
if [ ${#removed_ports[@]} -gt 0 ]; then
  python3 scripts/drop_ports.py "$work/synth/synth.v" "$work/proof/in/synth.v" \
    "${removed_ports[@]/#/--port=}"
else
  cp "$work/synth/synth.v" "$work/proof/in/synth.v"
fi
for folder in link proof; do
  cp -r "$work/synth/stages" "$work/$folder/in/stages"
done

fill_job() {
  sed -e "s|@TOP@|$top|g" -e "s|@CLOCKS@|$clocks|g" -e "s|@RESETS@|$resets|g" \
    -e "s|@THREADS@|$threads|g" -e "s|@LIBERTY@|$liberty_list|" "$1" > "$2"
  if grep -q "@" "$2"; then
    echo "mutant proof: $2 keeps a placeholder"
    exit 5
  fi
}

verdict() {
  python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); print(r["verdict"], "(exit %d):" % r["exit_code"], r.get("why") or r.get("claim") or "")' \
    "$1/report.json"
}

# Prove the mutant's netlist equal to the mutated RTL, as the project's equivalence job does
fill_job tools/equiv.yaml "$work/link/job.yaml"
start=$SECONDS
status=0
(cd "$(realpath "$work/link")" && eqcheck --config job.yaml) > "$work/link/equiv.log" 2>&1 || status=$?
result=$(verdict "$work/link") || { tail -n 20 "$work/link/equiv.log"; echo "mutant proof: no report in $work/link"; exit 5; }
echo "mutant proof: netlist against mutated RTL: $result, $((SECONDS - start)) s"
if [ $status -ne 0 ] || [[ $result != EQUIVALENT* ]]; then
  tail -n 20 "$work/link/equiv.log"
  echo "mutant proof: the mutant's netlist is not proved against its RTL"
  exit 5
fi

# Prove the mutant's netlist equal to the original RTL
fill_job "$job_template" "$work/proof/job.yaml"
start=$SECONDS
status=0
(cd "$(realpath "$work/proof")" && eqcheck --config job.yaml) > "$work/proof/equiv.log" 2>&1 || status=$?
result=$(verdict "$work/proof") || { tail -n 20 "$work/proof/equiv.log"; echo "mutant proof: no report in $work/proof"; exit 5; }
echo "mutant proof: mutant against original RTL: $result, $((SECONDS - start)) s"
tail -n 3 "$work/proof/equiv.log"

# Pass on the checker's answer, and treat a refused job as a failure to run
case $status in
  0|1|2) exit $status ;;
  *) exit 5 ;;
esac
