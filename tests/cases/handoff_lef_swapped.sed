# Top LEF with pix_data[7] and pix_data[8] exchanged.
# The pin order check must refuse it.
s/pix_data\[7\]$/pix_data[swap]/
s/pix_data\[8\]$/pix_data[7]/
s/pix_data\[swap\]$/pix_data[8]/
