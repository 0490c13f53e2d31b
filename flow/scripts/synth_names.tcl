# Arrays of flops are mapped to registers a word at a time, ahead of the stock script. Its memory pass
# merges the write ports of a shift array into one wide port, so that every word became bits of the
# first word (line[0][24] and up for line[1]) and the registers no longer matched the RTL by name.
yosys proc
yosys memory -nowiden

