#!/bin/bash
# ----------------------------------------------------------------------
# cell_share.sh    cells, area and threshold shares of a netlist
# ----------------------------------------------------------------------

# Reads the synthesis cell report; macros count in neither figure.
set -euo pipefail
awk '
    $3 ~ /_ASAP7_75t_/ {
        flavour = $3; sub(/.*_ASAP7_75t_/, "", flavour)
        cells += $1; area += $2; count[flavour] += $1
    }
    END {
        if (cells == 0) { print "cell_share: no cells in the report"; exit 1 }
        printf "cells %d, area %.1f um2, RVT %.1f%%, LVT %.1f%%, SLVT %.1f%%\n", cells, area,
            100 * count["R"] / cells, 100 * count["L"] / cells, 100 * count["SL"] / cells
    }' "$1"
