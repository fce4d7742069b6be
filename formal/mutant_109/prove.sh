#!/bin/sh
# Mutant 109 equivalence proof

set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${1:-$root/build/formal/mutant_109}
export TMPDIR=${TMPDIR:-/tmp}
mkdir -p "$out/equivalence"

# Write the mutant: the term (state == Q_DRAINING) of queue 7 held at 1
original='            wire       draining = (state == Q_DRAINING) | (state == Q_PURGING);'
mutated='            wire       draining = ((q == 7) ? 1'"'"'b1 : (state == Q_DRAINING)) | (state == Q_PURGING);'
count=$(grep -cxF "$original" "$root/rtl/cie_tm_queues.v" || true)
if [ "$count" != 1 ]; then
    echo "mutant 109: the draining term of rtl/cie_tm_queues.v has moved, found $count copies"
    exit 1
fi
awk -v from="$original" -v to="$mutated" '
    $0 == "module cie_tm_queues (" { print "module cie_tm_queues_mutant ("; next }
    $0 == from { print to; next }
    { print }
' "$root/rtl/cie_tm_queues.v" > "$out/equivalence/cie_tm_queues_mutant.v"
cp "$root/rtl/cie_tm_queues.v" "$here/cie_tm_queues_pair.sv" "$here/equivalence.ys" "$here/unpaired.txt" "$out/equivalence/"

# Step 1: after a reset, queue 7 of the tree manager never waits for a
# marker or has a command due unless it is draining or purging
echo "mutant 109: invariant on cie_tm (abc pdr)"
(cd "$here" && sby -f -d "$out/invariant" mutant_109.sby)

# Step 2: with that invariant, the mutant queue module matches the RTL
echo "mutant 109: equivalence of cie_tm_queues under the invariant"
(cd "$out/equivalence" && yosys -q -l equivalence.log -s equivalence.ys)
echo "mutant 109: equivalent, proof complete"
