# spares
# three islands, each with four logic spares and two flops
set spare_islands 3
set spare_mix {INVx1 2 NAND2xp5 1 AO32x1 1 SDFHx1 2}
set spare_reach 15

# scan
set scan_chains 8
