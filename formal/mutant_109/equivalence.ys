# Mutant 109: clean and mutant queue state agree wherever the invariant holds
plugin -i slang
read_slang --top cie_tm_queues_gold --top cie_tm_queues_gate --single-unit --ignore-timing cie_tm_queues_pair.sv cie_tm_queues.v cie_tm_queues_mutant.v
proc
chformal -lower
opt_clean

# Pair every register, wire and output by name, all but the mutated term
# itself, then prove the pairs by induction
equiv_make -blacklist unpaired.txt cie_tm_queues_gold cie_tm_queues_gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -set-assumes -seq 2
equiv_status -assert
