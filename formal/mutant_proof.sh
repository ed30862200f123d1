#!/bin/bash
# ----------------------------------------------------------------------
# mutant_proof.sh    Equivalence proof of one tile mutant
# ----------------------------------------------------------------------

# Usage: mutant_proof.sh NUMBER WORK [REGISTER...]
# NUMBER names tests/cases/mutants/mutant_NUMBER.patch, WORK is an
# absolute folder for the run, and each REGISTER (a name under the tile,
# such as u_setup.square_u) stays apart in the two tiles.

set -u
number=$1
work=$2
shift 2
apart="$*"
root=$(pwd)
patch_file=$root/tests/cases/mutants/mutant_$number.patch

rm -rf "$work"
mkdir -p "$work/gate" "$work/gold"

# Released and mutant copies of the RTL
cp -r rtl "$work/gold/"
cp -r rtl "$work/gate/"
patch -s -p1 -d "$work/gate" < "$patch_file" || exit 1

# The proof's front end has no $onehot, which the pool's assertions use:
# both copies get the same test written out. The tile's own assertions
# speak of the cluster around it (the owned bank advancing by one), which
# the miter leaves free, so they are taken out after elaboration; the
# bench checks them at the cluster.
for tree in gold gate; do
  sed -i -E "s/\\\$onehot\(([A-Za-z_][A-Za-z0-9_]*)\)/(\1 != '0 \&\& (\1 \& (\1 - 1'b1)) == '0)/g" \
    "$work/$tree"/rtl/*.sv
done
grep -l '\$onehot' "$work"/gold/rtl/*.sv "$work"/gate/rtl/*.sv && { echo "\$onehot left in the copies"; exit 1; }

# The copy's modules are renamed so that both tiles stand in one design
files=$(python3 -c 'import json; print(" ".join(f for f in json.load(open("designs/torp_tile.json"))["files"] if not f.endswith("_pkg.sv")))')
for module in $(cd "$work/gate" && sed -n 's/^module \([a-z0-9_]*\).*/\1/p' $files); do
  (cd "$work/gate" && sed -i "s/\\b$module\\b/${module}_mutant/g" $files)
done

# Proof configuration
{
  echo "[tasks]"
  echo "bmc"
  echo "prove"
  echo
  echo "[options]"
  echo "bmc:   mode bmc"
  echo "bmc:   depth ${MUTANT_DEPTH:-24}"
  echo "prove: mode prove"
  echo "prove: depth ${MUTANT_INDUCTION:-4}"
  echo
  echo "[engines]"
  echo "bmc:   smtbmc yices"
  echo "prove: smtbmc yices"
  echo
  echo "[script]"
  echo "plugin -i pair_registers.py"
  echo "read_slang --top torp_tile_miter -G MUTANT=$((10#$number)) torp_pkg.sv $(for f in $files; do printf 'gold_%s gate_%s ' "$(basename "$f")" "$(basename "$f")"; done) torp_tile_miter.sv"
  echo "hierarchy -top torp_tile_miter"
  echo "proc"
  echo "select -set pool_checks t:\$check t:\$assert %u a:src=*torp_tile_queues.sv* %i"
  echo "select -assert-min 1 @pool_checks"
  echo "chformal -remove @pool_checks"
  echo "select -assert-none t:\$check t:\$assert %u a:src=*torp_tile_queues.sv* %i"
  echo "flatten"
  echo "opt_clean"
  echo "memory -nomap"
  echo "memory_map"
  echo "opt_clean"
  echo "dffunmap"
  echo "opt_clean"
  echo "pair_registers u_gold u_gate $apart"
  echo "opt -keepdc"
  echo "select -assert-none t:\$dlatch"
  echo
  echo "[files]"
  echo "pair_registers.py $root/formal/pair_registers.py"
  echo "torp_tile_miter.sv $root/formal/torp_tile_miter.sv"
  echo "torp_pkg.sv $root/rtl/torp_pkg.sv"
  for f in $files; do
    echo "gold_$(basename "$f") $work/gold/$f"
    echo "gate_$(basename "$f") $work/gate/$f"
  done
} > "$work/mutant.sby"

cd "$work" && sby -f -j "${MUTANT_JOBS:-2}" --prefix "$work/proof" mutant.sby > "$work/sby.log" 2>&1

# Both tasks must pass
verdict=0
for task in bmc prove; do
  status=$(cut -d' ' -f1 "$work/proof_$task/status" 2>/dev/null)
  seconds=$(grep -o 'Elapsed process time.*' "$work/proof_$task/logfile.txt" 2>/dev/null | grep -o '([0-9]*)' | tr -d '()')
  echo "mutant $number $task: ${status:-ERROR}, ${seconds:-?} s of processor time"
  [ "$status" = PASS ] || verdict=1
done
exit $verdict
