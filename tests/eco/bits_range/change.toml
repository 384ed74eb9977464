level   = "pdsc_top"
case    = "bits_range"
plusarg = "+test=config +case=bits_range"
summary = "The configuration source now refuses a block_bits write outside 32 to 128, sending the held value on the chain in its place. Before, such a write reached the top's and every slice's shadow register, and its low eight bits set T."
