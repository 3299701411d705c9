# ----------------------------------------------------------------------
# tile_stale_chain_file.chains.awk    chain listed without its spare flop
# ----------------------------------------------------------------------

# expect: scan flops are on no chain, first spare_

# The first chain with a spare flop as it stood before B2: the spare
# left out and the chain one flop shorter
{ line[NR] = $0 }
/^chain / { chain = NR }
/^spare_/ && !dropped { dropped = NR; header = chain }

END {
    if (!header || !dropped) exit 1
    for (number = 1; number <= NR; number++) {
        if (number == dropped) continue
        $0 = line[number]
        if (number == header) { $5 -= 1; $6 -= 1 }
        print
    }
}
