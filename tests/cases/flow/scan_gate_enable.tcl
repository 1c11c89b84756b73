# check: scan
# expect: chain 3 breaks after
set gate [$block findInst scan_out_gate_3]
[$gate findITerm B] connect [[$block findBTerm test_mode] getNet]
