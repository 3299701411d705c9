# ----------------------------------------------------------------------
# stale_chain_file.chains.awk    ring chain listed without its new flop
# ----------------------------------------------------------------------

# expect: 1 scan flops are on no chain, first u_ring_stop.error_copy[3]

# The ring chain as it stood before the ECO: error_copy[3] left out and
# the chain one flop shorter
{ line[NR] = $0 }
/^chain 37 / { header = NR }
/^u_ring_stop\.error_copy\\\[3\\\]/ { dropped = NR }

END {
    if (!header || !dropped || dropped < header) exit 1
    for (number = 1; number <= NR; number++) {
        if (number == dropped) continue
        $0 = line[number]
        if (number == header) { $5 -= 1; $6 -= 1 }
        print
    }
}
