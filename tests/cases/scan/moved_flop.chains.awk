# ----------------------------------------------------------------------
# moved_flop.chains.awk    chain 0 is listed with chain 1's last flop
# ----------------------------------------------------------------------

# expect: scan_out[1] follows scan_in[1] after 634 shifts

{ line[NR] = $0 }
/^chain 0 / { first = NR }
/^chain 1 / { second = NR }
/^chain 2 / { third = NR }

# Both headers follow the move, so only the shift finds it
END {
    if (!first || !second || !third) exit 1
    moved = line[third - 1]
    for (number = 1; number <= NR; number++) {
        if (number == third - 1) continue
        $0 = line[number]
        if (number == first) { $5 += 1; $6 += 1 }
        if (number == second) { $5 -= 1; $6 -= 1 }
        print
        if (number == second - 1) print moved
    }
}
