# Register arrays as flops

# Map register arrays to flops before synthesis treats them as memories.
# memory_share would otherwise widen the scoreboard's 16 x 29 block array
# into 2 x 232 words, and the flops would be named after the merged words,
# so that sign-off's comparison with the RTL pairs the wrong registers.
memory_collect
memory_map
