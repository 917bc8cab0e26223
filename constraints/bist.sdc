# memory BIST runs at speed on the functional clocks and pins, with both test pins low; the BIST
# ports of the memories are timed in every mode, so this mode takes the functional constraints
source constraints/func.sdc
