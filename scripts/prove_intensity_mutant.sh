#!/usr/bin/env bash
# Intensity bus proof of a top-level mutant

set -Eeuo pipefail

# Any failed step ends the run with 5, which no answer of a proof uses
trap 'echo "intensity proof: failed at line $LINENO"; exit 5' ERR

if [ $# -ne 2 ]; then
  echo "usage: scripts/prove_intensity_mutant.sh MUTANT.patch WORK" >&2
  exit 5
fi

mutant_patch=$1
work=$2

# Stop on a missing tool or input
for tool in yosys sby patch python3; do
  command -v "$tool" > /dev/null || { echo "intensity proof: $tool not found"; exit 5; }
done
for file in "$mutant_patch" scripts/intensity_miter.sv design.json; do
  [ -f "$file" ] || { echo "intensity proof: no file $file"; exit 5; }
done

libraries=("$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for memory in RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist; do
  libraries+=("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${memory}_slow_1p08V_125C.lib")
done
for file in "${libraries[@]}"; do
  [ -f "$file" ] || { echo "intensity proof: no library $file"; exit 5; }
done

mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')

echo "intensity proof: $(basename "$mutant_patch"), into $work"
rm -rf "$work"
mkdir -p "$work/original" "$work/mutant"

# Copy the RTL twice, and mutate one copy
cp -r rtl "$work/original/rtl"
cp -r rtl "$work/mutant/rtl"
patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d "$work/mutant" < "$mutant_patch"
cp scripts/intensity_miter.sv "$work/"

# Keep only what drives intensity_out, with the quadrants and memories as boxes
for side in original mutant; do
  (cd "$work/$side" && yosys -q -l ../$side.log -p "
    read_liberty -lib ${libraries[*]}
    read_slang --top tdca --ignore-assertions --blackboxed-module tdca_quadrant ${sources[*]}
    hierarchy -top tdca
    proc
    flatten
    select -set cone tdca/o:intensity_out %ci*
    select -set rest tdca/* @cone %d
    delete @rest
    opt_clean -purge
    delete =A:blackbox
    rename tdca $side
    tee -o ../$side.stat stat
    write_rtlil ../$side.il")
  ports=$(grep -c "^  wire .*\(input\|output\)" "$work/$side.il")
  if [ "$ports" -ne 5 ]; then
    echo "intensity proof: the cone of intensity_out in the $side copy has $ports ports, not 5"
    exit 5
  fi
  echo "intensity proof: $side cone: $(grep -E '^ +[0-9]+ +cells' "$work/$side.stat" | tail -n 1 | xargs)"
done

cat > "$work/intensity.sby" <<SBY
[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_rtlil original.il
read_rtlil mutant.il
read_verilog -formal -sv intensity_miter.sv
prep -top intensity_miter

[files]
original.il
mutant.il
intensity_miter.sv
SBY

# Prove the outputs equal from reset, with clk_fmt and every input free
start=$SECONDS
status=0
(cd "$work" && sby -f intensity.sby) > "$work/sby.log" 2>&1 || status=$?
result=$(grep -E "DONE \((PASS|FAIL|UNKNOWN|ERROR|TIMEOUT)" "$work/sby.log" | tail -n 1 || true)
if [ -z "$result" ]; then
  tail -n 20 "$work/sby.log"
  echo "intensity proof: no verdict in $work/sby.log"
  exit 5
fi
echo "intensity proof: ${result#*] }, $((SECONDS - start)) s"
case $result in
  *"DONE (PASS"*) exit 0 ;;
  *"DONE (FAIL"*) exit 1 ;;
  *) exit 2 ;;
esac
