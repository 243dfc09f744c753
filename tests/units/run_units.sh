#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# run_units.sh : builds and runs the datapath unit testbenches
# ------------------------------------------------------------------------------
# Usage: tests/units/run_units.sh [unit ...]   (default: every unit)
# Every folder under tests/units is a unit. One with a Makefile of its own
# (apb, compare, welford) is run by it; the others are built here from their
# files.f with the top module psa_<unit>_tb. Vectors and simulator builds go
# to build/units/<unit>. A bench reads its vectors from the folder given by
# +vectors=DIR. The script exits 1 if any unit fails to build or to pass.

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${UNIT_BUILD:-$root/build/units}
units=("$@")
if [ ${#units[@]} -eq 0 ]; then
  for folder in "$root"/tests/units/*/; do
    units+=("$(basename "$folder")")
  done
fi
if [ ${#units[@]} -eq 0 ]; then
  echo "no unit found under tests/units"
  exit 2
fi

modelled=(nco mixer halfband farrow cordic)

cd "$root"

failed=0
for unit in "${units[@]}"; do
  if [ ! -f "tests/units/$unit/files.f" ]; then
    echo "unknown unit $unit"
    exit 2
  fi
  folder=$out/$unit
  rm -rf "$folder"
  mkdir -p "$folder"

  if [ -f "tests/units/$unit/Makefile" ]; then
    if make --no-print-directory -C "tests/units/$unit" BUILD="$folder" > "$folder/make.log" 2>&1; then
      grep -E '^(seed|checked|UNIT|BENCH)' "$folder/make.log" | sed "s/^/$unit: /"
    else
      echo "$unit: FAIL, see $folder/make.log"
      grep -E 'ERROR|FAIL' "$folder/make.log" | head -5 || tail -5 "$folder/make.log"
      failed=1
    fi
    continue
  fi

  if [[ " ${modelled[*]} " == *" $unit "* ]]; then
    python3 tests/units/gen_unit_vectors.py --out "$out" "$unit"
  fi

  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
    --top-module "psa_${unit}_tb" --Mdir "$folder/obj" -o sim \
    -f "tests/units/$unit/files.f" > "$folder/build.log" 2>&1 || {
      echo "$unit: build failed, see $folder/build.log"
      failed=1
      continue
    }

  "$folder/obj/sim" "+vectors=$folder" > "$folder/run.log" 2>&1 || true
  if grep -q "^UNIT PASS" "$folder/run.log" && ! grep -qi "error\|UNIT FAIL" "$folder/run.log"; then
    grep "^UNIT PASS" "$folder/run.log"
  else
    echo "$unit: FAIL, see $folder/run.log"
    tail -5 "$folder/run.log"
    failed=1
  fi
done

exit $failed
