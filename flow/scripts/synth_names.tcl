# Arrays of flops are mapped to registers a word at a time, ahead of the stock script. Its memory pass
# merges the write ports of a shift array into one wide port, so that every word became bits of the
# first word (line[0][24] and up for line[1]) and the registers no longer matched the RTL by name.
yosys proc
yosys memory -nowiden

# The twiddle multipliers' compressor trees take the Booth rows, whose shifted and padded bits are constants
# (609 of each tree's inputs). Kept as modules of their own, the trees were mapped without them, and the
# floorplan tied each constant pin on its own: 4,872 tie cells on full-adder gates in fft-1.0. The trees are
# flattened into their multipliers, so that synthesis folds the constants.
yosys flatten t:pipit_fft_compressor*
