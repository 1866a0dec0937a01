# Inverted block pins in a written netlist

# Track the type of the cell being written
/^  [^ ]+ (#\(|[^ ]+ +\()/ { cell = $1 }

# Refuse an inverted pin on any cell but the flip-flop, whose installed model inverts it
/MUX\("INV"\)/ {
    if (cell == "TRELLIS_FF") {
        flip_flops++
    } else {
        printf "netlist-synth: inverted pin on %s at line %d: %s\n", cell, NR, $0
        refused++
    }
}

END {
    printf "netlist-synth: %d inverted flip-flop pins, %d inverted block pins\n", flip_flops, refused
    exit refused > 0
}
